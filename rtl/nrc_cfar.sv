// Cell-averaging threshold

module nrc_cfar (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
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
  localparam int REACH = GUARD + WINDOW;
  localparam int CENTER = REACH;
  localparam int OLDEST = 2 * REACH + 1;
  localparam int STAGES = 5;
  localparam int META_BITS = 3 + 11 + 1 + 1;

  // Window, newest item at position 0, the cell under test at CENTER. Each cell holds the
  // running sum of magnitudes from its segment start, modulo 2^35. Every reference sum of one
  // side is a difference of two of them and below 2^35, so the wrap is harmless.
  logic [OLDEST:0]      window_cell_q;
  logic [OLDEST:0]      window_start_q;
  logic [34:0]          window_sum_q [OLDEST+1];
  logic [CENTER:0]      window_token_q;
  logic [CENTER:0]      window_drop_q;
  logic [CENTER:0]      window_above_q;
  logic [META_BITS-1:0] window_meta_q [CENTER+1];

  logic flushing;
  logic shift;
  logic clear;
  logic kill;

  // Shift on every cell or token, and on empty slots while a token moves to the center, so the
  // last cells of a frame see their full lead before the token passes them
  assign flushing = |window_token_q;
  assign shift = advance & (in_cell | in_token | flushing);

  // Empty the window behind a token, and void the undecided cells ahead of a drop
  assign clear = window_token_q[CENTER];
  assign kill = in_token & in_drop;

  logic window_clk;
  logic stage_clk;

  nrc_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (window_clk)
  );

  nrc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_cell_q <= '0;
      window_token_q <= '0;
      window_drop_q <= '0;
    end else begin
      window_cell_q[0] <= in_cell;
      window_token_q[0] <= in_token;
      window_drop_q[0] <= in_drop;
      for (int position = 1; position <= OLDEST; position++) begin
        window_cell_q[position] <= window_cell_q[position-1] & ~clear & ~(kill & (position <= CENTER));
      end
      for (int position = 1; position <= CENTER; position++) begin
        window_token_q[position] <= window_token_q[position-1] & ~clear;
        window_drop_q[position] <= window_drop_q[position-1] & ~clear;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    window_start_q[0] <= in_start;
    window_sum_q[0] <= (in_start ? 35'd0 : window_sum_q[0]) + 35'(in_magnitude);
    window_above_q[0] <= in_magnitude > frame_min_level;
    window_meta_q[0] <= {in_filter, in_range, in_start, in_last};
    for (int position = 1; position <= OLDEST; position++) begin
      window_start_q[position] <= window_start_q[position-1];
      window_sum_q[position] <= window_sum_q[position-1];
    end
    for (int position = 1; position <= CENTER; position++) begin
      window_above_q[position] <= window_above_q[position-1];
      window_meta_q[position] <= window_meta_q[position-1];
    end
  end

  // Find how far the segment of the cell under test reaches on either side
  logic [3:0]  lead_reach;
  logic [3:0]  trail_reach;
  logic        trail_open;
  logic [34:0] lead_sum_end;

  always_comb begin
    lead_reach = 4'(REACH);
    for (int offset = REACH; offset >= 1; offset--) begin
      if (~window_cell_q[CENTER-offset] | window_start_q[CENTER-offset]) begin
        lead_reach = 4'(offset - 1);
      end
    end
    trail_reach = 4'(REACH);
    trail_open = 1'b1;
    for (int offset = REACH; offset >= 0; offset--) begin
      if (window_start_q[CENTER+offset]) begin
        trail_reach = 4'(offset);
        trail_open = 1'b0;
      end
    end
    lead_sum_end = window_sum_q[CENTER-GUARD-1];
    for (int offset = GUARD + 2; offset <= REACH; offset++) begin
      if (lead_reach == 4'(offset)) begin
        lead_sum_end = window_sum_q[CENTER-offset];
      end
    end
  end

  // Item flags and fields through the stages
  logic [STAGES:1]      cell_q;
  logic [STAGES:1]      token_q;
  logic [STAGES:1]      drop_q;
  logic [META_BITS-1:0] meta_q [1:STAGES];
  logic [STAGES:1]      above_q;
  logic [31:0]          magnitude_q [1:STAGES];

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      cell_q <= '0;
      token_q <= '0;
      drop_q <= '0;
    end else begin
      cell_q <= {cell_q[STAGES-1:1], shift & window_cell_q[CENTER]};
      token_q <= {token_q[STAGES-1:1], shift & window_token_q[CENTER]};
      drop_q <= {drop_q[STAGES-1:1], shift & window_drop_q[CENTER]};
    end
  end

  always_ff @(posedge stage_clk) begin
    meta_q[1] <= window_meta_q[CENTER];
    above_q[1] <= window_above_q[CENTER];
    magnitude_q[1] <= 32'(window_sum_q[CENTER] - (window_start_q[CENTER] ? 35'd0 : window_sum_q[CENTER+1]));
    for (int stage = 2; stage <= STAGES; stage++) begin
      meta_q[stage] <= meta_q[stage-1];
      above_q[stage] <= above_q[stage-1];
      magnitude_q[stage] <= magnitude_q[stage-1];
    end
  end

  // Stage 1: pick the lead edges and take the trailing difference. Stage 2: add both sides.
  logic        lead_valid1_q;
  logic [3:0]  lead_count1_q;
  logic [34:0] lead_end1_q;
  logic [34:0] lead_base1_q;
  logic [3:0]  trail_count1_q;
  logic [34:0] trail1_q;
  logic [35:0] sum2_q;
  logic [4:0]  count2_q;

  always_ff @(posedge stage_clk) begin
    lead_valid1_q <= lead_reach > 4'(GUARD);
    lead_count1_q <= (lead_reach > 4'(GUARD)) ? lead_reach - 4'(GUARD) : 4'd0;
    lead_end1_q <= lead_sum_end;
    lead_base1_q <= window_sum_q[CENTER-GUARD];
    trail_count1_q <= (trail_reach > 4'(GUARD)) ? trail_reach - 4'(GUARD) : 4'd0;
    if (trail_reach > 4'(GUARD)) begin
      trail1_q <= window_sum_q[CENTER+GUARD+1] - (trail_open ? window_sum_q[OLDEST] : 35'd0);
    end else begin
      trail1_q <= '0;
    end

    sum2_q <= 36'(trail1_q) + (lead_valid1_q ? 36'(35'(lead_end1_q - lead_base1_q)) : 36'd0);
    count2_q <= 5'(lead_count1_q) + 5'(trail_count1_q);
  end

  // Compare 16 * n * mag with scale * S in carry-save form, so that only the final sign needs a
  // carry chain. Stage 3 reduces each product to two rows, stage 4 forms scale * S - 16 * n * mag
  // as two rows, and stage 5 takes the sign of their sum.
  localparam int WIDE = 46;

  function automatic logic [2*WIDE-1:0] compress(logic [WIDE-1:0] first, logic [WIDE-1:0] second, logic [WIDE-1:0] third);
    logic [WIDE-1:0] sum;
    logic [WIDE-2:0] carry;
    sum = first ^ second ^ third;
    carry = (first[WIDE-2:0] & second[WIDE-2:0]) | (first[WIDE-2:0] & third[WIDE-2:0]) | (second[WIDE-2:0] & third[WIDE-2:0]);
    return {carry, 1'b0, sum};
  endfunction

  logic [WIDE-1:0] scaled_term [8];
  logic [WIDE-1:0] product_term [5];
  logic [WIDE-1:0] scaled_row [12];
  logic [WIDE-1:0] product_row [6];

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      scaled_term[bit_index] = frame_scale[bit_index] ? WIDE'(sum2_q) << bit_index : '0;
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      product_term[bit_index] = count2_q[bit_index] ? WIDE'(magnitude_q[2]) << (bit_index + 4) : '0;
    end

    // Reduce eight rows to two
    {scaled_row[1], scaled_row[0]} = compress(scaled_term[0], scaled_term[1], scaled_term[2]);
    {scaled_row[3], scaled_row[2]} = compress(scaled_term[3], scaled_term[4], scaled_term[5]);
    {scaled_row[5], scaled_row[4]} = compress(scaled_row[0], scaled_row[1], scaled_term[6]);
    {scaled_row[7], scaled_row[6]} = compress(scaled_row[2], scaled_row[3], scaled_term[7]);
    {scaled_row[9], scaled_row[8]} = compress(scaled_row[4], scaled_row[5], scaled_row[6]);
    {scaled_row[11], scaled_row[10]} = compress(scaled_row[8], scaled_row[9], scaled_row[7]);

    // Reduce five rows to two
    {product_row[1], product_row[0]} = compress(product_term[0], product_term[1], product_term[2]);
    {product_row[3], product_row[2]} = compress(product_row[0], product_row[1], product_term[3]);
    {product_row[5], product_row[4]} = compress(product_row[2], product_row[3], product_term[4]);
  end

  logic [WIDE-1:0] scaled3_q [2];
  logic [WIDE-1:0] product3_q [2];
  logic            nonzero3_q;
  logic [WIDE-1:0] difference_row [6];
  logic [WIDE-1:0] difference4_q [2];
  logic            nonzero4_q;
  logic [WIDE-1:0] total;
  logic            detect5_q;

  // Subtract the product rows as their complements plus two
  always_comb begin
    {difference_row[1], difference_row[0]} = compress(scaled3_q[0], scaled3_q[1], ~product3_q[0]);
    {difference_row[3], difference_row[2]} = compress(difference_row[0], difference_row[1], ~product3_q[1]);
    {difference_row[5], difference_row[4]} = compress(difference_row[2], difference_row[3], WIDE'(2));
    total = difference4_q[0] + difference4_q[1];
  end

  always_ff @(posedge stage_clk) begin
    scaled3_q[0] <= scaled_row[10];
    scaled3_q[1] <= scaled_row[11];
    product3_q[0] <= product_row[4];
    product3_q[1] <= product_row[5];
    nonzero3_q <= count2_q != '0;

    difference4_q[0] <= difference_row[4];
    difference4_q[1] <= difference_row[5];
    nonzero4_q <= nonzero3_q;

    detect5_q <= nonzero4_q & above_q[4] & total[WIDE-1];
  end

  assign out_cell = cell_q[STAGES];
  assign out_token = token_q[STAGES];
  assign out_drop = drop_q[STAGES];
  assign out_detect = detect5_q;
  assign out_magnitude = magnitude_q[STAGES];
  assign {out_filter, out_range, out_start, out_last} = meta_q[STAGES];

endmodule
