module reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        req_valid,
  output logic        req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_cancel,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  // resets as each side sees them
  logic cfg_rst;
  logic core_rst_cfg;

  reset_sync cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (cfg_rst)
  );

  reset_sync core_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst_cfg)
  );

  reset_sync cancel_sync (
    .clk       (core_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (req_cancel)
  );

  // port side state
  logic        request;
  logic        request_tag;
  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        linked;
  logic        ack_cycle;

  // core side state
  logic        blocked;
  logic        low_seen;
  logic        busy;
  logic        answer;
  logic        answer_tag;
  logic [31:0] answer_data;

  // crossings
  logic request_seen;
  logic answer_seen;
  logic answer_tag_seen;
  logic blocked_seen;
  logic cancel_seen;
  logic core_rst_seen;

  sync_2ff request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // the tag changes only while answer is low, so the pair is never seen mixed
  sync_2ff #(.WIDTH(2)) answer_sync (
    .clk (cfg_clk),
    .d   ({answer_tag, answer}),
    .q   ({answer_tag_seen, answer_seen})
  );

  // blocked is set at the first core edge of either reset, so together with the two reset
  // views it stays visible from the reset until the core is ready, at any clock ratio
  sync_2ff #(.WIDTH(3)) blocked_sync (
    .clk (cfg_clk),
    .d   ({blocked, req_cancel, core_rst}),
    .q   ({blocked_seen, cancel_seen, core_rst_seen})
  );

  // port side
  logic port_reset;
  logic core_free;
  logic start;
  logic take;
  logic stale;

  assign port_reset = cfg_rst | core_rst_cfg;
  assign core_free = ~blocked_seen & ~cancel_seen & ~core_rst_seen & ~answer_seen;
  // the two reset views are asserted at any point of a cfg_clk cycle, so they clear registers
  // and mask reg_ack but never reach, through logic alone, a register that they leave alone
  assign start = linked & core_free & ~request & ~ack_cycle & reg_req;
  assign take = request & answer_seen & (answer_tag_seen == request_tag);
  assign stale = request & answer_seen & (answer_tag_seen != request_tag);

  // mask the acknowledgement as soon as a reset asserts, so no transfer completes into a reset
  assign reg_ack = ack_cycle & ~port_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      linked <= 1'b0;
      ack_cycle <= 1'b0;
      reg_rdata <= '0;
    end else if (core_rst_cfg) begin
      // the master still holds a waiting request, or one whose acknowledgement was masked,
      // so it is issued again with a new tag after the reset
      request <= 1'b0;
      linked <= 1'b0;
      ack_cycle <= 1'b0;
      reg_rdata <= '0;
    end else begin
      // see the core free at two samples before the first start after a reset, because the
      // first sample may have been taken right at the reset
      linked <= linked | core_free;
      ack_cycle <= take;
      reg_rdata <= take ? answer_data : '0;

      // withdraw on a stale answer and issue again with a new tag, so it cannot hold the handshake
      if (start)
        request <= 1'b1;
      else if (take || stale)
        request <= 1'b0;
    end
  end

  // the tag is left alone by a core reset, which clears the request
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      request_tag <= 1'b0;
    else if (start)
      request_tag <= ~request_tag;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (start) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // core side
  logic accept;
  logic respond;

  assign accept = ~blocked & ~busy & ~answer & request_seen;
  assign respond = busy & rsp_valid;

  // after a reset on either side, wait for two low samples of the request, so that one raised
  // before the reset and still inside the synchronizer is never carried out
  always_ff @(posedge core_clk) begin
    if (core_rst || req_cancel) begin
      blocked <= 1'b1;
      low_seen <= 1'b0;
      busy <= 1'b0;
      answer <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      low_seen <= ~request_seen;
      req_valid <= accept;

      if (blocked && low_seen && !request_seen)
        blocked <= 1'b0;

      if (accept)
        busy <= 1'b1;
      else if (respond)
        busy <= 1'b0;

      if (respond)
        answer <= 1'b1;
      else if (!request_seen)
        answer <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_we <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      answer_tag <= 1'b0;
    end else if (accept) begin
      req_we <= request_we;
      req_addr <= request_addr;
      req_wdata <= request_wdata;
      answer_tag <= request_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      answer_data <= '0;
    else if (respond)
      answer_data <= rsp_rdata;
  end

endmodule
