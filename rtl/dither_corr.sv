module dither_corr #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        search,
  input  logic        dither,
  input  logic [13:0] observation,
  input  logic        accumulate,
  input  logic        clear,
  input  logic        writeout_start,
  input  logic [7:0]  writeout_base,
  input  logic        search_done,
  input  logic        prof_rd_req,
  input  logic [7:0]  prof_rd_addr,
  output logic        prof_rd_valid,
  output logic [31:0] prof_rd_data,
  output logic        profile_valid
);

  localparam logic [6:0] LAST_LAG = 7'(LAGS - 1);

  // dither flags of the last LAGS words, aligned with the observation
  logic            search_clk;
  logic            dither_delayed;
  logic [LAGS-1:0] flags;
  logic [13:0]     observation_delayed;
  logic [31:0]     sample;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (rst | search),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (rst) begin
      dither_delayed <= 1'b0;
      flags <= '0;
      observation_delayed <= '0;
    end else begin
      dither_delayed <= dither;
      flags <= {flags[LAGS-2:0], dither_delayed};
      observation_delayed <= observation;
    end
  end

  assign sample = 32'(signed'(observation_delayed));

  // write-out of the finished pass, one result per cycle
  logic       writing;
  logic [6:0] write_count;
  logic [7:0] base;
  logic [8:0] write_lag;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      writing <= 1'b0;
      write_count <= '0;
      base <= '0;
    end else if (writeout_start) begin
      writing <= 1'b1;
      write_count <= '0;
      base <= writeout_base;
    end else if (writing) begin
      writing <= (write_count != LAST_LAG);
      write_count <= write_count + 7'd1;
    end
  end

  assign write_lag = {1'b0, base} + {2'd0, write_count};

  // accumulators shift toward lag 0 during the write-out, which also clears them
  logic               accumulator_clk;
  logic [32*LAGS-1:0] accumulators;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (rst | clear | accumulate | writing),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic [31:0] value;
    logic [31:0] shifted;
    logic [31:0] total;
    logic        negate;

    if (lag == LAGS - 1) begin : g_end
      assign shifted = '0;
    end else begin : g_next
      assign shifted = accumulators[32*(lag + 1) +: 32];
    end

    // subtract with the inverted sample and a carry in
    assign negate = ~flags[lag];
    assign total = value + (sample ^ {32{negate}}) + {31'd0, negate};

    // the clock gate holds the accumulator outside accumulation and write-out
    always_ff @(posedge accumulator_clk) begin
      if (rst || clear) begin
        value <= '0;
      end else if (writing) begin
        value <= shifted;
      end else begin
        value <= total;
      end
    end

    assign accumulators[32*lag +: 32] = value;
  end

  // profile macro, inputs from flops
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic [31:0] profile_word;
  logic        read_busy;
  logic        read_issue;
  logic        zero_reply;
  logic        read_first;
  logic        read_second;
  logic        read_third;
  logic        zero_reply_first;

  // a read waits while a write-out runs, and lags from 256 up are not written
  assign read_issue = prof_rd_req && !read_busy && profile_valid && !writing && !writeout_start;
  assign zero_reply = prof_rd_req && !read_busy && !profile_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      memory_write_data <= '0;
    end else if (writing && !clear) begin
      memory_enable <= !write_lag[8];
      memory_write <= 1'b1;
      memory_address <= write_lag[7:0];
      memory_write_data <= accumulators[31:0];
    end else if (read_issue) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b0;
      memory_address <= prof_rd_addr;
    end else begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end
  end

  sram_1p_256x32 u_profile (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      profile_word <= '0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_third <= 1'b0;
      zero_reply_first <= 1'b0;
      read_busy <= 1'b0;
      profile_valid <= 1'b0;
    end else begin
      profile_word <= memory_read_data;
      read_first <= read_issue;
      read_second <= read_first;
      read_third <= read_second;
      zero_reply_first <= zero_reply;
      if (read_issue || zero_reply) begin
        read_busy <= 1'b1;
      end else if (prof_rd_valid) begin
        read_busy <= 1'b0;
      end
      if (search_done) begin
        profile_valid <= 1'b1;
      end
    end
  end

  assign prof_rd_valid = read_third || zero_reply_first;
  assign prof_rd_data = read_third ? profile_word : 32'd0;

endmodule
