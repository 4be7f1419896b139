module regen (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   phase,
  input  logic [117:0] word,
  output logic [62:0]  level,
  output logic [62:0]  rise,
  output logic [62:0]  fall,
  output logic [5:0]   code,
  output logic         dither
);

  localparam int SAMPLES = 16;

  // codes 0 to 14 before the observed sample, and the pointer of the word
  localparam int ROWS = SAMPLES;
  localparam int FIRST_LEVELS = 4;
  localparam int LEVELS = 6;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int depth = 0; depth < levels; depth++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // carry out of bit 5 has weight 64, which is 1 modulo 63
  function automatic logic [5:0] mod63_carry(input logic [5:0] a, input logic [5:0] b, input logic [5:0] c);
    logic [5:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[4:0], majority[5]};
  endfunction

  function automatic logic [5:0] mod63_add(input logic [5:0] a, input logic [5:0] b);
    logic [6:0] total;
    logic [5:0] folded;
    total = {1'b0, a} + {1'b0, b};
    folded = total[5:0] + {5'd0, total[6]};
    return (folded == 6'd63) ? 6'd0 : folded;
  endfunction

  // segment k of the result is segment (k - amount) mod 63 of the input
  function automatic logic [62:0] rotate(input logic [62:0] value, input logic [5:0] amount);
    logic [62:0] result;
    result = value;
    for (int stage = 0; stage < 6; stage++) begin
      if (amount[stage]) begin
        result = (result << (1 << stage)) | (result >> (63 - (1 << stage)));
      end
    end
    return result;
  endfunction

  // g1 fields of the word
  logic [SAMPLES-1:0][5:0] word_code;
  logic [15:0]             word_dither;
  logic [5:0]              word_pointer;

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_field
    assign word_code[sample] = word[6*sample +: 6];
  end

  assign word_dither = word[111:96];
  assign word_pointer = word[117:112];

  // g1 and g2, pointer of the observed sample modulo 63
  for (genvar depth = 0; depth <= LEVELS; depth++) begin : g_level
    localparam int COUNT = rows_after(ROWS, depth);
    logic [COUNT-1:0][5:0] row;

    if (depth == 0) begin : g_input
      for (genvar sample = 0; sample < SAMPLES - 1; sample++) begin : g_masked
        assign row[sample] = (4'(sample) < phase) ? word_code[sample] : 6'd0;
      end
      assign row[SAMPLES - 1] = word_pointer;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(ROWS, depth - 1);
      localparam int GROUPS = PREVIOUS / 3;
      logic [COUNT-1:0][5:0] reduced;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [5:0] a;
        logic [5:0] b;
        logic [5:0] c;
        assign a = g_level[depth - 1].row[3 * group];
        assign b = g_level[depth - 1].row[3 * group + 1];
        assign c = g_level[depth - 1].row[3 * group + 2];
        assign reduced[2 * group] = a ^ b ^ c;
        assign reduced[2 * group + 1] = mod63_carry(a, b, c);
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign reduced[2 * GROUPS + rest] = g_level[depth - 1].row[3 * GROUPS + rest];
      end

      if (depth == FIRST_LEVELS) begin : g_register
        always_ff @(posedge clk) begin
          if (rst) begin
            row <= '0;
          end else begin
            row <= reduced;
          end
        end
      end else begin : g_wire
        assign row = reduced;
      end
    end
  end

  // g1 observed and previous code
  logic [5:0] last_code;
  logic [5:0] code_second;
  logic [5:0] previous_second;
  logic       dither_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_code <= '0;
      code_second <= '0;
      previous_second <= '0;
      dither_second <= 1'b0;
    end else begin
      last_code <= word_code[SAMPLES - 1];
      code_second <= word_code[phase];
      previous_second <= (phase == 4'd0) ? last_code : word_code[phase - 4'd1];
      dither_second <= word_dither[phase];
    end
  end

  // g2 pointer
  logic [5:0] start_third;
  logic [5:0] code_third;
  logic [5:0] previous_third;
  logic       dither_third;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_third <= '0;
      code_third <= '0;
      previous_third <= '0;
      dither_third <= 1'b0;
    end else begin
      start_third <= mod63_add(g_level[LEVELS].row[0], g_level[LEVELS].row[1]);
      code_third <= code_second;
      previous_third <= previous_second;
      dither_third <= dither_second;
    end
  end

  // g3 arcs of the observed and previous sample
  logic [62:0] now_thermometer;
  logic [62:0] before_thermometer;
  logic [62:0] on_now;
  logic [62:0] on_before;

  for (genvar segment = 0; segment < 63; segment++) begin : g_arc
    assign now_thermometer[segment] = code_third > 6'(segment);
    assign before_thermometer[segment] = previous_third > 6'(62 - segment);
  end

  assign on_now = rotate(now_thermometer, start_third);
  assign on_before = rotate(before_thermometer, start_third);

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
      rise <= '0;
      fall <= '0;
      code <= '0;
      dither <= 1'b0;
    end else begin
      level <= on_now;
      rise <= on_now & ~on_before;
      fall <= ~on_now & on_before;
      code <= code_third;
      dither <= dither_third;
    end
  end

endmodule
