// Ingress unit test

`timescale 1ps / 100fs

module nrc_regs_unit_ingress;

  localparam realtime CLK_HALF = 470.5;
  localparam int HOLDBACK = nrc_pkg::HOLDBACK;
  localparam int FRAME_SAMPLES = nrc_pkg::FRAME_SAMPLES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CLK_HALF) clk = ~clk;

  // Pins and mirror
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_rx_i = '0;
  logic [7:0]  smp_rx_q = '0;
  logic [3:0]  smp_tx_i = '0;
  logic [3:0]  smp_tx_q = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [79:0] cfg_delay = '0;
  logic [7:0]  cfg_scale = 8'd64;
  logic [31:0] cfg_min_level = '0;

  logic             bus_valid;
  logic             bus_sof;
  logic [7:0]       bus_rx_i;
  logic [7:0]       bus_rx_q;
  logic [3:0]       bus_tx_i;
  logic [3:0]       bus_tx_q;
  logic [79:0]      slice_delay;
  logic             frame_open;
  logic             frame_end;
  logic             frame_end_parity;
  logic [1:0][79:0] slot_delay;
  logic [1:0][7:0]  slot_scale;
  logic [1:0][31:0] slot_min_level;
  logic [1:0][15:0] slot_frame;

  nrc_ingress dut (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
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

  // Bookkeeping
  int errors = 0;
  int group_errors = 0;

  task automatic fail(input string text);
    $display("  mismatch at %0t: %s", $time, text);
    errors++;
    group_errors++;
  endtask

  task automatic begin_group(input string name);
    group_errors = 0;
    $display("test %s", name);
  endtask

  task automatic end_group(input string name);
    if (group_errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d mismatches)", name, group_errors);
    end
  endtask

  // Drive samples with random gaps, numbered through the receive lanes
  // The pins set at one falling edge are taken at the next rising edge and reach the bus one
  // rising edge later, so at the following falling edge the bus must equal pins_taken.
  int          valid_percent = 60;
  logic [15:0] sample_number = '0;
  logic [24:0] pins_taken;

  always @(negedge clk) begin
    pins_taken <= {smp_valid, smp_rx_i, smp_rx_q, smp_tx_i, smp_tx_q};
    smp_valid <= ($urandom_range(99, 0) < valid_percent);
    if (smp_valid) begin
      sample_number = sample_number + 16'd1;
    end
    smp_rx_i <= sample_number[15:8];
    smp_rx_q <= sample_number[7:0];
    smp_tx_i <= 4'($urandom);
    smp_tx_q <= 4'($urandom);
  end

  // Frame monitor
  bit          expect_run = 1'b0;
  int          valid_count;
  int          hold_start;
  bit          hold_pending;
  int          frame_start;
  bit          in_frame;
  bit          after_end;
  int          frame_number;
  int          sof_total;
  logic [79:0] delay_last;
  logic [7:0]  captured_scale;
  logic [31:0] captured_min_level;
  logic [1:0][79:0] slot_delay_last;
  logic [1:0][7:0]  slot_scale_last;
  logic [1:0][31:0] slot_min_level_last;
  logic [1:0][15:0] slot_frame_last;

  task automatic monitor_reset();
    valid_count = 0;
    hold_pending = 1'b0;
    in_frame = 1'b0;
    after_end = 1'b0;
    frame_number = 0;
    delay_last = '0;
  endtask

  // Reset as seen by the outputs, one and two edges later
  logic [1:0] reset_seen = 2'b11;

  always @(negedge clk) begin
    reset_seen <= {reset_seen[0], rst};
  end

  always @(negedge clk) begin
    int index;
    int parity;
    if (reset_seen[0]) begin
      if (bus_valid !== 1'b0 || frame_open !== 1'b0 || frame_end !== 1'b0) fail("outputs active in reset");
    end else if (!rst) begin
      index = valid_count;

      // Check the pass-through of the sample bus, except for the sample dropped by the reset
      if (reset_seen[1]) begin
        if (bus_valid !== 1'b0) fail("sample taken in reset reached the bus");
      end else if (bus_valid !== pins_taken[24]) begin
        fail("bus_valid is not the pin of two cycles before");
      end else if (bus_valid && {bus_valid, bus_rx_i, bus_rx_q, bus_tx_i, bus_tx_q} !== pins_taken) begin
        fail("sample data is not the pins of two cycles before");
      end
      if (bus_sof && !bus_valid) fail("sof without valid");

      // Start of frame
      if (bus_valid && bus_sof) begin
        if (!expect_run) begin
          fail($sformatf("sof at sample %0d while no frame may start", index));
        end else if (hold_pending && index != hold_start + HOLDBACK) begin
          fail($sformatf("sof at sample %0d, %0d after the hold-back began, expected %0d", index, index - hold_start, HOLDBACK));
        end else if (!hold_pending && !(after_end && index == frame_start + FRAME_SAMPLES)) begin
          fail($sformatf("sof at sample %0d without hold-back, not straight after a frame", index));
        end
        if (in_frame) fail("sof inside a frame");
        parity = frame_number % 2;
        if (slot_frame[parity] !== 16'(frame_number) || slot_delay[parity] !== slice_delay || slot_scale[parity] !== captured_scale || slot_min_level[parity] !== captured_min_level) begin
          fail($sformatf("slot %0d holds frame %0d delays %020h scale %0d min %0d, expected frame %0d scale %0d min %0d", parity, slot_frame[parity], slot_delay[parity], slot_scale[parity], slot_min_level[parity], frame_number, captured_scale, captured_min_level));
        end
        if (slot_frame[1 - parity] !== slot_frame_last[1 - parity] || slot_delay[1 - parity] !== slot_delay_last[1 - parity] || slot_scale[1 - parity] !== slot_scale_last[1 - parity] || slot_min_level[1 - parity] !== slot_min_level_last[1 - parity]) begin
          fail("the other slot changed at a sof");
        end
        if (frame_open !== 1'b1) fail("frame_open low at the sof");
        frame_start = index;
        in_frame = 1'b1;
        hold_pending = 1'b0;
        after_end = 1'b0;
        frame_number++;
        sof_total++;
      end else if (bus_valid && expect_run && !in_frame) begin
        if (hold_pending && index == hold_start + HOLDBACK) fail($sformatf("no sof at hold-back sample %0d", index));
        if (!hold_pending && after_end && index == frame_start + FRAME_SAMPLES) fail("no sof straight after a frame");
      end

      // End of frame
      if (bus_valid && in_frame && index == frame_start + FRAME_SAMPLES - 1) begin
        if (frame_end !== 1'b1) fail($sformatf("no frame_end at sample %0d of the frame", index - frame_start));
        if (frame_end_parity !== 1'((frame_number - 1) % 2)) fail("frame_end_parity wrong");
        in_frame = 1'b0;
        after_end = expect_run;
        captured_scale = cfg_scale;
        captured_min_level = cfg_min_level;
      end else if (frame_end === 1'b1) begin
        fail($sformatf("frame_end at sample %0d of the frame", index - frame_start));
      end
      if (in_frame && frame_open !== 1'b1) fail("frame_open low inside a frame");
      if (!in_frame && !frame_end && frame_open !== 1'b0) fail("frame_open high outside a frame");

      // New delays start a hold-back at a frame end or from idle, never inside a frame
      if (slice_delay !== delay_last) begin
        if (in_frame) fail("slice_delay changed inside a frame");
        if (!frame_end && after_end) fail("slice_delay changed after a frame end");
        hold_pending = 1'b1;
        hold_start = index + (bus_valid ? 1 : 0);
        after_end = 1'b0;
        if (!frame_end) begin
          captured_scale = cfg_scale;
          captured_min_level = cfg_min_level;
        end
      end

      if (bus_valid) begin
        valid_count++;
      end
    end
    delay_last = slice_delay;
    slot_delay_last = slot_delay;
    slot_scale_last = slot_scale;
    slot_min_level_last = slot_min_level;
    slot_frame_last = slot_frame;
  end

  // Helpers
  task automatic wait_samples(input int count);
    int target;
    target = valid_count + count;
    while (valid_count < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_sofs(input int count);
    int target;
    target = sof_total + count;
    while (sof_total < target) begin
      @(negedge clk);
    end
  endtask

  task automatic new_delays();
    for (int s = 0; s < 8; s++) begin
      cfg_delay[10*s +: 10] = 10'($urandom_range(nrc_pkg::DELAY_MAX, 1));
    end
  endtask

  task automatic do_reset();
    @(negedge clk);
    rst = 1'b1;
    monitor_reset();
    repeat (8) @(negedge clk);
    rst = 1'b0;
  endtask

  int sofs_before;

  initial begin
    $display("ingress unit test");
    sof_total = 0;
    monitor_reset();
    do_reset();

    begin_group("holdback");
    repeat (20) @(negedge clk);
    new_delays();
    cfg_scale = 8'd40;
    cfg_min_level = 32'd1000;
    cfg_valid = 1'b1;
    cfg_enable = 1'b1;
    expect_run = 1'b1;
    wait_sofs(1);
    end_group("holdback");

    begin_group("back_to_back");
    valid_percent = 100;
    wait_sofs(1);
    valid_percent = 70;
    wait_sofs(2);
    end_group("back_to_back");

    begin_group("delay_change");
    wait_samples(5000);
    cfg_delay[39:30] = cfg_delay[39:30] ^ 10'd1;
    wait_sofs(2);
    end_group("delay_change");

    begin_group("scale_change");
    wait_samples(5000);
    cfg_scale = 8'd99;
    cfg_min_level = 32'hDEAD_BEEF;
    wait_sofs(2);
    end_group("scale_change");

    begin_group("disable");
    wait_samples(5000);
    cfg_enable = 1'b0;
    expect_run = 1'b0;
    wait_samples(FRAME_SAMPLES + 3000);
    // Enable, then drop cfg_valid inside the hold-back
    new_delays();
    cfg_enable = 1'b1;
    expect_run = 1'b1;
    wait_samples(500);
    cfg_valid = 1'b0;
    expect_run = 1'b0;
    wait_samples(HOLDBACK + 500);
    new_delays();
    cfg_valid = 1'b1;
    expect_run = 1'b1;
    wait_sofs(1);
    end_group("disable");

    begin_group("slots");
    cfg_scale = 8'd17;
    cfg_min_level = 32'd5;
    wait_sofs(2);
    end_group("slots");

    begin_group("reset");
    wait_samples(3000);
    do_reset();
    new_delays();
    wait_sofs(1);
    if (slot_frame[0] !== 16'd0 || slot_frame[1] !== 16'd0) fail("frame numbers did not restart at 0");
    end_group("reset");

    if (errors == 0) begin
      $display("UNIT PASS nrc_regs_unit_ingress");
    end else begin
      $display("UNIT FAIL nrc_regs_unit_ingress (%0d mismatches)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(600_000_000);
    $display("UNIT FAIL nrc_regs_unit_ingress (watchdog)");
    $finish;
  end

endmodule
