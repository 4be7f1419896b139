module predictor (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              enable,
  input  logic [62:0]       level,
  input  logic [62:0]       rise,
  input  logic [62:0]       fall,
  input  logic [5:0]        code,
  input  logic [126*15-1:0] weights,
  input  logic [15:0]       step,
  input  logic [15:0]       offset,
  input  logic [13:0]       obs_sample,
  output logic [13:0]       observation,
  output logic              residual_negative,
  output logic              residual_zero
);

  localparam int SEGMENTS = 63;
  localparam int TERMS = 126;
  localparam int WIDTH = 21;
  localparam int FIRST_LEVELS = 5;
  localparam int LEVELS = 11;

  // the counts never carry out of bits 6 and 20, so those carries are dropped
  localparam logic [WIDTH-1:0] LOW_CARRY_MASK = {WIDTH{1'b1}};
  localparam logic [WIDTH-1:0] COUNT_CARRY_MASK = ~(21'd1 << 7);

  // +2^15 corrects the inverted sign counts and -2^20 the inverted sign of the scaled ideal level
  localparam logic [23:0] OBSERVATION_BIAS = 24'hF08000;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int depth = 0; depth < levels; depth++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [WIDTH-1:0] full_adder_sum(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] full_adder_carry(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [23:0] row_sum(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [23:0] row_carry(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // p1 select of -W, +W or 0, where -W is ~W plus a completion one
  logic [TERMS-1:0][14:0] term;
  logic [TERMS-1:0]       completion;

  for (genvar i = 0; i < TERMS; i++) begin : g_term
    logic nonzero;
    logic negate;

    if (i < SEGMENTS) begin : g_level_term
      assign nonzero = 1'b1;
      assign negate = level[i];
    end else begin : g_transition_term
      assign nonzero = rise[i - SEGMENTS] | fall[i - SEGMENTS];
      assign negate = rise[i - SEGMENTS];
    end

    assign term[i] = nonzero ? (weights[15*i +: 15] ^ {15{negate}}) : 15'd0;
    assign completion[i] = nonzero & negate;
  end

  // carry-save trees of the low 14 bits, and of the sign bits (bit 14) with the completion ones (bit 0)
  for (genvar tree = 0; tree < 2; tree++) begin : g_tree
    localparam logic [WIDTH-1:0] CARRY_MASK = (tree == 0) ? LOW_CARRY_MASK : COUNT_CARRY_MASK;

    for (genvar depth = 0; depth <= LEVELS; depth++) begin : g_level
      localparam int COUNT = rows_after(TERMS, depth);
      logic [COUNT-1:0][WIDTH-1:0] row;

      if (depth == 0) begin : g_input
        for (genvar i = 0; i < TERMS; i++) begin : g_row
          if (tree == 0) begin : g_low
            assign row[i] = {7'd0, term[i][13:0]};
          end else begin : g_count
            assign row[i] = {6'd0, term[i][14], 13'd0, completion[i]};
          end
        end
      end else begin : g_reduce
        localparam int PREVIOUS = rows_after(TERMS, depth - 1);
        localparam int GROUPS = PREVIOUS / 3;
        logic [COUNT-1:0][WIDTH-1:0] reduced;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;
          assign a = g_level[depth - 1].row[3 * group];
          assign b = g_level[depth - 1].row[3 * group + 1];
          assign c = g_level[depth - 1].row[3 * group + 2];
          assign reduced[2 * group] = full_adder_sum(a, b, c);
          assign reduced[2 * group + 1] = (full_adder_carry(a, b, c) << 1) & CARRY_MASK;
        end

        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
          assign reduced[2 * GROUPS + rest] = g_level[depth - 1].row[3 * GROUPS + rest];
        end

        // levels 1 to 5 in p1, 6 to 11 in p2
        if (depth == FIRST_LEVELS || depth == LEVELS) begin : g_register
          always_ff @(posedge gated_clk) begin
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
  end

  // p1 ideal level product
  logic signed [6:0]  multiplier;
  logic signed [23:0] product;
  logic signed [23:0] product_first;
  logic [15:0]        offset_first;

  assign multiplier = 7'd63 - {code, 1'b0};
  assign product = 24'(multiplier) * 24'(signed'({1'b0, step}));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_first <= '0;
      offset_first <= '0;
    end else begin
      product_first <= product;
      offset_first <= offset;
    end
  end

  // p2 ideal level, negated so that it adds into the tree, rounded half away from zero
  logic signed [24:0] unrounded;
  logic [16:0]        round_up;
  logic [16:0]        round_down;
  logic [16:0]        negative_ideal;

  assign unrounded = 25'(product_first) - 25'(signed'(offset_first));
  assign round_up = 17'((unrounded + 25'sd128) >>> 8);
  assign round_down = 17'((unrounded + 25'sd127) >>> 8);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      negative_ideal <= '0;
    end else begin
      negative_ideal <= unrounded[24] ? round_down : round_up;
    end
  end

  // observation, registered at the north edge and once more
  logic [23:0] observation_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      observation <= '0;
    end else begin
      observation <= obs_sample;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      observation_row <= '0;
    end else begin
      observation_row <= {20'(signed'(observation)), 4'd0} + OBSERVATION_BIAS;
    end
  end

  // p3 six rows to two, final adder, sign and zero flags
  logic [WIDTH-1:0] low_a;
  logic [WIDTH-1:0] low_b;
  logic [WIDTH-1:0] count_a;
  logic [WIDTH-1:0] count_b;
  logic [23:0]      row_low_a;
  logic [23:0]      row_low_b;
  logic [23:0]      row_count_a;
  logic [23:0]      row_count_b;
  logic [23:0]      row_ideal;
  logic [23:0]      first_sum;
  logic [23:0]      first_carry;
  logic [23:0]      second_sum;
  logic [23:0]      second_carry;
  logic [23:0]      third_sum;
  logic [23:0]      third_carry;
  logic [23:0]      final_sum;
  logic [23:0]      final_carry;
  logic             result_negative;
  logic             result_zero;

  assign low_a = g_tree[0].g_level[LEVELS].row[0];
  assign low_b = g_tree[0].g_level[LEVELS].row[1];
  assign count_a = g_tree[1].g_level[LEVELS].row[0];
  assign count_b = g_tree[1].g_level[LEVELS].row[1];

  // the sign count enters with weight -2^14 by inverting its field
  assign row_low_a = {3'd0, low_a};
  assign row_low_b = {3'd0, low_b};
  assign row_count_a = {3'b111, ~count_a[20:14], count_a[13:0]};
  assign row_count_b = {3'b111, ~count_b[20:14], count_b[13:0]};
  // weights carry four fraction bits, so the observation side is scaled by 16
  assign row_ideal = {3'd0, ~negative_ideal[16], negative_ideal[15:0], 4'd0};

  assign first_sum = row_sum(row_low_a, row_low_b, row_count_a);
  assign first_carry = row_carry(row_low_a, row_low_b, row_count_a);
  assign second_sum = row_sum(row_count_b, observation_row, row_ideal);
  assign second_carry = row_carry(row_count_b, observation_row, row_ideal);
  assign third_sum = row_sum(first_sum, first_carry, second_sum);
  assign third_carry = row_carry(first_sum, first_carry, second_sum);
  assign final_sum = row_sum(third_sum, third_carry, second_carry);
  assign final_carry = row_carry(third_sum, third_carry, second_carry);

  // a + b is zero modulo 2^24 exactly when every bit of a ^ b equals the carry (a | b) from below
  assign result_negative = 1'((final_sum + final_carry) >> 23);
  assign result_zero = ((final_sum ^ final_carry) == {final_sum[22:0] | final_carry[22:0], 1'b0});

  // s stage, flags registered again for the fanout to the weights and counters
  logic negative_third;
  logic zero_third;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      negative_third <= 1'b0;
      zero_third <= 1'b1;
      residual_negative <= 1'b0;
      residual_zero <= 1'b1;
    end else begin
      negative_third <= result_negative;
      zero_third <= result_zero;
      residual_negative <= negative_third;
      residual_zero <= zero_third;
    end
  end

endmodule
