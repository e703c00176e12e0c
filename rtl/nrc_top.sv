// Correlator top

module nrc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  // BIST
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail,

  // Sample bus, west
  input  logic        smp_valid,
  input  logic [7:0]  smp_rx_i,
  input  logic [7:0]  smp_rx_q,
  input  logic [3:0]  smp_tx_i,
  input  logic [3:0]  smp_tx_q,

  // Output link, east
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  // AHB-Lite slave, north
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  // Synchronize the resets and the BIST request
  logic core_rst_n;
  logic fabric_rst_n;
  logic mbist_en_sync;

  nrc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  nrc_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .rst_n_sync  (fabric_rst_n)
  );

  // Copy the fabric reset into clk as well, so that the core takes no request of the register
  // handshake before the hclk side has cleared it. At power-on the request is unknown until
  // then, and the core reset alone may end first.
  logic fabric_rst_clk_n;

  nrc_reset_sync u_fabric_clk_reset_sync (
    .clk         (clk),
    .rst_n_async (hresetn),
    .rst_n_sync  (fabric_rst_clk_n)
  );

  nrc_sync u_mbist_sync (
    .clk (clk),
    .d   (mbist_en),
    .q   (mbist_en_sync)
  );

  logic core_rst;
  logic fabric_rst;

  assign core_rst = ~core_rst_n;
  assign fabric_rst = ~fabric_rst_n;

  // Register the functional reset and the slice controls
  logic slice_rst_n_q;
  logic slice_mbist_en_q;

  always_ff @(posedge clk) begin
    slice_rst_n_q <= core_rst_n;
    slice_mbist_en_q <= mbist_en_sync;
  end

  // Give the ingress in the west column and the detection path in the east column each its
  // own copy of the functional reset, loaded in the same cycle, since one register cannot
  // reach both ends of the die in a cycle.
  logic ingress_rst_q;
  logic detect_rst_q;

  (* keep *)
  always_ff @(posedge clk) begin
    ingress_rst_q <= core_rst | mbist_en_sync;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    detect_rst_q <= core_rst | mbist_en_sync;
  end

  // Register file
  logic        cfg_valid;
  logic        cfg_enable;
  logic [79:0] cfg_delay;
  logic [7:0]  cfg_scale;
  logic [31:0] cfg_min_level;
  logic        frame_open;
  logic [15:0] sts_frames;
  logic [15:0] sts_overruns;
  logic [15:0] sts_readout_cycles;
  logic [15:0] sts_readout_cells;
  logic [7:0]  slice_mbist_done_r;
  logic [23:0] slice_mbist_fail_r;
  logic [7:0]  slice_mbist_done_q;
  logic [23:0] slice_mbist_fail_q;

  // Register the status on its way to the register file, which stands in the north strip
  logic        status_frame_open_q;
  logic [15:0] status_frames_q;
  logic [15:0] status_overruns_q;
  logic [15:0] status_readout_cycles_q;
  logic [15:0] status_readout_cells_q;

  always_ff @(posedge clk) begin
    status_frame_open_q <= frame_open;
    status_frames_q <= sts_frames;
    status_overruns_q <= sts_overruns;
    status_readout_cycles_q <= sts_readout_cycles;
    status_readout_cells_q <= sts_readout_cells;
  end

  nrc_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hrst               (fabric_rst),
    .clk                (clk),
    .rst                (core_rst),
    .hrst_clk           (~fabric_rst_clk_n),
    .test_mode          (test_mode),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_delay          (cfg_delay),
    .cfg_scale          (cfg_scale),
    .cfg_min_level      (cfg_min_level),
    .sts_frame_open     (status_frame_open_q),
    .sts_frames         (status_frames_q),
    .sts_overruns       (status_overruns_q),
    .sts_mbist_done     (slice_mbist_done_q),
    .sts_mbist_fail     (slice_mbist_fail_q),
    .sts_readout_cycles (status_readout_cycles_q),
    .sts_readout_cells  (status_readout_cells_q)
  );

  // Sample ingress and frame schedule
  logic             bus_valid;
  logic             bus_sof;
  logic [7:0]       bus_rx_i;
  logic [7:0]       bus_rx_q;
  logic [3:0]       bus_tx_i;
  logic [3:0]       bus_tx_q;
  logic [79:0]      slice_delay;
  logic             frame_end;
  logic             frame_end_parity;
  logic [1:0][79:0] slot_delay;
  logic [1:0][7:0]  slot_scale;
  logic [1:0][31:0] slot_min_level;
  logic [1:0][15:0] slot_frame;

  nrc_ingress u_ingress (
    .clk              (clk),
    .rst              (ingress_rst_q),
    .test_mode        (test_mode),
    .smp_valid        (smp_valid),
    .smp_rx_i         (smp_rx_i),
    .smp_rx_q         (smp_rx_q),
    .smp_tx_i         (smp_tx_i),
    .smp_tx_q         (smp_tx_q),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_delay        (cfg_delay),
    .cfg_scale        (cfg_scale),
    .cfg_min_level    (cfg_min_level),
    .bus_valid        (bus_valid),
    .bus_sof          (bus_sof),
    .bus_rx_i         (bus_rx_i),
    .bus_rx_q         (bus_rx_q),
    .bus_tx_i         (bus_tx_i),
    .bus_tx_q         (bus_tx_q),
    .slice_delay      (slice_delay),
    .frame_open       (frame_open),
    .frame_end        (frame_end),
    .frame_end_parity (frame_end_parity),
    .slot_delay       (slot_delay),
    .slot_scale       (slot_scale),
    .slot_min_level   (slot_min_level),
    .slot_frame       (slot_frame)
  );

  // Slices in two rows, each row chained west to east from the ingress
  logic [7:0]       chain_valid;
  logic [7:0]       chain_sof;
  logic [7:0][7:0]  chain_rx_i;
  logic [7:0][7:0]  chain_rx_q;
  logic [7:0][3:0]  chain_tx_i;
  logic [7:0][3:0]  chain_tx_q;
  logic [7:0]       pass_valid;
  logic [7:0]       pass_sof;
  logic [7:0][7:0]  pass_rx_i;
  logic [7:0][7:0]  pass_rx_q;
  logic [7:0][3:0]  pass_tx_i;
  logic [7:0][3:0]  pass_tx_q;
  logic [8:0][3:0]  scan_chain;
  logic [7:0]       slice_mbist_done;
  logic [7:0][2:0]  slice_mbist_fail;
  logic [7:0]       res_valid;
  logic [7:0]       res_frame;
  logic [7:0][63:0] res_data;
  logic [7:0]       res_ready;
  logic             res_drop;

  assign scan_chain[0] = scan_in[3:0];

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    if (slice % 4 == 0) begin : g_row_start
      assign chain_valid[slice] = bus_valid;
      assign chain_sof[slice] = bus_sof;
      assign chain_rx_i[slice] = bus_rx_i;
      assign chain_rx_q[slice] = bus_rx_q;
      assign chain_tx_i[slice] = bus_tx_i;
      assign chain_tx_q[slice] = bus_tx_q;
    end else begin : g_row_next
      assign chain_valid[slice] = pass_valid[slice-1];
      assign chain_sof[slice] = pass_sof[slice-1];
      assign chain_rx_i[slice] = pass_rx_i[slice-1];
      assign chain_rx_q[slice] = pass_rx_q[slice-1];
      assign chain_tx_i[slice] = pass_tx_i[slice-1];
      assign chain_tx_q[slice] = pass_tx_q[slice-1];
    end

    // Carry the controls to each slice through two register stages of its own, so that the
    // long wire across the die is split and every slice sees them in the same cycle.
    (* keep *) logic       far_rst_n_q;
    (* keep *) logic       far_mbist_en_q;
    (* keep *) logic       far_drop_q;
    (* keep *) logic [9:0] far_delay_q;
    (* keep *) logic       near_rst_n_q;
    (* keep *) logic       near_mbist_en_q;
    (* keep *) logic       near_drop_q;
    (* keep *) logic [9:0] near_delay_q;

    always_ff @(posedge clk) begin
      far_rst_n_q <= slice_rst_n_q;
      far_mbist_en_q <= slice_mbist_en_q;
      far_drop_q <= res_drop;
      far_delay_q <= slice_delay[10*slice +: 10];
      near_rst_n_q <= far_rst_n_q;
      near_mbist_en_q <= far_mbist_en_q;
      near_drop_q <= far_drop_q;
      near_delay_q <= far_delay_q;
    end

    // Chain the scan through the north row west to east and back through the south row east
    // to west, so that no hop crosses the die.
    localparam int SCAN_POSITION = (slice < 4) ? slice : 11 - slice;

    nrc_slice u_slice (
      .clk           (clk),
      .rst_n         (near_rst_n_q),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_chain[SCAN_POSITION]),
      .scan_out      (scan_chain[SCAN_POSITION+1]),
      .cfg_delay     (near_delay_q),
      .mbist_en      (near_mbist_en_q),
      .mbist_done    (slice_mbist_done[slice]),
      .mbist_fail    (slice_mbist_fail[slice]),
      .smp_in_valid  (chain_valid[slice]),
      .smp_in_sof    (chain_sof[slice]),
      .smp_in_rx_i   (chain_rx_i[slice]),
      .smp_in_rx_q   (chain_rx_q[slice]),
      .smp_in_tx_i   (chain_tx_i[slice]),
      .smp_in_tx_q   (chain_tx_q[slice]),
      .smp_out_valid (pass_valid[slice]),
      .smp_out_sof   (pass_sof[slice]),
      .smp_out_rx_i  (pass_rx_i[slice]),
      .smp_out_rx_q  (pass_rx_q[slice]),
      .smp_out_tx_i  (pass_tx_i[slice]),
      .smp_out_tx_q  (pass_tx_q[slice]),
      .res_valid     (res_valid[slice]),
      .res_frame     (res_frame[slice]),
      .res_data      (res_data[slice]),
      .res_ready     (res_ready[slice]),
      .res_drop      (near_drop_q)
    );
  end

  // The flow stitches the end of every core chain into the top's own flip-flops, and chain 4
  // through the hclk domain, so the scan ports stay open here.
  logic [3:0] scan_slices_out;

  assign scan_slices_out = scan_chain[8];
  assign scan_out = '0;

  // Collect the BIST status. Two register stages: the first stands near each slice, the second
  // near the register file and the ports, since one cycle did not cover the way across the die.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slice_mbist_done_r <= '0;
      slice_mbist_fail_r <= '0;
      slice_mbist_done_q <= '0;
      slice_mbist_fail_q <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      slice_mbist_done_r <= slice_mbist_done;
      slice_mbist_fail_r <= slice_mbist_fail;
      slice_mbist_done_q <= slice_mbist_done_r;
      slice_mbist_fail_q <= slice_mbist_fail_r;
      mbist_done <= &slice_mbist_done_q;
      mbist_fail <= |slice_mbist_fail_q;
    end
  end

  // Result links through the strip register slices
  logic [7:0]       link_valid;
  logic [7:0]       link_frame;
  logic [7:0][63:0] link_data;
  logic [7:0]       link_ready;

  for (genvar slice = 0; slice < 8; slice++) begin : g_link
    logic link_rst_q;
    logic strip_valid;
    logic [64:0] strip_data;
    logic strip_ready;

    (* keep *)
    always_ff @(posedge clk) begin
      link_rst_q <= core_rst | mbist_en_sync;
    end

    nrc_link_slice #(
      .WIDTH (65)
    ) u_link_strip (
      .clk       (clk),
      .rst       (link_rst_q),
      .test_mode (test_mode),
      .in_valid  (res_valid[slice]),
      .in_data   ({res_frame[slice], res_data[slice]}),
      .in_ready  (res_ready[slice]),
      .out_valid (strip_valid),
      .out_data  (strip_data),
      .out_ready (strip_ready)
    );

    // The links of the two western columns cross half the die to the merge, too far for one
    // cycle into the merge's clock gates, so they take one more register slice half way
    if (slice % 4 < 2) begin : g_mid
      nrc_link_slice #(
        .WIDTH (65)
      ) u_link_mid (
        .clk       (clk),
        .rst       (link_rst_q),
        .test_mode (test_mode),
        .in_valid  (strip_valid),
        .in_data   (strip_data),
        .in_ready  (strip_ready),
        .out_valid (link_valid[slice]),
        .out_data  ({link_frame[slice], link_data[slice]}),
        .out_ready (link_ready[slice])
      );
    end else begin : g_direct
      assign link_valid[slice] = strip_valid;
      assign {link_frame[slice], link_data[slice]} = strip_data;
      assign strip_ready = link_ready[slice];
    end
  end

  // Carry the frame end and the frame slots from the west column to the merge in the east
  // column through two register stages. Both are delayed alike, so the merge sees them in the
  // same order as the ingress wrote them.
  logic             merge_frame_end_a_q;
  logic             merge_frame_end_b_q;
  logic             merge_end_parity_a_q;
  logic             merge_end_parity_b_q;
  logic [1:0][79:0] merge_slot_delay_a_q;
  logic [1:0][79:0] merge_slot_delay_b_q;
  logic [1:0][7:0]  merge_slot_scale_a_q;
  logic [1:0][7:0]  merge_slot_scale_b_q;
  logic [1:0][31:0] merge_slot_min_a_q;
  logic [1:0][31:0] merge_slot_min_b_q;
  logic [1:0][15:0] merge_slot_frame_a_q;
  logic [1:0][15:0] merge_slot_frame_b_q;

  always_ff @(posedge clk) begin
    if (detect_rst_q) begin
      merge_frame_end_a_q <= 1'b0;
      merge_frame_end_b_q <= 1'b0;
    end else begin
      merge_frame_end_a_q <= frame_end;
      merge_frame_end_b_q <= merge_frame_end_a_q;
    end
  end

  always_ff @(posedge clk) begin
    merge_end_parity_a_q <= frame_end_parity;
    merge_end_parity_b_q <= merge_end_parity_a_q;
    merge_slot_delay_a_q <= slot_delay;
    merge_slot_delay_b_q <= merge_slot_delay_a_q;
    merge_slot_scale_a_q <= slot_scale;
    merge_slot_scale_b_q <= merge_slot_scale_a_q;
    merge_slot_min_a_q <= slot_min_level;
    merge_slot_min_b_q <= merge_slot_min_a_q;
    merge_slot_frame_a_q <= slot_frame;
    merge_slot_frame_b_q <= merge_slot_frame_a_q;
  end

  // Merge
  logic        advance;
  logic        cell_valid;
  logic        cell_token;
  logic        cell_drop;
  logic [31:0] cell_i;
  logic [31:0] cell_q;
  logic [2:0]  cell_filter;
  logic [10:0] cell_range;
  logic        cell_start;
  logic        cell_last;
  logic [7:0]  frame_scale;
  logic [31:0] frame_min_level;
  logic [3:0]  frame_tag;
  logic [15:0] token_frame;
  logic        frame_done;

  nrc_merge u_merge (
    .clk                (clk),
    .rst                (detect_rst_q),
    .test_mode          (test_mode),
    .advance            (advance),
    .link_valid         (link_valid),
    .link_frame         (link_frame),
    .link_data          (link_data),
    .link_ready         (link_ready),
    .res_drop           (res_drop),
    .frame_end          (merge_frame_end_b_q),
    .frame_end_parity   (merge_end_parity_b_q),
    .slot_delay         (merge_slot_delay_b_q),
    .slot_scale         (merge_slot_scale_b_q),
    .slot_min_level     (merge_slot_min_b_q),
    .slot_frame         (merge_slot_frame_b_q),
    .cell_valid         (cell_valid),
    .cell_token         (cell_token),
    .cell_drop          (cell_drop),
    .cell_i             (cell_i),
    .cell_q             (cell_q),
    .cell_filter        (cell_filter),
    .cell_range         (cell_range),
    .cell_start         (cell_start),
    .cell_last          (cell_last),
    .frame_scale        (frame_scale),
    .frame_min_level    (frame_min_level),
    .frame_tag          (frame_tag),
    .token_frame        (token_frame),
    .frame_done         (frame_done),
    .sts_overruns       (sts_overruns),
    .sts_readout_cycles (sts_readout_cycles),
    .sts_readout_cells  (sts_readout_cells)
  );

  // Magnitude
  logic        magnitude_cell;
  logic        magnitude_token;
  logic        magnitude_drop;
  logic [31:0] magnitude;
  logic [2:0]  magnitude_filter;
  logic [10:0] magnitude_range;
  logic        magnitude_start;
  logic        magnitude_last;

  nrc_magnitude u_magnitude (
    .clk           (clk),
    .rst           (detect_rst_q),
    .test_mode     (test_mode),
    .advance       (advance),
    .in_cell       (cell_valid),
    .in_token      (cell_token),
    .in_drop       (cell_drop),
    .in_i          (cell_i),
    .in_q          (cell_q),
    .in_filter     (cell_filter),
    .in_range      (cell_range),
    .in_start      (cell_start),
    .in_last       (cell_last),
    .out_cell      (magnitude_cell),
    .out_token     (magnitude_token),
    .out_drop      (magnitude_drop),
    .out_magnitude (magnitude),
    .out_filter    (magnitude_filter),
    .out_range     (magnitude_range),
    .out_start     (magnitude_start),
    .out_last      (magnitude_last)
  );

  // Threshold
  logic        decided_cell;
  logic        decided_token;
  logic        decided_drop;
  logic        decided_detect;
  logic [31:0] decided_magnitude;
  logic [2:0]  decided_filter;
  logic [10:0] decided_range;
  logic        decided_start;
  logic        decided_last;

  nrc_cfar u_cfar (
    .clk             (clk),
    .rst             (detect_rst_q),
    .test_mode       (test_mode),
    .advance         (advance),
    .in_cell         (magnitude_cell),
    .in_token        (magnitude_token),
    .in_drop         (magnitude_drop),
    .in_magnitude    (magnitude),
    .in_filter       (magnitude_filter),
    .in_range        (magnitude_range),
    .in_start        (magnitude_start),
    .in_last         (magnitude_last),
    .frame_scale     (frame_scale),
    .frame_min_level (frame_min_level),
    .out_cell        (decided_cell),
    .out_token       (decided_token),
    .out_drop        (decided_drop),
    .out_detect      (decided_detect),
    .out_magnitude   (decided_magnitude),
    .out_filter      (decided_filter),
    .out_range       (decided_range),
    .out_start       (decided_start),
    .out_last        (decided_last)
  );

  // Run-length coding
  logic        word_valid;
  logic [63:0] word_data;

  nrc_rle u_rle (
    .clk          (clk),
    .rst          (detect_rst_q),
    .test_mode    (test_mode),
    .advance      (advance),
    .in_cell      (decided_cell),
    .in_token     (decided_token),
    .in_drop      (decided_drop),
    .in_detect    (decided_detect),
    .in_magnitude (decided_magnitude),
    .in_filter    (decided_filter),
    .in_range     (decided_range),
    .in_start     (decided_start),
    .in_last      (decided_last),
    .frame_tag    (frame_tag),
    .token_frame  (token_frame),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .frame_done   (frame_done),
    .sts_frames   (sts_frames)
  );

  // Output link
  nrc_outlink u_outlink (
    .clk        (clk),
    .rst        (detect_rst_q),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .word_data  (word_data),
    .advance    (advance),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

endmodule
