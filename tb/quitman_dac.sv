module quitman_dac (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  input  logic [255:0] sample,
  input  logic [3:0]   phase,
  output logic [5:0]   pointer
);

  int step = 130;
  int offset = 0;
  int noise = 0;
  int level_error[63];
  int transition_error[63];

  // observed output by bus_out cycle
  int history[512];

  logic [62:0] state;

  initial begin
    for (int i = 0; i < 63; i++) begin
      level_error[i] = 0;
      transition_error[i] = 0;
    end
    for (int i = 0; i < 512; i++)
      history[i] = 0;
  end

  function automatic logic [62:0] arc(input int start, input int length);
    logic [63:0] ones;
    logic [125:0] doubled;
    ones = (64'd1 << length) - 64'd1;
    doubled = {63'd0, ones[62:0]} << start;
    return doubled[62:0] | doubled[125:63];
  endfunction

  function automatic int level(input logic [62:0] on, input logic [62:0] was_on);
    int y;
    y = offset;
    if (noise > 0)
      y += int'($urandom_range(0, 2 * noise)) + int'($urandom_range(0, 2 * noise)) - 2 * noise;
    for (int i = 0; i < 63; i++) begin
      if (on[i])
        y += step + level_error[i];
      else
        y -= step + level_error[i];
      if (on[i] && !was_on[i])
        y += transition_error[i];
      else if (!on[i] && was_on[i])
        y -= transition_error[i];
    end
    return y;
  endfunction

  // segment selector
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 6'd0;
      state <= '0;
    end else begin
      int p;
      int u;
      logic [62:0] on;
      logic [62:0] was_on;
      logic [62:0] observed;
      logic [62:0] observed_before;
      p = int'(pointer);
      was_on = state;
      for (int j = 0; j < 16; j++) begin
        u = int'({~sample[16 * j + 15], sample[16 * j + 10 +: 5]});
        on = arc(p, u);
        if (j == int'(phase)) begin
          observed = on;
          observed_before = was_on;
        end
        was_on = on;
        p = (p + u) % 63;
      end
      history[cycle & 511] = level(observed, observed_before);
      pointer <= 6'(p);
      state <= was_on;
    end
  end

endmodule
