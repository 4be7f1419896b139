module reg_file #(
  parameter int LAGS = 32
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic             req_valid,
  input  logic             req_we,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic             req_cancel,
  output logic             rsp_valid,
  output logic [31:0]      rsp_rdata,
  output logic [1:0]       mode,
  output logic [7:0]       lag,
  output logic [3:0]       phase,
  output logic [15:0]      step,
  output logic [15:0]      offset,
  output logic [4:0]       window_log2,
  output logic [4:0]       pass_log2,
  input  logic             search_done,
  input  logic [1:0]       engine_mode,
  input  logic             settling,
  input  logic             held_valid,
  input  logic             profile_valid,
  input  logic [7:0]       windows,
  input  logic [7:0]       searches,
  input  logic [7:0]       pass_index,
  input  logic [31:0]      samples,
  output logic             weight_wr_en,
  output logic [6:0]       weight_wr_index,
  output logic [14:0]      weight_wr_data,
  input  logic [126*15-1:0] weights,
  output logic             acc_rd_req,
  output logic [6:0]       acc_rd_index,
  input  logic             acc_rd_valid,
  input  logic [31:0]      acc_rd_data,
  output logic             prof_rd_req,
  output logic [7:0]       prof_rd_addr,
  input  logic             prof_rd_valid,
  input  logic [31:0]      prof_rd_data
);

  localparam int WEIGHTS = 126;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = 32;

  localparam logic [31:0] ID_VALUE = 32'h51534D01;
  localparam logic [7:0] PIPELINE_K = 8'd8;
  localparam logic [7:0] SETTLE_CYCLES = 8'd16;
  localparam logic [7:0] LAGS_VALUE = 8'(LAGS);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_LAG = 12'h005;
  localparam logic [11:0] ADDR_PHASE = 12'h006;
  localparam logic [11:0] ADDR_STEP = 12'h007;
  localparam logic [11:0] ADDR_OFFSET = 12'h008;
  localparam logic [11:0] ADDR_WINDOW_LOG2 = 12'h009;
  localparam logic [11:0] ADDR_PASS_LOG2 = 12'h00A;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SAMPLES = 12'h011;

  // address decode
  logic write_strobe;
  logic read_strobe;
  logic local_first;
  logic local_read;
  logic weight_space;
  logic acc_space;
  logic profile_space;

  // req_cancel is asserted at any point of a core cycle, so it clears only the registers that
  // carry a transfer (req_valid, the read requests and rsp_valid) and never reaches a register
  // it leaves alone: a request that req_valid holds is carried out whole at the ending edge
  assign write_strobe = req_valid & req_we;
  assign read_strobe = req_valid & ~req_we;
  assign weight_space = (req_addr[11:8] == 4'h1) && (req_addr[7:0] < 8'(WEIGHTS));
  assign acc_space = (req_addr[11:8] == 4'h2) && (req_addr[7:0] < 8'(WEIGHTS));
  assign profile_space = (req_addr[11:8] == 4'h4);

  // written values
  logic [4:0] length_field;
  logic [1:0] mode_written;
  logic [4:0] window_written;
  logic [4:0] pass_written;

  assign length_field = req_wdata[4:0];
  assign mode_written = (req_wdata[1:0] == 2'd3) ? 2'd0 : req_wdata[1:0];
  assign window_written = (length_field < 5'd6) ? 5'd6 : (length_field > 5'd20) ? 5'd20 : length_field;
  assign pass_written = (length_field < 5'd4) ? 5'd4 : (length_field > 5'd16) ? 5'd16 : length_field;

  // configuration registers
  logic config_clk;

  clock_gate config_gate (
    .clk         (core_clk),
    .enable      (write_strobe | search_done | core_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // a control write in the cycle of search_done wins
  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      mode <= 2'd0;
      lag <= 8'd0;
      phase <= 4'd0;
      step <= 16'h8200;
      offset <= 16'd0;
      window_log2 <= 5'd20;
      pass_log2 <= 5'd16;
    end else begin
      if (write_strobe && req_addr == ADDR_CONTROL)
        mode <= mode_written;
      else if (search_done)
        mode <= 2'd0;

      if (write_strobe && req_addr == ADDR_LAG)
        lag <= req_wdata[7:0];

      if (write_strobe && req_addr == ADDR_PHASE)
        phase <= req_wdata[3:0];

      if (write_strobe && req_addr == ADDR_STEP)
        step <= req_wdata[15:0];

      if (write_strobe && req_addr == ADDR_OFFSET)
        offset <= req_wdata[15:0];

      if (write_strobe && req_addr == ADDR_WINDOW_LOG2)
        window_log2 <= window_written;

      if (write_strobe && req_addr == ADDR_PASS_LOG2)
        pass_log2 <= pass_written;
    end
  end

  // weight writes, applied by the lms one cycle after the request
  assign weight_wr_index = req_addr[6:0];
  assign weight_wr_data = req_wdata[14:0];

  always_ff @(posedge core_clk) begin
    if (core_rst || req_cancel)
      weight_wr_en <= 1'b0;
    else
      weight_wr_en <= write_strobe & weight_space;
  end

  // weight read, decoded select then first level of the mux
  logic [31:0] weight_select;
  logic [14:0] weight_group [GROUPS];
  logic [14:0] weight_stage [GROUPS];
  logic        stage_clk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      weight_group[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        if (g * GROUP_SIZE + j < WEIGHTS)
          weight_group[g] = weight_group[g] | (weights[(g * GROUP_SIZE + j) * 15 +: 15] & {15{weight_select[j]}});
      end
    end
  end

  clock_gate stage_gate (
    .clk         (core_clk),
    .enable      (read_strobe | local_first | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      weight_select <= '0;
      for (int g = 0; g < GROUPS; g++)
        weight_stage[g] <= '0;
    end else begin
      weight_select <= 32'd1 << req_addr[4:0];
      for (int g = 0; g < GROUPS; g++)
        weight_stage[g] <= weight_group[g];
    end
  end

  // local read data, two cycles after the request
  logic [14:0] weight_selected;
  logic [31:0] weight_extended;
  logic [31:0] local_data;

  assign weight_selected = weight_stage[req_addr[6:5]];
  assign weight_extended = {{17{weight_selected[14]}}, weight_selected};

  always_comb begin
    local_data = '0;
    case (req_addr)
      ADDR_ID:          local_data = ID_VALUE;
      ADDR_PARAMS:      local_data = {8'd0, SETTLE_CYCLES, PIPELINE_K, LAGS_VALUE};
      ADDR_CONTROL:     local_data = {30'd0, mode};
      ADDR_LAG:         local_data = {24'd0, lag};
      ADDR_PHASE:       local_data = {28'd0, phase};
      ADDR_STEP:        local_data = {16'd0, step};
      ADDR_OFFSET:      local_data = {16'd0, offset};
      ADDR_WINDOW_LOG2: local_data = {27'd0, window_log2};
      ADDR_PASS_LOG2:   local_data = {27'd0, pass_log2};
      ADDR_STATUS:      local_data = {pass_index, searches, windows, 3'd0, profile_valid, held_valid, settling, engine_mode};
      ADDR_SAMPLES:     local_data = samples;
      default:          local_data = '0;
    endcase
    if (weight_space)
      local_data = weight_extended;
  end

  // read sequencing
  logic acc_done;
  logic prof_done;
  logic respond;
  logic [31:0] respond_data;

  assign acc_rd_index = req_addr[6:0];
  assign prof_rd_addr = req_addr[7:0];
  assign acc_done = acc_rd_req & acc_rd_valid;
  assign prof_done = prof_rd_req & prof_rd_valid;
  assign respond = write_strobe | local_read | acc_done | prof_done;

  always_ff @(posedge core_clk) begin
    if (core_rst || req_cancel) begin
      local_first <= 1'b0;
      local_read <= 1'b0;
      acc_rd_req <= 1'b0;
      prof_rd_req <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      local_first <= read_strobe & ~acc_space & ~profile_space;
      local_read <= local_first;
      rsp_valid <= respond;

      if (read_strobe && acc_space)
        acc_rd_req <= 1'b1;
      else if (acc_done)
        acc_rd_req <= 1'b0;

      if (read_strobe && profile_space)
        prof_rd_req <= 1'b1;
      else if (prof_done)
        prof_rd_req <= 1'b0;
    end
  end

  always_comb begin
    respond_data = local_data;
    if (acc_done)
      respond_data = acc_rd_data;
    else if (prof_done)
      respond_data = prof_rd_data;
    else if (write_strobe)
      respond_data = '0;
  end

  logic response_clk;

  clock_gate response_gate (
    .clk         (core_clk),
    .enable      (respond | core_rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (core_rst)
      rsp_rdata <= '0;
    else
      rsp_rdata <= respond_data;
  end

endmodule
