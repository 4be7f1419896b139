module quitman_reg_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  int          core_cycle,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  logic request;
  bit armed = 1'b0;
  bit reset_seen = 1'b0;
  int errors = 0;
  int timeout_cycles = 400;
  bit back_to_back = 1'b0;

  // last transfer timing
  int request_cycle;
  int transfer_cycle;
  realtime request_time;
  realtime transfer_time;
  realtime edge_time = -1.0;

  assign reg_req = request & cfg_rst_n;

  initial begin
    request = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  int cfg_resets = 0;

  always @(negedge cfg_rst_n) begin
    reset_seen = 1'b1;
    request = 1'b0;
    cfg_resets++;
  end

  function automatic void protocol_error(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL register port at %0.1f ns: %s", $realtime, text);
  endfunction

  // done is 0 when a reset dropped the transfer or it timed out
  task automatic transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit done);
    int waited;
    string kind;

    kind = we ? "write" : "read";
    done = 1'b0;
    rdata = '0;

    // reg_req stays high into the next request only when asked
    if ($realtime != edge_time || !back_to_back)
      @(posedge cfg_clk);
    back_to_back = 1'b0;
    reset_seen = 1'b0;
    request <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    request_cycle = core_cycle;
    request_time = $realtime;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (reset_seen || !cfg_rst_n) begin
        request <= 1'b0;
        break;
      end
      if (reg_req && reg_ack) begin
        rdata = reg_rdata;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        protocol_error($sformatf("no reg_ack for the %s of 0x%03h within %0d cfg_clk cycles", kind, addr,
                                 timeout_cycles));
        request <= 1'b0;
        break;
      end
    end
    // drop the request just after the edge, so that a back-to-back request issued in the same
    // time step raises it again whatever order the simulator resumes the two processes in
    transfer_cycle = core_cycle;
    transfer_time = $realtime;
    #0.2;
    request = 1'b0;
    edge_time = $realtime;
  endtask

  // protocol monitor
  logic ack_before;
  logic core_low_before;
  logic cfg_low_before;
  int cfg_resets_before = 0;

  always @(posedge cfg_clk) begin
    bit cfg_fell;
    cfg_fell = cfg_resets != cfg_resets_before;
    if (!core_rst_n && !cfg_rst_n)
      armed <= 1'b1;
    if (armed) begin
      if (reg_ack && ack_before)
        protocol_error("reg_ack high in two cycles in a row");
      if (reg_ack && !core_rst_n && core_low_before)
        protocol_error("reg_ack high during core reset");
      if (reg_ack && !cfg_rst_n && cfg_low_before)
        protocol_error("reg_ack high during configuration reset");
      if (reg_ack && !reg_req && cfg_rst_n && !cfg_fell)
        protocol_error("reg_ack high without a request");
      if (reg_ack && reg_req && reg_we && reg_rdata != 32'd0)
        protocol_error($sformatf("reg_rdata 0x%08h on a write transfer, expected 0", reg_rdata));
    end
    ack_before <= reg_ack;
    core_low_before <= !core_rst_n;
    cfg_low_before <= !cfg_rst_n;
    cfg_resets_before <= cfg_resets;
  end

endmodule
