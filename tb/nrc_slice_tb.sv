// Range-gate slice testbench

module nrc_slice_tb;

  // Package figures that the runs depend on
  localparam int LANES = nrc_pkg::LANES;
  localparam int DELAY_MAX = nrc_pkg::DELAY_MAX;
  localparam int HOLDBACK = nrc_pkg::HOLDBACK;
  localparam int BLOCK_SAMPLES = nrc_pkg::BLOCK_SAMPLES;
  localparam int FRAME_SAMPLES = nrc_pkg::FRAME_SAMPLES;
  localparam int FRAME_CELLS = nrc_pkg::FILTERS * LANES;
  localparam int PASS_LATENCY = nrc_pkg::PASS_LATENCY;

  // Case file sizes
  localparam int PERIOD = FRAME_SAMPLES + HOLDBACK;
  localparam int PLAN_MAX = 64;
  localparam int CELLS_MAX = PLAN_MAX * FRAME_CELLS;

  // Run limits
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int READOUT_TIMEOUT = 6000;
  localparam int BIST_TIMEOUT = 8000;
  localparam int ERROR_LIMIT = 3;
  localparam int RESET_CYCLES = 4;
  localparam int DROP_AFTER_BEATS = 40;

  // Reset instants in BIST, in cycles after mbist_en rises, around the end of the second element
  localparam int BIST_RESET_FIRST = 755;
  localparam int BIST_RESET_LAST = 785;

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

  // Case files
  logic [23:0] stream_mem [0:PERIOD-1];
  logic [67:0] plan_mem [0:PLAN_MAX];
  logic [63:0] cell_mem [0:CELLS_MAX-1];
  logic [31:0] phasor_mem [0:15];

  // Run state
  string       test_name;
  real         period_ns;
  int          errors;
  int          cycle;
  int          run_id;
  int          run_first;
  int          run_frames;
  int          next_frame;
  int          v;
  int          extra_sof_v;
  int          frame_end_v;
  int          settle_v;
  int          sof_count;
  int          idle_percent;
  int          coherent_entry;
  int          coherent_sof;

  // Monitor controls, driven at the falling edge
  logic        judging;
  logic        quiet_window;
  logic        pass_check;
  logic        strict_rate;
  logic        bubble_check;
  logic        ready_random;
  logic        ready_level;
  int          ready_percent;
  int          stall_after_beats;
  logic        drop_pops;
  logic        bist_cleared;

  // Monitor state
  int          expect_entry [$];
  logic        expect_parity [$];
  int          beat_index;
  int          beats_total;
  int          last_beat_cycle;
  int          readout_first_cycle;
  int          readout_cycles;
  int          frames_checked;
  int          frames_cut;
  logic        previous_valid;
  logic        previous_ready;
  logic [64:0] previous_beat;
  logic        previous_drop;
  logic        quiet_after_drop;
  logic [2:0]  reset_history;
  logic [24:0] pass_queue [$];
  int          pass_cycle_queue [$];
  int          pass_latency_min;
  int          pass_latency_max;
  int          pass_samples;

  // Report a mismatch, stop after a few
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test=%s", errors, test_name);
      $finish;
    end
  endtask

  // Clock from +period_ns
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Plan record fields
  function automatic int plan_run(input int entry);
    return int'(plan_mem[entry][67:64]);
  endfunction

  function automatic logic plan_coherent(input int entry);
    return plan_mem[entry][60];
  endfunction

  function automatic int plan_doppler(input int entry);
    return int'($signed(plan_mem[entry][59:56]));
  endfunction

  function automatic int plan_lane(input int entry);
    return int'(plan_mem[entry][55:48]);
  endfunction

  function automatic int plan_delay(input int entry);
    return int'(plan_mem[entry][47:36]);
  endfunction

  function automatic int plan_base(input int entry);
    return int'(plan_mem[entry][35:20]);
  endfunction

  function automatic int plan_sof(input int entry);
    return int'(plan_mem[entry][19:0]);
  endfunction

  function automatic int run_sof(input int frame);
    return plan_sof(run_first + frame);
  endfunction

  function automatic int run_delay(input int frame);
    return plan_delay(run_first + frame);
  endfunction

  // Stream sample at valid sample number n of this run
  function automatic logic [23:0] stream_word(input int n);
    return stream_mem[(n + plan_base(run_first)) % PERIOD];
  endfunction

  function automatic logic [7:0] saturate8(input int value);
    if (value > 127) begin
      return 8'd127;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // Coherent return 16 * tx * exp(j 2 pi k b / 16) of a fullscale frame
  function automatic logic [15:0] coherent_rx(input int entry, input int n);
    logic [23:0] reference;
    int          ti;
    int          tq;
    int          block;
    int          phase;
    int          a;
    int          b;
    reference = stream_word(n - plan_delay(entry) - plan_lane(entry));
    ti = int'($signed(reference[23:20]));
    tq = int'($signed(reference[19:16]));
    block = (n - plan_sof(entry)) / BLOCK_SAMPLES;
    phase = (plan_doppler(entry) * block) & 15;
    a = int'($signed(phasor_mem[phase][31:16]));
    b = int'($signed(phasor_mem[phase][15:0]));
    return {saturate8((ti * a - tq * b + 128) >>> 8), saturate8((ti * b + tq * a + 128) >>> 8)};
  endfunction

  // Drive one valid sample, number v of the run
  task automatic drive_sample();
    logic [23:0] word;
    logic        sof;
    logic [15:0] rx;
    int          entry;
    word = stream_word(v);
    rx = word[15:0];
    sof = 1'b0;

    // Start a planned frame
    if (next_frame < run_frames && v == run_sof(next_frame)) begin
      entry = run_first + next_frame;
      sof = 1'b1;
      if (v - settle_v < HOLDBACK) begin
        fail($sformatf("plan puts a sof %0d samples after a reset or delay change", v - settle_v));
      end
      if (int'(cfg_delay) != plan_delay(entry)) begin
        fail("plan frame starts with the wrong cfg_delay");
      end
      expect_entry.push_back(entry);
      expect_parity.push_back(sof_count[0]);
      coherent_entry = plan_coherent(entry) ? entry : -1;
      coherent_sof = v;
      next_frame++;
    end else if (v == extra_sof_v) begin
      sof = 1'b1;
      coherent_entry = -1;
    end
    if (sof) begin
      sof_count++;
      frame_end_v = v + FRAME_SAMPLES;
    end

    // Replace the receive sample inside a coherent frame
    if (coherent_entry >= 0 && v >= coherent_sof && v < coherent_sof + FRAME_SAMPLES) begin
      rx = coherent_rx(coherent_entry, v);
    end

    @(negedge clk);
    smp_in_valid = 1'b1;
    smp_in_sof = sof;
    smp_in_tx_i = word[23:20];
    smp_in_tx_q = word[19:16];
    smp_in_rx_i = rx[15:8];
    smp_in_rx_q = rx[7:0];
    v++;
  endtask

  // Drive one idle cycle with random data
  task automatic drive_idle();
    @(negedge clk);
    smp_in_valid = 1'b0;
    smp_in_sof = 1'($urandom_range(1));
    smp_in_tx_i = 4'($urandom);
    smp_in_tx_q = 4'($urandom);
    smp_in_rx_i = 8'($urandom);
    smp_in_rx_q = 8'($urandom);
  endtask

  task automatic drive_until(input int v_end);
    while (v < v_end) begin
      if (idle_percent > 0 && $urandom_range(99) < idle_percent) begin
        drive_idle();
      end else begin
        drive_sample();
      end
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      drive_idle();
    end
  endtask

  // Change the start delay only while no frame is open, as the top does
  task automatic set_delay(input int delay);
    if (v < frame_end_v) begin
      fail("bench changes cfg_delay inside a frame");
    end
    if (delay > DELAY_MAX) begin
      fail("bench drives an illegal start delay");
    end
    if (delay != int'(cfg_delay)) begin
      settle_v = v;
    end
    drive_idle();
    cfg_delay = 10'(delay);
  endtask

  // Forget frames that a reset or BIST run abandons
  task automatic forget_frames();
    expect_entry.delete();
    expect_parity.delete();
    beat_index = 0;
    sof_count = 0;
    frame_end_v = 0;
    coherent_entry = -1;
    settle_v = v;
  endtask

  // Pulse rst_n for a number of cycles with junk on the inputs
  task automatic apply_reset(input int cycles);
    drive_idle();
    rst_n = 1'b0;
    pass_check = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      drive_idle();
      smp_in_valid = 1'($urandom_range(1));
      if (i == 2) begin
        quiet_window = 1'b1;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    smp_in_valid = 1'b0;
    forget_frames();
    bist_cleared = 1'b1;
    idle_cycles(3);
    quiet_window = 1'b0;
    pass_check = 1'b1;
    judging = 1'b1;
  endtask

  // Cut a BIST run short with rst_n at its minimum length, dropping mbist_en in the same cycle
  task automatic reset_in_bist(input int run_cycles);
    drive_idle();
    mbist_en = 1'b1;
    pass_check = 1'b0;
    bist_cleared = 1'b0;
    idle_cycles(run_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    mbist_en = 1'b0;
    idle_cycles(RESET_CYCLES - 1);
    @(negedge clk);
    rst_n = 1'b1;
    forget_frames();
    bist_cleared = 1'b1;
    idle_cycles(3);
    pass_check = 1'b1;

    // Leave time for a read check of the cut run to reach mbist_fail
    idle_cycles(12);
  endtask

  // Run BIST with mbist_en held until done, then check the result bits
  task automatic run_bist(input logic [2:0] expect_fail);
    int waited;
    drive_idle();
    mbist_en = 1'b1;
    pass_check = 1'b0;
    bist_cleared = 1'b0;
    waited = 0;
    while (waited < BIST_TIMEOUT && !(waited > 4 && mbist_done === 1'b1)) begin
      drive_idle();
      smp_in_valid = 1'($urandom_range(1));
      if (waited == 2) begin
        quiet_window = 1'b1;
      end
      waited++;
    end
    $display("bist: done after %0d cycles, mbist_fail %b", waited, mbist_fail);
    if (mbist_done !== 1'b1) begin
      fail("mbist_done did not rise");
    end
    if (mbist_fail !== expect_fail) begin
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail));
    end
    @(negedge clk);
    mbist_en = 1'b0;
    smp_in_valid = 1'b0;
    forget_frames();
    idle_cycles(3);
    quiet_window = 1'b0;
    pass_check = 1'b1;

    // Check the results hold after the exit
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
      fail("BIST results do not hold after mbist_en falls");
    end
  endtask

  // Pulse res_drop for one cycle
  task automatic pulse_drop(input logic pops);
    drive_idle();
    res_drop = 1'b1;
    drop_pops = pops;
    drive_idle();
    res_drop = 1'b0;
    drop_pops = 1'b0;
  endtask

  // Wait until every expected frame has been read out
  task automatic drain();
    int waited;
    waited = 0;
    while (expect_entry.size() > 0 && waited < READOUT_TIMEOUT) begin
      drive_idle();
      waited++;
    end
    if (expect_entry.size() > 0) begin
      fail($sformatf("%0d frames not read out, %0d beats of the first", expect_entry.size(), beat_index));
    end

    // Check that nothing follows
    idle_cycles(4 * FRAME_CELLS);
  endtask

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while (beat_index < count && waited < FRAME_SAMPLES + READOUT_TIMEOUT) begin
      drive_idle();
      waited++;
    end
    if (beat_index < count) begin
      fail("readout did not start");
    end
  endtask

  // Select the plan frames of a run
  task automatic select_run(input int id);
    run_id = id;
    run_first = 0;
    run_frames = 0;
    for (int entry = 1; entry <= int'(plan_mem[0][11:0]); entry++) begin
      if (plan_run(entry) == id) begin
        if (run_frames == 0) begin
          run_first = entry;
        end
        run_frames++;
      end
    end
    if (run_frames == 0) begin
      fail("no planned frames for this run");
    end
    next_frame = 0;
    v = 0;
    settle_v = 0;
    $display("run %s: %0d planned frames from plan entry %0d", test_name, run_frames, run_first);
  endtask

  // Check beats and ports every cycle
  always @(posedge clk) begin
    int          entry;
    logic [63:0] expect_data;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end

    if (judging && quiet_window) begin
      if (smp_out_valid !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("outputs not quiet in reset: smp_out_valid %b res_valid %b", smp_out_valid, res_valid));
      end
      if (!rst_n && (mbist_done !== 1'b0 || mbist_fail !== 3'b000)) begin
        fail("BIST results not cleared by reset");
      end
    end

    // Check that BIST results stay cleared from a reset until the next BIST run
    if (judging && bist_cleared && (mbist_done !== 1'b0 || mbist_fail !== 3'b000)) begin
      fail($sformatf("BIST results set after rst_n without a BIST run: done %b fail %b", mbist_done, mbist_fail));
    end

    // Check the result link rules
    if (judging && !quiet_window && reset_history == 3'b000 && rst_n && !mbist_en) begin
      if (previous_valid && !previous_ready && !previous_drop) begin
        if (!res_valid) begin
          fail("res_valid fell without a transfer");
        end else if ({res_frame, res_data} !== previous_beat) begin
          fail("beat changed while stalled");
        end
      end
      if (quiet_after_drop && res_valid) begin
        fail("res_valid still set in the cycle after res_drop");
      end
      if (bubble_check && previous_ready && res_ready && !res_valid && beat_index > 0) begin
        fail($sformatf("readout bubble at beat %0d with res_ready high", beat_index));
      end
    end

    // Check a transferred beat
    if (judging && res_valid === 1'b1 && res_ready) begin
      if (expect_entry.size() == 0) begin
        fail($sformatf("unexpected beat %h", res_data));
      end else begin
        entry = expect_entry[0];
        expect_data = cell_mem[(entry - 1) * FRAME_CELLS + beat_index];
        if (res_data !== expect_data || res_frame !== expect_parity[0]) begin
          fail($sformatf("plan frame %0d cell %0d (filter %0d lane %0d): got %h parity %b, expected %h parity %b",
                         entry, beat_index, beat_index / LANES, beat_index % LANES,
                         res_data, res_frame, expect_data, expect_parity[0]));
        end
        if (beat_index == 0) begin
          readout_first_cycle = cycle;
        end else if (strict_rate && cycle != last_beat_cycle + 1) begin
          fail($sformatf("gap of %0d cycles before beat %0d", cycle - last_beat_cycle - 1, beat_index));
        end
        last_beat_cycle = cycle;
        beat_index++;
        beats_total++;
        if (beat_index == FRAME_CELLS) begin
          readout_cycles = cycle - readout_first_cycle + 1;
          $display("frame of plan entry %0d read out whole, %0d cycles first beat to last", entry, readout_cycles);
          expect_entry.pop_front();
          expect_parity.pop_front();
          beat_index = 0;
          frames_checked++;
        end
      end
    end

    // Drop the readout in progress
    quiet_after_drop <= 1'b0;
    if (judging && res_drop && drop_pops) begin
      if (expect_entry.size() == 0) begin
        fail("bench drops with no frame in readout");
      end else begin
        $display("frame of plan entry %0d dropped after %0d beats", expect_entry[0], beat_index);
        expect_entry.pop_front();
        expect_parity.pop_front();
        beat_index = 0;
        frames_cut++;
        quiet_after_drop <= 1'b1;
      end
    end

    // Drive res_ready
    if (ready_random) begin
      res_ready <= 1'($urandom_range(99) < ready_percent);
    end else if (stall_after_beats > 0 && beat_index >= stall_after_beats) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= ready_level;
    end

    // Track the sample bus through the slice
    if (!pass_check) begin
      pass_queue.delete();
      pass_cycle_queue.delete();
    end else begin
      if (smp_in_valid) begin
        pass_queue.push_back({smp_in_sof, smp_in_tx_i, smp_in_tx_q, smp_in_rx_i, smp_in_rx_q});
        pass_cycle_queue.push_back(cycle);
      end
      if (smp_out_valid !== 1'b0) begin
        if (pass_queue.size() == 0) begin
          fail("smp_out_valid without a sample in flight");
        end else begin
          if ({smp_out_sof, smp_out_tx_i, smp_out_tx_q, smp_out_rx_i, smp_out_rx_q} !== pass_queue[0]) begin
            fail("sample bus corrupted through the slice");
          end
          if (cycle - pass_cycle_queue[0] < pass_latency_min) begin
            pass_latency_min = cycle - pass_cycle_queue[0];
          end
          if (cycle - pass_cycle_queue[0] > pass_latency_max) begin
            pass_latency_max = cycle - pass_cycle_queue[0];
          end
          pass_samples++;
          void'(pass_queue.pop_front());
          void'(pass_cycle_queue.pop_front());
        end
      end
      if (pass_cycle_queue.size() > 0 && cycle - pass_cycle_queue[0] > PASS_LATENCY + 1) begin
        fail("sample lost on the sample bus");
        pass_queue.delete();
        pass_cycle_queue.delete();
      end
    end

    previous_valid = res_valid === 1'b1;
    previous_ready = res_ready;
    previous_beat = {res_frame, res_data};
    previous_drop = res_drop;
    reset_history = {reset_history[1:0], !rst_n || mbist_en};
  end

  // Report the pass-through latency of the run
  task automatic report_latency(input logic figure);
    if (pass_samples == 0) begin
      fail("no sample passed through the slice");
    end else if (pass_latency_min != pass_latency_max) begin
      fail($sformatf("pass-through latency varies from %0d to %0d", pass_latency_min, pass_latency_max));
    end else if (pass_latency_min != PASS_LATENCY) begin
      fail($sformatf("pass-through latency %0d cycles", pass_latency_min));
    end
    $display("pass-through: %0d samples, latency %0d to %0d cycles", pass_samples, pass_latency_min, pass_latency_max);
    if (figure && pass_latency_min == pass_latency_max) begin
      $display("FIGURE pass_latency_cycles %0d", pass_latency_min);
    end
  endtask

  // Frames back to back with res_ready high
  task automatic test_back_to_back();
    strict_rate = 1'b1;
    set_delay(run_delay(0));
    drive_until(run_sof(run_frames - 1) + FRAME_SAMPLES);
    drain();
  endtask

  // Delay changes between frames with the hold-back
  task automatic test_delays();
    strict_rate = 1'b1;
    for (int frame = 0; frame < run_frames; frame++) begin
      set_delay(run_delay(frame));
      drive_until(run_sof(frame) + FRAME_SAMPLES);
    end
    drain();
  endtask

  // Keep the readout of frames 1 and 2 slow enough to run into the next frame's Doppler
  // updates, so that each bank is read while the other one is written.
  task automatic test_backpressure();
    idle_percent = 3;
    ready_percent = 50;
    ready_random = 1'b1;
    set_delay(run_delay(0));
    drive_until(run_sof(1));
    wait_beats(FRAME_CELLS / 2);
    ready_percent = 15;
    drive_until(run_sof(2));
    ready_percent = 5;
    drive_until(run_sof(2) + BLOCK_SAMPLES + 32 * LANES);
    if (frames_checked != 1 || beat_index == 0) begin
      fail($sformatf("readout of frame 1 not in progress at block 1 of frame 2: %0d frames, %0d beats",
                     frames_checked, beat_index));
    end
    drive_until(run_sof(2) + FRAME_SAMPLES - BLOCK_SAMPLES);
    if (frames_checked != 2) begin
      fail("readout of frame 1 did not finish within frame 2");
    end
    ready_percent = 15;
    drive_until(run_sof(2) + FRAME_SAMPLES);
    drain();
  endtask

  // Drop the first frame in mid-readout when the second one ends
  task automatic test_drop();
    set_delay(run_delay(0));
    drive_until(run_sof(0) + FRAME_SAMPLES / 2);
    pulse_drop(1'b0);
    stall_after_beats = DROP_AFTER_BEATS;
    drive_until(run_sof(1) + FRAME_SAMPLES);
    if (beat_index != DROP_AFTER_BEATS) begin
      fail($sformatf("first frame stalled at %0d beats, expected %0d", beat_index, DROP_AFTER_BEATS));
    end
    pulse_drop(1'b1);
    stall_after_beats = 0;
    drain();
  endtask

  // Change the start delay where a deferred word read meets the next one
  // The slice writes a word with every fourth valid sample since the reset, counted as v is.
  // At a delay of 3 mod 4, a frame that ends 3 samples past a word defers its last read behind
  // that write, and a new delay of 0 mod 4 requests the next read in the following cycle.
  task automatic test_delay_step();
    int step_v;
    step_v = run_sof(0) + FRAME_SAMPLES;
    if (step_v % 4 != 3 || run_delay(0) % 4 != 3 || run_delay(1) % 4 != 0) begin
      fail("plan does not put the delay step on a deferred read");
    end
    strict_rate = 1'b1;
    set_delay(run_delay(0));
    drive_until(step_v - 4);

    // Write the new delay while the frame is open, so that the slice takes it at the frame end
    cfg_delay = 10'(run_delay(1));
    drive_until(step_v);
    settle_v = step_v;
    $display("delay step: %0d to %0d at the frame end, sample %0d, cycle %0d", run_delay(0), run_delay(1),
             step_v, cycle);

    // Check every cell of the frame after the hold-back
    drive_until(run_sof(1) + FRAME_SAMPLES);
    drain();
  endtask

  task automatic test_bist();
    $display("bist: rst_n at %0d to %0d cycles into a run", BIST_RESET_FIRST, BIST_RESET_LAST);
    for (int run_cycles = BIST_RESET_FIRST; run_cycles <= BIST_RESET_LAST; run_cycles++) begin
      reset_in_bist(run_cycles);
    end
    run_bist(3'b000);
    set_delay(run_delay(0));
    drive_until(run_sof(0) + FRAME_SAMPLES);
    drain();
  endtask

  task automatic test_bist_fault();
    logic [2:0] expect_fail;
    expect_fail = 3'b000;
    if ($test$plusargs("sram_fault_ref")) begin
      expect_fail[0] = 1'b1;
    end
    if ($test$plusargs("sram_fault_bank")) begin
      expect_fail[2:1] = 2'b11;
    end
    if (expect_fail == 3'b000) begin
      fail("bist_fault needs +sram_fault_ref or +sram_fault_bank");
    end
    run_bist(expect_fail);
    apply_reset(RESET_CYCLES);
    if (mbist_done !== 1'b0 || mbist_fail !== 3'b000) begin
      fail("BIST results not cleared by rst_n");
    end
  endtask

  // Resets in mid-traffic and mid-readout, BIST in mid-frame
  task automatic test_resets();
    int junk_end;
    int partial_end;

    // Reach a random state with stray frames, delays and drops
    junk_end = run_sof(0) - HOLDBACK;
    idle_percent = 10;
    ready_percent = 60;
    ready_random = 1'b1;
    while (v < junk_end) begin
      if ($urandom_range(99) < 2) begin
        extra_sof_v = v;
      end
      if ($urandom_range(999) == 0) begin
        cfg_delay = 10'($urandom_range(DELAY_MAX));
      end
      if ($urandom_range(999) == 0) begin
        pulse_drop(1'b0);
      end
      drive_sample();
    end
    extra_sof_v = -1;

    // Reset in mid-traffic with a stray frame open
    $display("reset in mid-traffic at sample %0d", v);
    apply_reset(RESET_CYCLES);
    ready_random = 1'b0;
    cfg_delay = 10'(run_delay(0));
    settle_v = v;
    drive_until(run_sof(0) + FRAME_SAMPLES);

    // Reset in mid-readout
    wait_beats(FRAME_CELLS / 2);
    $display("reset in mid-readout after %0d beats", beat_index);
    apply_reset(RESET_CYCLES);
    drive_until(run_sof(1) + FRAME_SAMPLES);
    drain();

    // Open a stray frame and enter BIST in its middle
    partial_end = run_sof(2) - HOLDBACK;
    extra_sof_v = v;
    drive_until(partial_end);
    extra_sof_v = -1;
    $display("BIST in mid-frame at sample %0d", v);
    run_bist(3'b000);
    set_delay(run_delay(2));
    drive_until(run_sof(2) + FRAME_SAMPLES);
    drain();
  endtask

  // Main sequence
  initial begin
    int frames_planned;
    errors = 0;
    cycle = 0;
    judging = 1'b0;
    quiet_window = 1'b0;
    pass_check = 1'b0;
    strict_rate = 1'b0;
    bubble_check = 1'b1;
    ready_random = 1'b0;
    ready_level = 1'b1;
    ready_percent = 100;
    stall_after_beats = 0;
    drop_pops = 1'b0;
    bist_cleared = 1'b0;
    quiet_after_drop = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_beat = '0;
    previous_drop = 1'b0;
    reset_history = 3'b111;
    beat_index = 0;
    beats_total = 0;
    frames_checked = 0;
    frames_cut = 0;
    pass_latency_min = 1 << 30;
    pass_latency_max = 0;
    pass_samples = 0;
    idle_percent = 0;
    extra_sof_v = -1;
    frame_end_v = 0;
    coherent_entry = -1;
    sof_count = 0;

    // Quiet inputs, reset asserted
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    cfg_delay = 10'd0;
    mbist_en = 1'b0;
    smp_in_valid = 1'b0;
    smp_in_sof = 1'b0;
    smp_in_rx_i = 8'd0;
    smp_in_rx_q = 8'd0;
    smp_in_tx_i = 4'd0;
    smp_in_tx_q = 4'd0;
    res_ready = 1'b1;
    res_drop = 1'b0;

    // Read the cases and check they match the package
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh("tests/cases/slice_stream.hex", stream_mem);
    $readmemh("tests/cases/slice_plan.hex", plan_mem);
    $readmemh("tests/cases/slice_cells.hex", cell_mem);
    $readmemh("tests/cases/slice_phasor.hex", phasor_mem);
    frames_planned = int'(plan_mem[0][11:0]);
    if (plan_mem[0][67:64] !== 4'hf || int'(plan_mem[0][63:56]) != LANES || int'(plan_mem[0][55:44]) != DELAY_MAX
        || int'(plan_mem[0][43:28]) != HOLDBACK || int'(plan_mem[0][27:12]) != PERIOD || frames_planned >= PLAN_MAX) begin
      fail("case files do not match nrc_pkg, rerun model/gen_slice_cases.py");
      finish_run();
    end
    $display("test=%s, period %0.3f ns, %0d lanes, delay limit %0d, hold-back %0d", test_name, period_ns, LANES,
             DELAY_MAX, HOLDBACK);

    // Reset from power-up
    repeat (2) begin
      @(negedge clk);
    end
    apply_reset(8);

    case (test_name)
      "workload": begin
        select_run(0);
        test_back_to_back();
      end
      "two_frames": begin
        select_run(1);
        test_back_to_back();
      end
      "fullscale": begin
        select_run(2);
        test_back_to_back();
      end
      "delays": begin
        select_run(3);
        test_delays();
      end
      "backpressure": begin
        select_run(4);
        test_backpressure();
      end
      "drop": begin
        select_run(5);
        test_drop();
      end
      "bist": begin
        select_run(6);
        test_bist();
      end
      "bist_fault": begin
        test_bist_fault();
      end
      "resets": begin
        select_run(7);
        test_resets();
      end
      "delay_step": begin
        select_run(8);
        test_delay_step();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // Summarise the run
    if (test_name != "bist_fault") begin
      report_latency(test_name == "workload");
      if (frames_checked == 0) begin
        fail("no frame was checked");
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE readout_cycles %0d", readout_cycles);
    end
    $display("%0d frames read out whole, %0d dropped, %0d beats, %0d cycles", frames_checked, frames_cut,
             beats_total, cycle);
    finish_run();
  end

endmodule
