// Range-gate slice

module nrc_slice #(
  parameter int LANES = nrc_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Configuration and BIST
  input  logic [9:0]  cfg_delay,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic [2:0]  mbist_fail,

  // Sample bus in
  input  logic        smp_in_valid,
  input  logic        smp_in_sof,
  input  logic [7:0]  smp_in_rx_i,
  input  logic [7:0]  smp_in_rx_q,
  input  logic [3:0]  smp_in_tx_i,
  input  logic [3:0]  smp_in_tx_q,

  // Sample bus out
  output logic        smp_out_valid,
  output logic        smp_out_sof,
  output logic [7:0]  smp_out_rx_i,
  output logic [7:0]  smp_out_rx_q,
  output logic [3:0]  smp_out_tx_i,
  output logic [3:0]  smp_out_tx_q,

  // Result link
  output logic        res_valid,
  output logic        res_frame,
  output logic [63:0] res_data,
  input  logic        res_ready,
  input  logic        res_drop
);

  localparam int HANDOVER_DELAY = 5;

  // Register the resets and the BIST request
  logic core_rst;
  logic func_rst;
  logic mbist_en_q;

  always_ff @(posedge clk) begin
    core_rst <= ~rst_n;
    func_rst <= ~rst_n | mbist_en;
    mbist_en_q <= mbist_en;
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Register the sample bus at the west edge
  logic       west_valid_q;
  logic       west_sof_q;
  logic [7:0] west_rx_i_q;
  logic [7:0] west_rx_q_q;
  logic [3:0] west_tx_i_q;
  logic [3:0] west_tx_q_q;

  always_ff @(posedge clk) begin
    if (func_rst) begin
      west_valid_q <= 1'b0;
      west_sof_q <= 1'b0;
    end else begin
      west_valid_q <= smp_in_valid;
      west_sof_q <= smp_in_sof;
    end
  end

  always_ff @(posedge clk) begin
    west_rx_i_q <= smp_in_rx_i;
    west_rx_q_q <= smp_in_rx_q;
    west_tx_i_q <= smp_in_tx_i;
    west_tx_q_q <= smp_in_tx_q;
  end

  // Register the sample bus at the east edge
  always_ff @(posedge clk) begin
    if (func_rst) begin
      smp_out_valid <= 1'b0;
      smp_out_sof <= 1'b0;
    end else begin
      smp_out_valid <= west_valid_q;
      smp_out_sof <= west_sof_q;
    end
  end

  always_ff @(posedge clk) begin
    smp_out_rx_i <= west_rx_i_q;
    smp_out_rx_q <= west_rx_q_q;
    smp_out_tx_i <= west_tx_i_q;
    smp_out_tx_q <= west_tx_q_q;
  end

  // Register the start delay
  logic [9:0] cfg_delay_q;

  always_ff @(posedge clk) begin
    cfg_delay_q <= cfg_delay;
  end

  // Count frames and blocks
  logic        frame_open_q;
  logic        frame_parity_q;
  logic [13:0] frame_index_q;
  logic        frame_start;
  logic        sample_active;
  logic [13:0] sample_index;
  logic        sample_first;
  logic        sample_last;
  logic        sample_parity;

  assign frame_start = west_valid_q & west_sof_q;
  assign sample_active = west_valid_q & (west_sof_q | frame_open_q);
  assign sample_index = west_sof_q ? 14'd0 : frame_index_q;
  assign sample_first = (sample_index[9:0] == 10'd0);
  assign sample_last = sample_active & (sample_index[9:0] == 10'd1023);
  assign sample_parity = west_sof_q ? ~frame_parity_q : frame_parity_q;

  // Start the parity at one so that the first frame after reset has parity 0.
  always_ff @(posedge clk) begin
    if (func_rst) begin
      frame_open_q <= 1'b0;
      frame_parity_q <= 1'b1;
      frame_index_q <= '0;
    end else if (frame_start) begin
      frame_open_q <= 1'b1;
      frame_parity_q <= ~frame_parity_q;
      frame_index_q <= 14'd1;
    end else if (west_valid_q & frame_open_q) begin
      frame_open_q <= (frame_index_q != 14'd16383);
      frame_index_q <= frame_index_q + 14'd1;
    end
  end

  // BIST controller
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wdata_bit;
  logic [31:0] bist_rdata_ref;
  logic [63:0] bist_rdata_bank0;
  logic [63:0] bist_rdata_bank1;

  nrc_mbist u_mbist (
    .clk              (clk),
    .rst              (core_rst),
    .mbist_en         (mbist_en_q),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata_bit   (bist_wdata_bit),
    .bist_rdata_ref   (bist_rdata_ref),
    .bist_rdata_bank0 (bist_rdata_bank0),
    .bist_rdata_bank1 (bist_rdata_bank1)
  );

  // Reference delay line
  logic [3:0] ref_tx_i;
  logic [3:0] ref_tx_q;

  nrc_refdelay u_refdelay (
    .clk            (clk),
    .rst            (func_rst),
    .core_rst       (core_rst),
    .smp_valid      (west_valid_q),
    .smp_tx_i       (west_tx_i_q),
    .smp_tx_q       (west_tx_q_q),
    .cfg_delay      (cfg_delay_q),
    .delay_hold     (frame_open_q | frame_start),
    .ref_tx_i       (ref_tx_i),
    .ref_tx_q       (ref_tx_q),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_rdata_ref (bist_rdata_ref)
  );

  // Receive fan-out
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0]      lane_first;
  logic [LANES-1:0][7:0] lane_rx_i;
  logic [LANES-1:0][7:0] lane_rx_q;

  nrc_rx_fanout #(
    .LANES (LANES)
  ) u_rx_fanout (
    .clk           (clk),
    .rst           (func_rst),
    .sample_valid  (west_valid_q),
    .sample_active (sample_active),
    .sample_first  (sample_first),
    .sample_rx_i   (west_rx_i_q),
    .sample_rx_q   (west_rx_q_q),
    .lane_valid    (lane_valid),
    .lane_active   (lane_active),
    .lane_first    (lane_first),
    .lane_rx_i     (lane_rx_i),
    .lane_rx_q     (lane_rx_q)
  );

  // Lanes in range order, lane 0 at the west
  logic [LANES:0][3:0]    tap_i;
  logic [LANES:0][3:0]    tap_q;
  logic [LANES-1:0][23:0] acc_i;
  logic [LANES-1:0][23:0] acc_q;

  assign tap_i[0] = ref_tx_i;
  assign tap_q[0] = ref_tx_q;

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    nrc_lane u_lane (
      .clk           (clk),
      .rst           (func_rst),
      .sample_valid  (lane_valid[r]),
      .sample_active (lane_active[r]),
      .sample_first  (lane_first[r]),
      .rx_i          (lane_rx_i[r]),
      .rx_q          (lane_rx_q[r]),
      .tap_in_i      (tap_i[r]),
      .tap_in_q      (tap_q[r]),
      .tap_out_i     (tap_i[r+1]),
      .tap_out_q     (tap_q[r+1]),
      .acc_i         (acc_i[r]),
      .acc_q         (acc_q[r])
    );
  end

  // Delay the block end to the cycle after the last accumulation
  // The lanes see a sample two cycles after the west edge register and finish its sum three
  // cycles later, so the holding registers take the sums five cycles after the last sample.
  logic [HANDOVER_DELAY-1:0]      handover_q;
  logic [HANDOVER_DELAY-1:0][3:0] handover_block_q;
  logic [HANDOVER_DELAY-1:0]      handover_parity_q;

  always_ff @(posedge clk) begin
    if (func_rst) begin
      handover_q <= '0;
    end else begin
      handover_q <= {handover_q[HANDOVER_DELAY-2:0], sample_last};
    end
  end

  always_ff @(posedge clk) begin
    handover_block_q <= {handover_block_q[HANDOVER_DELAY-2:0], sample_index[13:10]};
    handover_parity_q <= {handover_parity_q[HANDOVER_DELAY-2:0], sample_parity};
  end

  // Holding chain
  logic        blk_valid;
  logic        blk_ready;
  logic [23:0] blk_i;
  logic [23:0] blk_q;
  logic [4:0]  blk_lane;
  logic [3:0]  blk_block;
  logic        blk_parity;

  nrc_hold_chain #(
    .LANES (LANES)
  ) u_hold_chain (
    .clk             (clk),
    .rst             (func_rst),
    .test_mode       (test_mode),
    .handover        (handover_q[HANDOVER_DELAY-1]),
    .handover_block  (handover_block_q[HANDOVER_DELAY-1]),
    .handover_parity (handover_parity_q[HANDOVER_DELAY-1]),
    .acc_i           (acc_i),
    .acc_q           (acc_q),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_i           (blk_i),
    .blk_q           (blk_q),
    .blk_lane        (blk_lane),
    .blk_block       (blk_block),
    .blk_parity      (blk_parity)
  );

  // Doppler bank
  logic        bank_done;
  logic        bank_done_parity;
  logic        rd_en;
  logic        rd_bank;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;

  nrc_doppler #(
    .LANES (LANES)
  ) u_doppler (
    .clk              (clk),
    .rst              (func_rst),
    .core_rst         (core_rst),
    .test_mode        (test_mode),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_i            (blk_i),
    .blk_q            (blk_q),
    .blk_lane         (blk_lane),
    .blk_block        (blk_block),
    .blk_parity       (blk_parity),
    .bank_done        (bank_done),
    .bank_done_parity (bank_done_parity),
    .rd_en            (rd_en),
    .rd_bank          (rd_bank),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata_bit   (bist_wdata_bit),
    .bist_rdata_bank0 (bist_rdata_bank0),
    .bist_rdata_bank1 (bist_rdata_bank1)
  );

  // Readout
  nrc_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk              (clk),
    .rst              (func_rst),
    .test_mode        (test_mode),
    .bank_done        (bank_done),
    .bank_done_parity (bank_done_parity),
    .rd_en            (rd_en),
    .rd_bank          (rd_bank),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .res_valid        (res_valid),
    .res_frame        (res_frame),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .res_drop         (res_drop)
  );

endmodule
