// Result merge

module nrc_merge #(
  parameter int LANES = nrc_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 advance,

  // Result links after the strip register slices
  input  logic [7:0]           link_valid,
  input  logic [7:0]           link_frame,
  input  logic [7:0][63:0]     link_data,
  output logic [7:0]           link_ready,
  output logic                 res_drop,

  // Frame end and frame slots from the ingress
  input  logic                 frame_end,
  input  logic                 frame_end_parity,
  input  logic [1:0][79:0]     slot_delay,
  input  logic [1:0][7:0]      slot_scale,
  input  logic [1:0][31:0]     slot_min_level,
  input  logic [1:0][15:0]     slot_frame,

  // Cell stream to the detection pipeline
  output logic                 cell_valid,
  output logic                 cell_token,
  output logic                 cell_drop,
  output logic [31:0]          cell_i,
  output logic [31:0]          cell_q,
  output logic [2:0]           cell_filter,
  output logic [10:0]          cell_range,
  output logic                 cell_start,
  output logic                 cell_last,

  // Settings of the frame in the pipeline, and the frame of the token in flight
  output logic [7:0]           frame_scale,
  output logic [31:0]          frame_min_level,
  output logic [3:0]           frame_tag,
  output logic [15:0]          token_frame,
  input  logic                 frame_done,

  // Status
  output logic [15:0]          sts_overruns,
  output logic [15:0]          sts_readout_cycles,
  output logic [15:0]          sts_readout_cells
);

  localparam int LANE_BITS = $clog2(LANES);

  // Final register slice of every link
  logic [7:0]        head_valid;
  logic [7:0]        head_frame;
  logic [7:0][63:0]  head_data;
  logic [7:0]        head_ready;

  for (genvar link = 0; link < 8; link++) begin : g_link
    nrc_link_slice #(
      .WIDTH (65)
    ) u_link_slice (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .in_valid  (link_valid[link]),
      .in_data   ({link_frame[link], link_data[link]}),
      .in_ready  (link_ready[link]),
      .out_valid (head_valid[link]),
      .out_data  ({head_frame[link], head_data[link]}),
      .out_ready (head_ready[link])
    );
  end

  // Read position and frame state
  logic                 parity_q;
  logic [7:0]           select_q;
  logic [LANE_BITS-1:0] lane_q;
  logic [2:0]           slice_q;
  logic [2:0]           filter_q;
  logic                 reading_q;
  logic                 end_pending_q;
  logic [15:0]          drop_pending_q;
  logic [15:0]          drop_frame_q;
  logic                 draining_q;
  logic                 res_drop_q;

  logic [7:0]  stale;
  logic        head_ok;
  logic        drop_now;
  logic        take;
  logic        issue_token;
  logic        issue_drop;
  logic        last_lane;
  logic        last_slice;
  logic        last_filter;
  logic        frame_complete;
  logic [63:0] selected_data;

  // Discard beats of a stale parity on every link at once
  assign stale = head_valid & (head_frame ^ {8{parity_q}});
  assign head_ok = |(select_q & head_valid & ~stale);

  // Drop the frame being read when the ingress closes the frame after it
  assign drop_now = frame_end & (frame_end_parity != parity_q);

  // Take a cell only in a clear pipeline with no token waiting
  assign take = advance & head_ok & ~draining_q & ~end_pending_q & (drop_pending_q == '0) & ~drop_now;
  assign issue_token = advance & ~draining_q & (end_pending_q | (drop_pending_q != '0));
  assign issue_drop = issue_token & ~end_pending_q;
  assign head_ready = stale | ({8{take}} & select_q);

  assign last_lane = lane_q == LANE_BITS'(LANES - 1);
  assign last_slice = slice_q == 3'd7;
  assign last_filter = filter_q == 3'd7;
  assign frame_complete = take & last_lane & last_slice & last_filter;

  always_comb begin
    selected_data = '0;
    for (int link = 0; link < 8; link++) begin
      selected_data = selected_data | (head_data[link] & {64{select_q[link]}});
    end
  end

  // Step through filters, slices and lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_q <= 1'b0;
      select_q <= 8'd1;
      lane_q <= '0;
      slice_q <= '0;
      filter_q <= '0;
      reading_q <= 1'b0;
    end else if (drop_now) begin
      parity_q <= ~parity_q;
      select_q <= 8'd1;
      lane_q <= '0;
      slice_q <= '0;
      filter_q <= '0;
      reading_q <= 1'b0;
    end else if (take) begin
      reading_q <= ~frame_complete;
      if (frame_complete) begin
        parity_q <= ~parity_q;
      end
      if (last_lane) begin
        lane_q <= '0;
        slice_q <= slice_q + 1'b1;
        select_q <= {select_q[6:0], select_q[7]};
        if (last_slice) begin
          filter_q <= filter_q + 1'b1;
        end
      end else begin
        lane_q <= lane_q + 1'b1;
      end
    end
  end

  // Queue the end and drop tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending_q <= 1'b0;
      drop_pending_q <= '0;
      drop_frame_q <= '0;
      draining_q <= 1'b0;
      res_drop_q <= 1'b0;
    end else begin
      res_drop_q <= drop_now;
      if (frame_complete) begin
        end_pending_q <= 1'b1;
      end else if (issue_token & end_pending_q) begin
        end_pending_q <= 1'b0;
      end
      if (drop_now & ~issue_drop) begin
        drop_pending_q <= drop_pending_q + 1'b1;
      end else if (issue_drop & ~drop_now) begin
        drop_pending_q <= drop_pending_q - 1'b1;
      end
      if (drop_now & (drop_pending_q == '0)) begin
        drop_frame_q <= slot_frame[parity_q];
      end else if (issue_drop) begin
        drop_frame_q <= drop_frame_q + 1'b1;
      end
      if (issue_token) begin
        draining_q <= 1'b1;
      end else if (frame_done) begin
        draining_q <= 1'b0;
      end
    end
  end

  assign res_drop = res_drop_q;

  // Follow the slot of the expected parity until the first cell is taken. The slot was written
  // at the frame start, long before its first beat, so the delays are settled by then.
  logic [79:0] frame_delay_q;
  logic [7:0]  continuous_q;

  always_ff @(posedge clk) begin
    if (~reading_q) begin
      frame_delay_q <= slot_delay[parity_q];
    end
  end

  // Mark the slice boundaries that continue the range
  always_ff @(posedge clk) begin
    continuous_q[0] <= 1'b0;
    for (int slice = 1; slice < 8; slice++) begin
      continuous_q[slice] <= {1'b0, frame_delay_q[10*slice +: 10]} == 11'(frame_delay_q[10*(slice-1) +: 10] + LANES);
    end
  end

  // Hold the settings for the cells in the pipeline from the first cell on
  logic [7:0]  frame_scale_q;
  logic [31:0] frame_min_level_q;
  logic [15:0] frame_number_q;
  logic [15:0] token_frame_q;

  always_ff @(posedge clk) begin
    if (take & ~reading_q) begin
      frame_scale_q <= slot_scale[parity_q];
      frame_min_level_q <= slot_min_level[parity_q];
      frame_number_q <= slot_frame[parity_q];
    end
    if (issue_token) begin
      token_frame_q <= end_pending_q ? frame_number_q : drop_frame_q;
    end
  end

  assign frame_scale = frame_scale_q;
  assign frame_min_level = frame_min_level_q;
  assign frame_tag = frame_number_q[3:0];
  assign token_frame = token_frame_q;

  // Register the taken cell or token with its absolute range and segment start
  logic stage_clk;

  nrc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (stage_clk)
  );

  logic        stage_cell_q;
  logic        stage_token_q;
  logic        stage_drop_q;
  logic [63:0] stage_data_q;
  logic [2:0]  stage_filter_q;
  logic [10:0] stage_range_q;
  logic        stage_start_q;
  logic        stage_last_q;
  logic [9:0]  slice_delay;

  assign slice_delay = frame_delay_q[10*slice_q +: 10];

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_cell_q <= 1'b0;
      stage_token_q <= 1'b0;
      stage_drop_q <= 1'b0;
    end else begin
      stage_cell_q <= take;
      stage_token_q <= issue_token;
      stage_drop_q <= issue_drop;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data_q <= selected_data;
    stage_filter_q <= filter_q;
    stage_range_q <= {1'b0, slice_delay} + 11'(lane_q);
    stage_start_q <= (lane_q == '0) & ((slice_q == '0) | ~continuous_q[slice_q]);
    stage_last_q <= last_lane & last_slice;
  end

  assign cell_valid = stage_cell_q;
  assign cell_token = stage_token_q;
  assign cell_drop = stage_drop_q;
  assign cell_i = stage_data_q[31:0];
  assign cell_q = stage_data_q[63:32];
  assign cell_filter = stage_filter_q;
  assign cell_range = stage_range_q;
  assign cell_start = stage_start_q;
  assign cell_last = stage_last_q;

  // Readout figures of the last frame read in full
  logic [15:0] cycles_q;
  logic [15:0] cells_q;
  logic [15:0] overruns_q;
  logic [15:0] readout_cycles_q;
  logic [15:0] readout_cells_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_q <= '0;
      cells_q <= '0;
      overruns_q <= '0;
      readout_cycles_q <= '0;
      readout_cells_q <= '0;
    end else begin
      if (take & ~reading_q) begin
        cycles_q <= 16'd2;
      end else if (reading_q & (cycles_q != 16'hFFFF)) begin
        cycles_q <= cycles_q + 1'b1;
      end
      if (take) begin
        cells_q <= reading_q ? cells_q + 1'b1 : 16'd1;
      end
      if (frame_complete) begin
        readout_cycles_q <= cycles_q;
        readout_cells_q <= cells_q + 1'b1;
      end
      if (drop_now) begin
        overruns_q <= overruns_q + 1'b1;
      end
    end
  end

  assign sts_overruns = overruns_q;
  assign sts_readout_cycles = readout_cycles_q;
  assign sts_readout_cells = readout_cells_q;

endmodule
