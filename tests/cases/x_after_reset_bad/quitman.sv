module quitman (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [255:0] bus_in_sample,
  input  logic [15:0]  bus_in_dither,
  output logic [255:0] bus_out_sample,
  output logic [15:0]  bus_out_dither,
  input  logic [13:0]  obs_sample,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [271:0] stage1;
  logic [271:0] stage2;

  always_ff @(posedge core_clk) begin
    stage1 <= !core_rst_n ? '0 : {bus_in_dither, bus_in_sample};
    stage2 <= !core_rst_n ? '0 : stage1;
  end

  assign {bus_out_dither, bus_out_sample} = stage2;

  // the acknowledgement toggles from its own unreset state
  always_ff @(posedge cfg_clk)
    reg_ack <= reg_ack ^ reg_req;

  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
