// Doppler filter bank

module nrc_doppler #(
  parameter int LANES = nrc_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [23:0] blk_i,
  input  logic [23:0] blk_q,
  input  logic [4:0]  blk_lane,
  input  logic [3:0]  blk_block,
  input  logic        blk_parity,
  output logic        bank_done,
  output logic        bank_done_parity,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata_bit,
  output logic [63:0] bist_rdata_bank0,
  output logic [63:0] bist_rdata_bank1
);

  localparam int LAST_BLOCK = nrc_pkg::FRAME_BLOCKS - 1;

  // Coefficient magnitudes: 0, 784, 1448, 1892 and 2047 (index 0 to 4)
  function automatic logic [2:0] cosine_index(input logic [2:0] octant);
    if (octant <= 3'd4) begin
      cosine_index = 3'd4 - octant;
    end else begin
      cosine_index = octant - 3'd4;
    end
  endfunction

  function automatic logic [34:0] select_product(
    input logic [2:0]  index,
    input logic [34:0] by_784,
    input logic [34:0] by_1448,
    input logic [34:0] by_1892,
    input logic [34:0] by_2047
  );
    case (index)
      3'd1: select_product = by_784;
      3'd2: select_product = by_1448;
      3'd3: select_product = by_1892;
      3'd4: select_product = by_2047;
      default: select_product = 35'd0;
    endcase
  endfunction

  // Port slots: Doppler reads on even cycles, writes on odd cycles
  logic slot_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= ~slot_odd;
    end
  end

  // Accept a block result
  logic take_valid;
  logic run_active;
  logic run_last_issue;
  logic accept;
  logic take_clk;

  assign blk_ready = ~slot_odd & ~take_valid & (~run_active | run_last_issue);
  assign accept = blk_valid & blk_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= accept;
    end
  end

  // Count the results of block 15 to find the last one of a frame
  logic [4:0] final_count;
  logic       final_result;

  assign final_result = (blk_block == 4'(LAST_BLOCK)) & (final_count == 5'(LANES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      final_count <= 5'd0;
    end else if (accept) begin
      if (blk_block != 4'(LAST_BLOCK) || final_result) begin
        final_count <= 5'd0;
      end else begin
        final_count <= final_count + 5'd1;
      end
    end
  end

  // Hold the result and its triple
  logic [23:0] take_i;
  logic [23:0] take_q;
  logic [25:0] take_i3;
  logic [25:0] take_q3;
  logic [4:0]  take_lane;
  logic [3:0]  take_block;
  logic        take_parity;
  logic        take_final;

  nrc_clock_gate u_take_gate (
    .clk        (clk),
    .enable     (accept),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_i <= blk_i;
    take_q <= blk_q;
    take_i3 <= {{2{blk_i[23]}}, blk_i} + {blk_i[23], blk_i, 1'b0};
    take_q3 <= {{2{blk_q[23]}}, blk_q} + {blk_q[23], blk_q, 1'b0};
    take_lane <= blk_lane;
    take_block <= blk_block;
    take_parity <= blk_parity;
    take_final <= final_result;
  end

  // Form the constant products of I and Q
  logic signed [34:0] x_i;
  logic signed [34:0] x_q;
  logic signed [34:0] x_i3;
  logic signed [34:0] x_q3;

  assign x_i = 35'(signed'(take_i));
  assign x_q = 35'(signed'(take_q));
  assign x_i3 = 35'(signed'(take_i3));
  assign x_q3 = 35'(signed'(take_q3));

  logic [34:0] run_i784;
  logic [34:0] run_i1448;
  logic [34:0] run_i1892;
  logic [34:0] run_i2047;
  logic [34:0] run_q784;
  logic [34:0] run_q1448;
  logic [34:0] run_q1892;
  logic [34:0] run_q2047;
  logic [3:0]  run_block;
  logic        run_parity;
  logic        run_final;
  logic        run_clk;

  nrc_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (take_valid),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (run_clk)
  );

  // Decompose 784 = 1024 - 256 + 16, 1448 = 3 * (512 - 32) + 8, 1892 = 2048 - 128 - 32 + 4, 2047 = 2048 - 1
  always_ff @(posedge run_clk) begin
    run_i784 <= (x_i <<< 10) - (x_i <<< 8) + (x_i <<< 4);
    run_i1448 <= (x_i3 <<< 9) - (x_i3 <<< 5) + (x_i <<< 3);
    run_i1892 <= (x_i <<< 11) - (x_i <<< 7) - (x_i <<< 5) + (x_i <<< 2);
    run_i2047 <= (x_i <<< 11) - x_i;
    run_q784 <= (x_q <<< 10) - (x_q <<< 8) + (x_q <<< 4);
    run_q1448 <= (x_q3 <<< 9) - (x_q3 <<< 5) + (x_q <<< 3);
    run_q1892 <= (x_q <<< 11) - (x_q <<< 7) - (x_q <<< 5) + (x_q <<< 2);
    run_q2047 <= (x_q <<< 11) - x_q;
    run_block <= take_block;
    run_parity <= take_parity;
    run_final <= take_final;
  end

  // Step through the eight filters of the held result
  logic [2:0] run_filter;
  logic [7:0] run_addr;
  logic [3:0] run_phase;
  logic       issue;

  assign issue = run_active & ~slot_odd;
  assign run_last_issue = issue & (run_filter == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
    end else if (take_valid) begin
      run_active <= 1'b1;
    end else if (run_last_issue) begin
      run_active <= 1'b0;
    end
  end

  // Start at filter k = -4, so the first phase index is -4 * b modulo 16
  always_ff @(posedge clk) begin
    if (take_valid) begin
      run_filter <= 3'd0;
      run_addr <= 8'(take_lane);
      run_phase <= 4'd0 - {take_block[1:0], 2'b00};
    end else if (issue) begin
      run_filter <= run_filter + 3'd1;
      run_addr <= run_addr + 8'(LANES);
      run_phase <= run_phase + run_block;
    end
  end

  // Stage 1: coefficient selection
  logic       s1_valid;
  logic       s1_bank;
  logic [7:0] s1_addr;
  logic       s1_first;
  logic       s1_done;
  logic [2:0] s1_cos_index;
  logic       s1_cos_negative;
  logic [2:0] s1_sin_index;
  logic       s1_sin_negative;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_bank <= run_parity;
    s1_addr <= run_addr;
    s1_first <= (run_block == 4'd0);
    s1_done <= run_final & (run_filter == 3'd7);
    s1_cos_index <= cosine_index(run_phase[2:0]);
    s1_cos_negative <= (run_phase >= 4'd5) & (run_phase <= 4'd11);
    s1_sin_index <= cosine_index(run_phase[2:0] - 3'd4);
    s1_sin_negative <= (run_phase >= 4'd9);
  end

  // Stage 2: signed operands, re = I*C + Q*S and im = Q*C - I*S
  logic        s2_valid;
  logic        s2_bank;
  logic [7:0]  s2_addr;
  logic        s2_first;
  logic        s2_done;
  logic [34:0] s2_re_a;
  logic [34:0] s2_re_b;
  logic [34:0] s2_im_a;
  logic [34:0] s2_im_b;
  logic [1:0]  s2_re_carry;
  logic [1:0]  s2_im_carry;

  logic        im_b_negative;
  logic [34:0] i_by_cos;
  logic [34:0] q_by_sin;
  logic [34:0] q_by_cos;
  logic [34:0] i_by_sin;

  assign im_b_negative = ~s1_sin_negative;
  assign i_by_cos = select_product(s1_cos_index, run_i784, run_i1448, run_i1892, run_i2047);
  assign q_by_sin = select_product(s1_sin_index, run_q784, run_q1448, run_q1892, run_q2047);
  assign q_by_cos = select_product(s1_cos_index, run_q784, run_q1448, run_q1892, run_q2047);
  assign i_by_sin = select_product(s1_sin_index, run_i784, run_i1448, run_i1892, run_i2047);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Negate by inverting here and adding the ones as carries in the next stage
  always_ff @(posedge clk) begin
    s2_bank <= s1_bank;
    s2_addr <= s1_addr;
    s2_first <= s1_first;
    s2_done <= s1_done;
    s2_re_a <= s1_cos_negative ? ~i_by_cos : i_by_cos;
    s2_re_b <= s1_sin_negative ? ~q_by_sin : q_by_sin;
    s2_im_a <= s1_cos_negative ? ~q_by_cos : q_by_cos;
    s2_im_b <= im_b_negative ? ~i_by_sin : i_by_sin;
    s2_re_carry <= 2'(s1_cos_negative) + 2'(s1_sin_negative);
    s2_im_carry <= 2'(s1_cos_negative) + 2'(im_b_negative);
  end

  // Stage 3: sums with the rounding constant, keep bits 36:11
  logic        s3_valid;
  logic        s3_bank;
  logic [7:0]  s3_addr;
  logic        s3_first;
  logic        s3_done;
  logic [25:0] s3_re;
  logic [25:0] s3_im;
  logic [36:0] re_total;
  logic [36:0] im_total;

  assign re_total = {{2{s2_re_a[34]}}, s2_re_a} + {{2{s2_re_b[34]}}, s2_re_b} + {26'd0, 1'b1, 8'd0, s2_re_carry};
  assign im_total = {{2{s2_im_a[34]}}, s2_im_a} + {{2{s2_im_b[34]}}, s2_im_b} + {26'd0, 1'b1, 8'd0, s2_im_carry};

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank <= s2_bank;
    s3_addr <= s2_addr;
    s3_first <= s2_first;
    s3_done <= s2_done;
    s3_re <= re_total[36:11];
    s3_im <= im_total[36:11];
  end

  // Stage 4: capture the old cell, which arrives three cycles after its read
  logic        s4_valid;
  logic        s4_bank;
  logic [7:0]  s4_addr;
  logic        s4_first;
  logic        s4_done;
  logic [25:0] s4_re;
  logic [25:0] s4_im;
  logic [63:0] s4_old;
  logic [63:0] rdata_bank0;
  logic [63:0] rdata_bank1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_bank <= s3_bank;
    s4_addr <= s3_addr;
    s4_first <= s3_first;
    s4_done <= s3_done;
    s4_re <= s3_re;
    s4_im <= s3_im;
    s4_old <= s3_bank ? rdata_bank1 : rdata_bank0;
  end

  // Stage 5: new cell value, written in this stage
  logic        s5_valid;
  logic        s5_bank;
  logic [7:0]  s5_addr;
  logic        s5_done;
  logic [63:0] s5_data;
  logic [31:0] re_wide;
  logic [31:0] im_wide;

  assign re_wide = {{6{s4_re[25]}}, s4_re};
  assign im_wide = {{6{s4_im[25]}}, s4_im};

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_bank <= s4_bank;
    s5_addr <= s4_addr;
    s5_done <= s4_done;
    if (s4_first) begin
      s5_data <= {im_wide, re_wide};
    end else begin
      s5_data <= {s4_old[63:32] + im_wide, s4_old[31:0] + re_wide};
    end
  end

  // Signal the finished bank one cycle after its last write
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_done <= 1'b0;
      bank_done_parity <= 1'b0;
    end else begin
      bank_done <= s5_valid & s5_done;
      bank_done_parity <= s5_bank;
    end
  end

  // Share each bank port between the Doppler unit and the readout
  logic       doppler_read;
  logic [7:0] doppler_addr;
  logic       doppler_ce0;
  logic       doppler_ce1;
  logic       readout_ce0;
  logic       readout_ce1;

  assign doppler_read = issue & (run_block != 4'd0);
  assign doppler_addr = s5_valid ? s5_addr : run_addr;
  assign doppler_ce0 = (doppler_read & ~run_parity) | (s5_valid & ~s5_bank);
  assign doppler_ce1 = (doppler_read & run_parity) | (s5_valid & s5_bank);

  // A readout request to a bank in Doppler use is dropped, which cannot happen in legal operation
  assign readout_ce0 = rd_en & ~rd_bank & ~doppler_ce0;
  assign readout_ce1 = rd_en & rd_bank & ~doppler_ce1;

  nrc_sram #(
    .WIDTH (64)
  ) u_bank0 (
    .clk        (clk),
    .rst        (core_rst),
    .func_ce    (doppler_ce0 | readout_ce0),
    .func_we    (s5_valid & ~s5_bank),
    .func_addr  (doppler_ce0 ? doppler_addr : rd_addr),
    .func_wdata (s5_data),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata_bit}}),
    .rdata      (rdata_bank0)
  );

  nrc_sram #(
    .WIDTH (64)
  ) u_bank1 (
    .clk        (clk),
    .rst        (core_rst),
    .func_ce    (doppler_ce1 | readout_ce1),
    .func_we    (s5_valid & s5_bank),
    .func_addr  (doppler_ce1 ? doppler_addr : rd_addr),
    .func_wdata (s5_data),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata_bit}}),
    .rdata      (rdata_bank1)
  );

  assign bist_rdata_bank0 = rdata_bank0;
  assign bist_rdata_bank1 = rdata_bank1;

  // Return readout data from the bank it asked for
  logic [2:0] rd_bank_delay;

  always_ff @(posedge clk) begin
    rd_bank_delay <= {rd_bank_delay[1:0], rd_bank};
  end

  assign rd_data = rd_bank_delay[2] ? rdata_bank1 : rdata_bank0;

endmodule
