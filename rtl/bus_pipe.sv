module bus_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] bus_in_sample,
  input  logic [15:0]  bus_in_dither,
  output logic [255:0] bus_out_sample,
  output logic [15:0]  bus_out_dither,
  output logic [95:0]  stage1_top,
  output logic [15:0]  stage1_dither
);

  localparam logic [4:0] NEUTRAL_CYCLES = 5'd16;

  // samples alternate 0x0000 and 0xfc00, codes 32 and 31, sum 8 x 63
  localparam logic [255:0] NEUTRAL_SAMPLE = {8{32'hFC00_0000}};

  logic [4:0]   neutral_count;
  logic         neutral;
  logic [255:0] stage1_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      neutral_count <= '0;
    end else if (neutral_count != NEUTRAL_CYCLES) begin
      neutral_count <= neutral_count + 5'd1;
    end
  end

  assign neutral = rst || (neutral_count != NEUTRAL_CYCLES);

  // stage 1, west band
  always_ff @(posedge clk) begin
    if (neutral) begin
      stage1_sample <= NEUTRAL_SAMPLE;
      stage1_dither <= '0;
    end else begin
      stage1_sample <= bus_in_sample;
      stage1_dither <= bus_in_dither;
    end
  end

  // stage 2, east band
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_out_sample <= NEUTRAL_SAMPLE;
      bus_out_dither <= '0;
    end else begin
      bus_out_sample <= stage1_sample;
      bus_out_dither <= stage1_dither;
    end
  end

  for (genvar sample = 0; sample < 16; sample++) begin : g_top
    assign stage1_top[6*sample +: 6] = stage1_sample[16*sample + 10 +: 6];
  end

endmodule
