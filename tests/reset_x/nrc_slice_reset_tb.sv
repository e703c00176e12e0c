// Slice four-state reset test

`timescale 1ps/1ps

module nrc_slice_reset_tb;

  localparam int CLK_LOW = 470;
  localparam int CLK_HIGH = 471;
  localparam int RESET_CYCLES = 4;
  localparam int RESET_LATENCY = 1;
  localparam int SETTLE_CYCLES = 300;
  localparam int BURST_CYCLES = 700;
  localparam int BIST_TIMEOUT = 8000;
  localparam int READOUT_TIMEOUT = 4000;
  localparam int HOLDBACK = nrc_pkg::HOLDBACK;
  localparam int FRAME_SAMPLES = nrc_pkg::FRAME_SAMPLES;
  localparam int REPORT_LIMIT = 20;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [9:0]  cfg_delay;
  logic        mbist_en;
  logic        mbist_done;
  logic [2:0]  mbist_fail;
  logic        smp_in_valid;
  logic        smp_in_sof;
  logic [7:0]  smp_in_rx_i;
  logic [7:0]  smp_in_rx_q;
  logic [3:0]  smp_in_tx_i;
  logic [3:0]  smp_in_tx_q;
  logic        smp_out_valid;
  logic        smp_out_sof;
  logic [7:0]  smp_out_rx_i;
  logic [7:0]  smp_out_rx_q;
  logic [3:0]  smp_out_tx_i;
  logic [3:0]  smp_out_tx_q;
  logic        res_valid;
  logic        res_frame;
  logic [63:0] res_data;
  logic        res_ready;
  logic        res_drop;

  nrc_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .res_ready     (res_ready),
    .res_drop      (res_drop)
  );

  // Run the core clock
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  // Count unknown bits
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Check the control outputs
  logic armed;
  int   failures;
  int   checks;

  task automatic check_controls(input string where, input bit verbose);
    int bad;
    string names;
    bad = 0;
    names = "";
    if (unknown_bits(smp_out_valid, 1) != 0) begin
      names = {names, " smp_out_valid"};
    end
    if (unknown_bits(smp_out_sof, 1) != 0) begin
      names = {names, " smp_out_sof"};
    end
    if (unknown_bits(res_valid, 1) != 0) begin
      names = {names, " res_valid"};
    end
    if (unknown_bits(res_frame, 1) != 0) begin
      names = {names, " res_frame"};
    end
    if (unknown_bits(mbist_done, 1) != 0) begin
      names = {names, " mbist_done"};
    end
    if (unknown_bits(mbist_fail, 3) != 0) begin
      names = {names, " mbist_fail"};
    end
    checks++;
    if (names != "") begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("  FAIL %s at %0t ps: unknown%s", where, $time, names);
      end
    end else if (verbose) begin
      $display("  ok   %s: every control output known (res_valid=%b mbist_done=%b mbist_fail=%b)",
               where, res_valid, mbist_done, mbist_fail);
    end
  endtask

  task automatic report_data(input string where);
    $display("  info %s: unknown data bits res_data=%0d smp_out_rx=%0d smp_out_tx=%0d scan_out=%0d",
             where, unknown_bits(res_data, 64),
             unknown_bits({smp_out_rx_i, smp_out_rx_q}, 16),
             unknown_bits({smp_out_tx_i, smp_out_tx_q}, 8),
             unknown_bits(scan_out, 4));
  endtask

  // Check every cycle once armed
  always @(negedge clk) begin
    if (armed) begin
      check_controls("cycle", 1'b0);
    end
  end

  // Drive a random sample at the falling edge
  task automatic drive_sample(input bit valid, input bit sof);
    smp_in_valid = valid;
    smp_in_sof = sof;
    smp_in_rx_i = 8'($urandom);
    smp_in_rx_q = 8'($urandom);
    smp_in_tx_i = 4'($urandom);
    smp_in_tx_q = 4'($urandom);
  endtask

  task automatic drive_idle();
    smp_in_valid = 1'b0;
    smp_in_sof = 1'b0;
    smp_in_rx_i = 8'd0;
    smp_in_rx_q = 8'd0;
    smp_in_tx_i = 4'd0;
    smp_in_tx_q = 4'd0;
  endtask

  // Apply rst_n for exactly the given number of rising edges
  task automatic pulse_reset(input string name, input bit traffic);
    @(negedge clk);
    $display("[%0t ps] %s: rst_n low for %0d clk cycles", $time, name, RESET_CYCLES);
    rst_n = 1'b0;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      if (traffic) begin
        drive_sample(1'b1, 1'b0);
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    for (int i = 0; i < RESET_LATENCY; i++) begin
      if (traffic) begin
        drive_sample(1'b1, 1'b0);
      end
      @(negedge clk);
    end
    $display("[%0t ps] %s: released", $time, name);
    check_controls({name, " end"}, 1'b1);
    report_data({name, " end"});
  endtask

  task automatic run_idle(input string name, input int cycles);
    $display("[%0t ps] %s: %0d idle cycles", $time, name, cycles);
    drive_idle();
    repeat (cycles) begin
      @(negedge clk);
    end
    check_controls({name, " end"}, 1'b1);
  endtask

  // Send valid samples, with a frame start after the first few
  task automatic run_burst(input string name, input int cycles);
    $display("[%0t ps] %s: %0d cycles of valid samples", $time, name, cycles);
    for (int i = 0; i < cycles; i++) begin
      drive_sample(1'b1, i == 50);
      @(negedge clk);
    end
  endtask

  initial begin
    armed = 1'b0;
    failures = 0;
    checks = 0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    cfg_delay = 10'd16;
    mbist_en = 1'b0;
    res_ready = 1'b1;
    res_drop = 1'b0;
    drive_idle();

    // Let the unknown start state run
    repeat (6) begin
      @(negedge clk);
    end
    $display("[%0t ps] start state: %0d unknown control bits before any reset", $time,
             unknown_bits({smp_out_valid, smp_out_sof, res_valid, res_frame, mbist_done, mbist_fail}, 8));

    // Reset from the unknown state
    pulse_reset("first reset", 1'b0);
    armed = 1'b1;
    run_idle("after first reset", SETTLE_CYCLES);

    // Reset in the middle of traffic
    run_burst("traffic", BURST_CYCLES);
    pulse_reset("reset in traffic", 1'b1);
    run_burst("traffic after reset", 100);
    run_idle("after second reset", SETTLE_CYCLES);

    // Run a whole frame and reset while a result beat is on offer
    $display("[%0t ps] whole frame: %0d samples of history, then %0d from sof", $time,
             HOLDBACK, FRAME_SAMPLES);
    for (int i = 0; i < HOLDBACK + FRAME_SAMPLES; i++) begin
      drive_sample(1'b1, i == HOLDBACK);
      @(negedge clk);
    end
    drive_idle();
    for (int i = 0; i < READOUT_TIMEOUT && res_valid !== 1'b1; i++) begin
      @(negedge clk);
    end
    check_controls("first result beat", 1'b1);
    report_data("first result beat");
    if (res_valid !== 1'b1) begin
      $display("  info no result beat within %0d cycles of the frame end", READOUT_TIMEOUT);
    end
    for (int i = 0; i < 40; i++) begin
      res_ready = 1'($urandom);
      @(negedge clk);
    end
    res_ready = 1'b0;
    @(negedge clk);
    $display("[%0t ps] res_valid=%b before the reset in readout", $time, res_valid);
    pulse_reset("reset in readout", 1'b0);
    res_ready = 1'b1;
    run_idle("after reset in readout", SETTLE_CYCLES);

    // Run the BIST, which holds the functional logic in reset
    $display("[%0t ps] mbist_en high", $time);
    @(negedge clk);
    mbist_en = 1'b1;
    for (int i = 0; i < BIST_TIMEOUT && mbist_done !== 1'b1; i++) begin
      @(negedge clk);
    end
    check_controls("end of BIST", 1'b1);
    if (mbist_done !== 1'b1) begin
      $display("  info BIST did not finish within %0d cycles", BIST_TIMEOUT);
    end
    mbist_en = 1'b0;
    run_burst("traffic after BIST", 200);
    run_idle("after BIST", SETTLE_CYCLES);

    // Reset once more after BIST
    pulse_reset("reset after BIST", 1'b0);
    run_idle("after last reset", SETTLE_CYCLES);
    report_data("last");

    $display("%0d checks, %0d with an unknown control output", checks, failures);
    if (failures == 0) begin
      $display("RESULT PASS nrc_slice");
    end else begin
      $display("RESULT FAIL nrc_slice");
    end
    $finish;
  end

endmodule
