// Slice datapath testbench

`timescale 1ns / 1ps

module nrc_slice_unit_tb #(
  parameter int LANES = nrc_pkg::LANES
);

  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_FRAMES = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mbist_en = 1'b0;
  logic [9:0]  cfg_delay = '0;
  logic        smp_in_valid = 1'b0;
  logic        smp_in_sof = 1'b0;
  logic [7:0]  smp_in_rx_i = '0;
  logic [7:0]  smp_in_rx_q = '0;
  logic [3:0]  smp_in_tx_i = '0;
  logic [3:0]  smp_in_tx_q = '0;
  logic        smp_out_valid;
  logic        smp_out_sof;
  logic [7:0]  smp_out_rx_i;
  logic [7:0]  smp_out_rx_q;
  logic [3:0]  smp_out_tx_i;
  logic [3:0]  smp_out_tx_q;
  logic        res_valid;
  logic        res_frame;
  logic [63:0] res_data;
  logic [3:0]  scan_out;
  logic        mbist_done;
  logic [2:0]  mbist_fail;

  nrc_slice #(
    .LANES (LANES)
  ) u_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .cfg_delay     (cfg_delay),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .smp_in_valid  (smp_in_valid),
    .smp_in_sof    (smp_in_sof),
    .smp_in_rx_i   (smp_in_rx_i),
    .smp_in_rx_q   (smp_in_rx_q),
    .smp_in_tx_i   (smp_in_tx_i),
    .smp_in_tx_q   (smp_in_tx_q),
    .smp_out_valid (smp_out_valid),
    .smp_out_sof   (smp_out_sof),
    .smp_out_rx_i  (smp_out_rx_i),
    .smp_out_rx_q  (smp_out_rx_q),
    .smp_out_tx_i  (smp_out_tx_i),
    .smp_out_tx_q  (smp_out_tx_q),
    .res_valid     (res_valid),
    .res_frame     (res_frame),
    .res_data      (res_data),
    .res_ready     (1'b1),
    .res_drop      (1'b0)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int inject = 0;
  string test_name = "lanes";

  // Sample record
  logic signed [7:0] rx_i_mem [MAX_SAMPLES];
  logic signed [7:0] rx_q_mem [MAX_SAMPLES];
  logic signed [3:0] tx_i_mem [MAX_SAMPLES];
  logic signed [3:0] tx_q_mem [MAX_SAMPLES];
  int sample_count = 0;

  // Frame record
  int frame_sof [MAX_FRAMES];
  int frame_delay [MAX_FRAMES];
  bit frame_parity [MAX_FRAMES];
  int frame_count = 0;

  // Send one valid sample after a random gap
  task automatic send_sample(input bit sof, input int gap_percent);
    int gap;
    gap = 0;
    if ($urandom_range(99) < gap_percent) begin
      gap = $urandom_range(3, 1);
      if ($urandom_range(499) == 0) begin
        gap = $urandom_range(120, 20);
      end
    end
    repeat (gap) begin
      smp_in_valid = 1'b0;
      smp_in_sof = $urandom_range(1);
      smp_in_rx_i = 8'($urandom);
      smp_in_tx_i = 4'($urandom);
      @(negedge clk);
    end
    smp_in_valid = 1'b1;
    smp_in_sof = sof;
    smp_in_rx_i = 8'($urandom);
    smp_in_rx_q = 8'($urandom);
    smp_in_tx_i = 4'($urandom);
    smp_in_tx_q = 4'($urandom);
    rx_i_mem[sample_count] = smp_in_rx_i;
    rx_q_mem[sample_count] = smp_in_rx_q;
    tx_i_mem[sample_count] = smp_in_tx_i;
    tx_q_mem[sample_count] = smp_in_tx_q;
    sample_count++;
    @(negedge clk);
    smp_in_valid = 1'b0;
    smp_in_sof = 1'b0;
  endtask

  // Compute one block result directly
  task automatic expected_block(input int frame, input int block, input int lane,
                                output int sum_i, output int sum_q);
    int n;
    int m;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < 1024; k++) begin
      n = frame_sof[frame] + 1024 * block + k;
      m = n - frame_delay[frame] - lane;
      if (inject == 1 && frame == 1) begin
        m = m - 1;
      end
      sum_i += int'(rx_i_mem[n]) * int'(tx_i_mem[m]) + int'(rx_q_mem[n]) * int'(tx_q_mem[m]);
      sum_q += int'(rx_q_mem[n]) * int'(tx_i_mem[m]) - int'(rx_i_mem[n]) * int'(tx_q_mem[m]);
    end
  endtask

  // Check results at the Doppler port in lane, block and frame order
  int result_count = 0;
  int expect_frame = 0;
  int expect_block = 0;
  int expect_lane = LANES - 1;

  always @(posedge clk) begin
    if (test_name == "lanes" && u_slice.blk_valid && u_slice.blk_ready) begin
      int sum_i;
      int sum_q;
      int got_i;
      int got_q;
      got_i = int'(signed'(u_slice.blk_i));
      got_q = int'(signed'(u_slice.blk_q));
      expected_block(expect_frame, expect_block, expect_lane, sum_i, sum_q);
      if (int'(u_slice.blk_lane) != expect_lane || int'(u_slice.blk_block) != expect_block ||
          u_slice.blk_parity != frame_parity[expect_frame] || got_i != sum_i || got_q != sum_q) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR frame %0d block %0d lane %0d: got lane %0d block %0d parity %0d I %0d Q %0d, expected I %0d Q %0d",
                   expect_frame, expect_block, expect_lane, u_slice.blk_lane, u_slice.blk_block,
                   u_slice.blk_parity, got_i, got_q, sum_i, sum_q);
        end
      end
      result_count++;
      if (expect_lane == 0) begin
        expect_lane = LANES - 1;
        if (expect_block == 15) begin
          expect_block = 0;
          $display("frame %0d (delay %0d) checked", expect_frame, frame_delay[expect_frame]);
          expect_frame++;
        end else begin
          expect_block++;
        end
      end else begin
        expect_lane--;
      end
    end
  end

  // Check the pass-through bus against the input two edges earlier
  logic [25:0] bus_history [3];
  logic [3:0]  reset_history;
  logic [25:0] bus_now;
  logic [25:0] bus_out;
  int pass_checks = 0;
  int latency = 2;

  assign bus_now = {smp_in_valid, smp_in_sof & smp_in_valid, smp_in_rx_i, smp_in_rx_q, smp_in_tx_i, smp_in_tx_q};
  assign bus_out = {smp_out_valid, smp_out_sof & smp_out_valid, smp_out_rx_i, smp_out_rx_q, smp_out_tx_i, smp_out_tx_q};

  // The slice registers its reset, so a reset sampled at an edge clears the bus one edge later.
  always @(posedge clk) begin
    logic [25:0] expected;
    expected = bus_history[latency-1];
    if (reset_history[latency-1] || reset_history[latency]) begin
      expected[25] = 1'b0;
      expected[24] = 1'b0;
    end
    if (test_name == "pass" && pass_checks >= 0) begin
      if (expected[25] || bus_out[25]) begin
        if (bus_out != expected) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR pass-through at %0t: got %h expected %h", $time, bus_out, expected);
          end
        end
      end else if (bus_out[25] != 1'b0) begin
        errors++;
      end
      pass_checks++;
    end
    bus_history[2] <= bus_history[1];
    bus_history[1] <= bus_history[0];
    bus_history[0] <= bus_now;
    reset_history <= {reset_history[2:0], ~rst_n | mbist_en};
  end

  // Pass-through test with random traffic, a reset and a BIST request in mid-traffic
  task automatic run_pass();
    int first_in;
    int first_out;
    if (inject == 2) begin
      latency = 3;
    end
    $display("pass-through: random bus for 4000 cycles");
    for (int c = 0; c < 4000; c++) begin
      smp_in_valid = $urandom_range(1);
      smp_in_sof = $urandom_range(1);
      smp_in_rx_i = 8'($urandom);
      smp_in_rx_q = 8'($urandom);
      smp_in_tx_i = 4'($urandom);
      smp_in_tx_q = 4'($urandom);
      if (c == 1500) begin
        rst_n = 1'b0;
      end
      if (c == 1505) begin
        rst_n = 1'b1;
      end
      if (c == 2500) begin
        mbist_en = 1'b1;
      end
      if (c == 2503) begin
        mbist_en = 1'b0;
      end
      @(negedge clk);
    end
    smp_in_valid = 1'b0;
    repeat (4) @(negedge clk);

    // Measure the latency of a single sample
    smp_in_valid = 1'b1;
    first_in = int'($time);
    @(negedge clk);
    smp_in_valid = 1'b0;
    while (!smp_out_valid) begin
      @(negedge clk);
    end
    first_out = int'($time);
    $display("FIGURE pass_latency_cycles %0d", first_out - first_in);
    if (first_out - first_in != nrc_pkg::PASS_LATENCY) begin
      errors++;
    end
    $display("pass-through: %0d cycles checked", pass_checks);
  endtask

  // Lane test: one frame at each delay, each after a full history
  // The first frame follows the power-up reset, one follows a reset in mid-traffic and one
  // follows a BIST run.
  task automatic run_lanes();
    int delays [9] = '{1023, 0, 1, 5, 7, 8, 11, 517, 1022};
    int frames_since_reset;
    frames_since_reset = 0;
    foreach (delays[k]) begin
      if (delays[k] == 517) begin
        $display("reset before frame %0d", frame_count);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        frames_since_reset = 0;
      end
      if (delays[k] == 8) begin
        $display("BIST run before frame %0d", frame_count);
        mbist_en = 1'b1;
        repeat (2) @(negedge clk);
        for (int c = 0; c < 20000 && !mbist_done; c++) begin
          @(negedge clk);
        end
        if (!mbist_done || mbist_fail != 3'd0) begin
          $display("ERROR BIST done %0d fail %b", mbist_done, mbist_fail);
          errors++;
        end
        mbist_en = 1'b0;
        repeat (3) @(negedge clk);
        frames_since_reset = 0;
      end
      cfg_delay = 10'(delays[k]);
      $display("frame %0d: delay %0d, %0d samples of history", frame_count, delays[k], nrc_pkg::HOLDBACK);
      for (int s = 0; s < nrc_pkg::HOLDBACK; s++) begin
        send_sample(1'b0, 30);
      end
      frame_sof[frame_count] = sample_count;
      frame_delay[frame_count] = delays[k];
      frame_parity[frame_count] = frames_since_reset[0];
      frame_count++;
      frames_since_reset++;
      send_sample(1'b1, 30);
      for (int s = 1; s < nrc_pkg::FRAME_SAMPLES; s++) begin
        send_sample(1'b0, 30);
      end
      repeat (500) @(negedge clk);
    end
    repeat (1500) @(negedge clk);
    if (result_count != frame_count * 16 * LANES) begin
      $display("ERROR %0d block results, expected %0d", result_count, frame_count * 16 * LANES);
      errors++;
    end
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("inject=%d", inject)) begin
    end
    $display("test %s, LANES %0d, inject %0d", test_name, LANES, inject);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (test_name == "pass") begin
      run_pass();
    end else begin
      run_lanes();
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
