// Cell-averaging threshold

module nrc_cfar (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,

  // Cells with magnitude
  input  logic        in_cell,
  input  logic        in_token,
  input  logic        in_drop,
  input  logic [31:0] in_magnitude,
  input  logic [2:0]  in_filter,
  input  logic [10:0] in_range,
  input  logic        in_start,
  input  logic        in_last,
  input  logic [1:0]  in_segment,

  // Settings of the frame in the pipeline
  input  logic [7:0]  frame_scale,
  input  logic [31:0] frame_min_level,

  // Decided cells
  output logic        out_cell,
  output logic        out_token,
  output logic        out_drop,
  output logic        out_detect,
  output logic [31:0] out_magnitude,
  output logic [2:0]  out_filter,
  output logic [10:0] out_range,
  output logic        out_start,
  output logic        out_last
);

  localparam int GUARD = nrc_pkg::CFAR_GUARD;
  localparam int WINDOW = nrc_pkg::CFAR_WINDOW;
  localparam int CENTER = GUARD + WINDOW;
  localparam int SPAN = 2 * CENTER + 1;
  localparam int REFERENCES = 2 * WINDOW;
  localparam int STAGES = 9;
  localparam int META_BITS = 3 + 11 + 1 + 1;

  // Window, newest cell at position 0 and the cell under test at CENTER
  logic [SPAN-1:0]      window_cell_q;
  logic [CENTER:0]      window_token_q;
  logic [CENTER:0]      window_drop_q;
  logic [31:0]          window_magnitude_q [SPAN];
  logic [1:0]           window_segment_q [SPAN];
  logic [META_BITS-1:0] window_meta_q [CENTER+1];
  logic [CENTER:0]      window_above_q;

  logic flushing;
  logic shift;
  logic clear;
  logic kill;

  // Shift on every cell or token, and on empty slots while a token moves to the centre, so the
  // last cells of a frame see their full lead before the token passes them
  assign flushing = |window_token_q;
  assign shift = advance & (in_cell | in_token | flushing);

  // Empty the window behind a token, and void the undecided cells ahead of a drop
  assign clear = window_token_q[CENTER];
  assign kill = in_token & in_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_cell_q <= '0;
      window_token_q <= '0;
      window_drop_q <= '0;
    end else if (shift) begin
      window_cell_q[0] <= in_cell;
      window_token_q[0] <= in_token;
      window_drop_q[0] <= in_drop;
      for (int position = 1; position < SPAN; position++) begin
        window_cell_q[position] <= window_cell_q[position-1] & ~clear & ~(kill & (position <= CENTER));
      end
      for (int position = 1; position <= CENTER; position++) begin
        window_token_q[position] <= window_token_q[position-1] & ~clear;
        window_drop_q[position] <= window_drop_q[position-1] & ~clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      window_magnitude_q[0] <= in_magnitude;
      window_segment_q[0] <= in_segment;
      window_meta_q[0] <= {in_filter, in_range, in_start, in_last};
      window_above_q[0] <= in_magnitude > frame_min_level;
      for (int position = 1; position < SPAN; position++) begin
        window_magnitude_q[position] <= window_magnitude_q[position-1];
        window_segment_q[position] <= window_segment_q[position-1];
      end
      for (int position = 1; position <= CENTER; position++) begin
        window_meta_q[position] <= window_meta_q[position-1];
        window_above_q[position] <= window_above_q[position-1];
      end
    end
  end

  // Select the reference cells in the segment of the cell under test
  logic [REFERENCES-1:0] mask;
  logic [31:0]           reference [REFERENCES];

  for (genvar index = 0; index < REFERENCES; index++) begin : g_reference
    localparam int POSITION = (index < WINDOW) ? index : index + 2 * GUARD + 1;

    assign mask[index] = window_cell_q[POSITION] & (window_segment_q[POSITION] == window_segment_q[CENTER]);
    assign reference[index] = window_magnitude_q[POSITION] & {32{mask[index]}};
  end

  // Item flags and fields through the stages
  logic [STAGES:1]      cell_q;
  logic [STAGES:1]      token_q;
  logic [STAGES:1]      drop_q;
  logic [META_BITS-1:0] meta_q [1:STAGES];
  logic [31:0]          magnitude_q [1:STAGES];
  logic [STAGES:1]      above_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_q <= '0;
      token_q <= '0;
      drop_q <= '0;
    end else if (advance) begin
      cell_q <= {cell_q[STAGES-1:1], shift & window_cell_q[CENTER]};
      token_q <= {token_q[STAGES-1:1], shift & window_token_q[CENTER]};
      drop_q <= {drop_q[STAGES-1:1], shift & window_drop_q[CENTER]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      meta_q[1] <= window_meta_q[CENTER];
      magnitude_q[1] <= window_magnitude_q[CENTER];
      above_q[1] <= window_above_q[CENTER];
      for (int stage = 2; stage <= STAGES; stage++) begin
        meta_q[stage] <= meta_q[stage-1];
        magnitude_q[stage] <= magnitude_q[stage-1];
        above_q[stage] <= above_q[stage-1];
      end
    end
  end

  // Sum and count the sixteen references over four stages
  logic [35:0] sum1_q [8];
  logic [2:0]  count1_q [4];
  logic [35:0] sum2_q [4];
  logic [3:0]  count2_q [2];
  logic [35:0] sum3_q [2];
  logic [4:0]  count3_q;
  logic [35:0] sum4_q;
  logic [4:0]  count4_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int index = 0; index < 8; index++) begin
        sum1_q[index] <= 36'(reference[2*index]) + 36'(reference[2*index+1]);
      end
      for (int index = 0; index < 4; index++) begin
        count1_q[index] <= 3'(mask[4*index]) + 3'(mask[4*index+1]) + 3'(mask[4*index+2]) + 3'(mask[4*index+3]);
      end
      for (int index = 0; index < 4; index++) begin
        sum2_q[index] <= sum1_q[2*index] + sum1_q[2*index+1];
      end
      for (int index = 0; index < 2; index++) begin
        count2_q[index] <= 4'(count1_q[2*index]) + 4'(count1_q[2*index+1]);
      end
      sum3_q[0] <= sum2_q[0] + sum2_q[1];
      sum3_q[1] <= sum2_q[2] + sum2_q[3];
      count3_q <= 5'(count2_q[0]) + 5'(count2_q[1]);
      sum4_q <= sum3_q[0] + sum3_q[1];
      count4_q <= count3_q;
    end
  end

  // Form 16 * n * mag and scale * S over three stages
  logic [37:0] scaled5_q [4];
  logic [35:0] low5_q;
  logic [35:0] high5_q;
  logic        full5_q;
  logic        nonzero5_q;
  logic [39:0] scaled6_q [2];
  logic [35:0] product6_q;
  logic        nonzero6_q;
  logic [43:0] scaled7_q;
  logic [43:0] product7_q;
  logic        nonzero7_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int index = 0; index < 4; index++) begin
        scaled5_q[index] <= (frame_scale[2*index] ? 38'(sum4_q) : 38'd0) + (frame_scale[2*index+1] ? 38'({sum4_q, 1'b0}) : 38'd0);
      end
      low5_q <= (count4_q[0] ? 36'(magnitude_q[4]) : 36'd0) + (count4_q[1] ? 36'({magnitude_q[4], 1'b0}) : 36'd0);
      high5_q <= (count4_q[2] ? 36'({magnitude_q[4], 2'b0}) : 36'd0) + (count4_q[3] ? 36'({magnitude_q[4], 3'b0}) : 36'd0);
      full5_q <= count4_q[4];
      nonzero5_q <= count4_q != '0;

      scaled6_q[0] <= 40'(scaled5_q[0]) + 40'({scaled5_q[1], 2'b0});
      scaled6_q[1] <= 40'(scaled5_q[2]) + 40'({scaled5_q[3], 2'b0});
      product6_q <= full5_q ? 36'({magnitude_q[5], 4'b0}) : low5_q + high5_q;
      nonzero6_q <= nonzero5_q;

      scaled7_q <= 44'(scaled6_q[0]) + 44'({scaled6_q[1], 4'b0});
      product7_q <= 44'({product6_q, 4'b0});
      nonzero7_q <= nonzero6_q;
    end
  end

  // Compare in two halves, then decide
  localparam int HALF = 22;

  logic low_greater8_q;
  logic high_greater8_q;
  logic high_equal8_q;
  logic nonzero8_q;
  logic detect9_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      low_greater8_q <= product7_q[HALF-1:0] > scaled7_q[HALF-1:0];
      high_greater8_q <= product7_q[43:HALF] > scaled7_q[43:HALF];
      high_equal8_q <= product7_q[43:HALF] == scaled7_q[43:HALF];
      nonzero8_q <= nonzero7_q;
      detect9_q <= nonzero8_q & above_q[8] & (high_greater8_q | (high_equal8_q & low_greater8_q));
    end
  end

  assign out_cell = cell_q[STAGES];
  assign out_token = token_q[STAGES];
  assign out_drop = drop_q[STAGES];
  assign out_detect = detect9_q;
  assign out_magnitude = magnitude_q[STAGES];
  assign {out_filter, out_range, out_start, out_last} = meta_q[STAGES];

endmodule
