module reset_cones_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       valid,
  input  logic [3:0] data,
  output logic [3:0] value,
  output logic [3:0] gated_value
);

  logic cancel;
  logic gated_clk;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (cancel)
  );

  // the load is masked by a reset that does not clear the register
  always_ff @(posedge clk)
    if (valid && !cancel)
      value <= data;

  // the same reset stops a clock gate
  clock_gate u_gate (
    .clk         (clk),
    .enable      (valid & ~cancel),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk)
    gated_value <= data;

endmodule
