module lms (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              enable,
  input  logic [62:0]       level,
  input  logic [62:0]       rise,
  input  logic [62:0]       fall,
  input  logic              update,
  input  logic              residual_negative,
  input  logic              residual_zero,
  input  logic              write_enable,
  input  logic [6:0]        write_index,
  input  logic [14:0]       write_data,
  output logic [126*15-1:0] weights,
  output logic [62:0]       level_update,
  output logic [62:0]       rise_update,
  output logic [62:0]       fall_update
);

  localparam int SEGMENTS = 63;
  localparam int TERMS = 126;
  localparam int DELAY = 4;

  // regressor delay line, p1 to u
  logic                    delay_clk;
  logic [DELAY-1:0][188:0] delay_line;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      delay_line <= '0;
    end else begin
      delay_line[0] <= {fall, rise, level};
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_line[stage] <= delay_line[stage - 1];
      end
    end
  end

  assign {fall_update, rise_update, level_update} = delay_line[DELAY - 1];

  // weights, each behind its own clock gate
  logic        adjust;
  logic [14:0] load_value;

  assign adjust = update & ~residual_zero;

  // the reset loads zero through the register write path
  assign load_value = rst ? 15'd0 : write_data;

  for (genvar i = 0; i < TERMS; i++) begin : g_weight
    logic        nonzero;
    logic        negative;
    logic        selected;
    logic        load;
    logic        increase;
    logic        weight_clk;
    logic [14:0] weight;
    logic [14:0] match;
    logic [14:0] toggle;
    logic        saturated;
    logic [14:0] stepped;

    if (i < SEGMENTS) begin : g_level_regressor
      assign nonzero = 1'b1;
      assign negative = ~level_update[i];
    end else begin : g_transition_regressor
      assign nonzero = rise_update[i - SEGMENTS] | fall_update[i - SEGMENTS];
      assign negative = fall_update[i - SEGMENTS];
    end

    // a register write wins over the update in the same cycle
    assign selected = write_enable && (write_index == 7'(i));
    assign load = rst | selected;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | (adjust & nonzero)),
      .test_enable (test_enable),
      .gated_clk   (weight_clk)
    );

    // sign(r) x sign(x) is +1 when both are negative or both positive
    assign increase = (residual_negative == negative);

    // saturating up/down count, where bit k toggles when every bit below it equals the direction
    assign match = weight ^ {15{~increase}};
    assign toggle[0] = 1'b1;

    for (genvar bit_index = 1; bit_index < 15; bit_index++) begin : g_toggle
      assign toggle[bit_index] = toggle[bit_index - 1] & match[bit_index - 1];
    end

    assign saturated = toggle[14] & ~match[14];
    assign stepped = weight ^ (toggle & {15{~saturated}});

    // the clock gate holds the weight in cycles without a load or a step
    always_ff @(posedge weight_clk) begin
      if (load) begin
        weight <= load_value;
      end else begin
        weight <= stepped;
      end
    end

    assign weights[15*i +: 15] = weight;
  end

endmodule
