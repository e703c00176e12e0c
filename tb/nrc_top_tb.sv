// Correlator top testbench

`timescale 1ns / 1ps

module nrc_top_tb;

  import nrc_pkg::*;

  // Size the case data
  localparam int STREAM_SAMPLES = 3 * HOLDBACK + 3 * FRAME_SAMPLES;
  localparam int ONE_FRAME = HOLDBACK + FRAME_SAMPLES;
  localparam int EXPECT_WORDS = 4096;
  localparam int SETTING_WORDS = 2 + SLICES;
  localparam int CONFIG_HEADER = 3;
  localparam int CONFIG_WORDS = CONFIG_HEADER + 3 * SETTING_WORDS;
  localparam logic [63:0] SEGMENT_MARK = 64'hc000_0000_0000_0000;
  localparam logic [63:0] END_MARK = 64'hffff_ffff_ffff_ffff;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CFAR_SCALE = 12'h008;
  localparam logic [11:0] REG_MIN_LEVEL = 12'h00c;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_FRAMES = 12'h014;
  localparam logic [11:0] REG_OVERRUNS = 12'h018;
  localparam logic [11:0] REG_MBIST_DONE = 12'h01c;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h020;
  localparam logic [11:0] REG_READOUT_CYCLES = 12'h024;
  localparam logic [11:0] REG_READOUT_CELLS = 12'h028;
  localparam logic [11:0] REG_DELAY = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4e52_4301;

  // Wait well beyond the mirror latency bound of 40 clk plus 12 hclk cycles
  localparam real SETTLE_NS = 1000.0;

  // BIST re-entry: samples that refill every delay line, then the idle time before each entry
  localparam int REFILL_SAMPLES = 1200;
  localparam int BIST_IDLE_CYCLES = 1500;
  localparam int BIST_ENTRIES = 4;

  // Clocks, resets and test pins
  real period_ns;
  real hclk_period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

  // Sample bus
  logic smp_valid;
  logic [7:0] smp_rx_i;
  logic [7:0] smp_rx_q;
  logic [3:0] smp_tx_i;
  logic [3:0] smp_tx_q;

  // Output link
  logic out_valid;
  logic [63:0] out_data;
  logic out_ready;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  nrc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .smp_valid(smp_valid),
    .smp_rx_i(smp_rx_i),
    .smp_rx_q(smp_rx_q),
    .smp_tx_i(smp_tx_i),
    .smp_tx_q(smp_tx_q),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // Bench state
  string test_name;
  int errors;
  longint cycle;
  logic judging;
  logic quiet_check;
  int ready_mode;
  logic stream_stop;
  int stream_position;
  int stream_end;
  logic access_done;
  real watchdog_ns;

  // Case data
  logic [23:0] stream [STREAM_SAMPLES];
  logic [31:0] settings [CONFIG_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];

  // Output checker state
  int expect_index;
  int frame_run_words;
  int frames_done;
  int overruns_seen;
  int words_seen;
  int alternate_index;
  logic alternate_taken;
  longint trailer_cycle [8];
  logic held_valid;
  logic [63:0] held_data;
  int hold_exempt;

  // AHB transfer list
  logic [11:0] xfer_addr [16];
  logic xfer_write [16];
  logic [2:0] xfer_size [16];
  logic [31:0] xfer_wdata [16];
  logic [31:0] xfer_rdata [16];
  logic xfer_error [16];
  logic [7:0] xfer_wait_resp [16];
  int xfer_waits [16];

  // Clock generators
  // Split the clk period into whole picoseconds, so that an odd period such as 0.941 ns
  // is kept exactly instead of rounding both halves up.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Run hclk at 4.0 ns unless +hclk_ns asks for another ratio to clk
  initial begin
    if (!$value$plusargs("hclk_ns=%f", hclk_period_ns)) begin
      hclk_period_ns = 4.0;
    end
    hclk = 1'b0;
    #0.37;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // Report a failure
  task automatic fail(input string message);
    errors = errors + 1;
    $display("[%0t] FAIL %s: %s", $time, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  // Count core cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive out_ready by ready_mode (0 high, 1 low, 2 random)
  always @(negedge clk) begin
    if (ready_mode == 1) begin
      out_ready <= 1'b0;
    end else if (ready_mode == 2) begin
      out_ready <= ($urandom_range(3) != 0);
    end else begin
      out_ready <= 1'b1;
    end
  end

  // Build the overrun trailer from the full one
  function automatic logic [63:0] overrun_trailer(input logic [63:0] full, input int kept);
    logic [63:0] word;
    word = full;
    word[57] = 1'b1;
    word[47:32] = kept[15:0];
    return word;
  endfunction

  // Check one output word against the expected list
  task automatic check_word(input logic [63:0] word);
    logic [63:0] expected;
    int trailer_index;
    expected = expect_words[expect_index];
    words_seen = words_seen + 1;

    // Follow the alternative list while it matches, and switch to it when only it does
    if (alternate_index >= 0) begin
      if ((word[63:62] == 2'b01 || word[63:62] == 2'b10) && word === expect_words[alternate_index]) begin
        if (word !== expected) begin
          expect_index = alternate_index;
          expected = expect_words[expect_index];
          alternate_taken = 1'b1;
          $display("[%0t] output follows the alternative list", $time);
          alternate_index = -1;
        end else begin
          alternate_index = alternate_index + 1;
        end
      end else begin
        alternate_index = -1;
      end
    end

    // Take a matching word
    if ((expected[63:62] == 2'b01 || expected[63:62] == 2'b10) && word === expected) begin
      expect_index = expect_index + 1;
      if (expected[63:62] == 2'b10) begin
        if (frames_done < 8) begin
          trailer_cycle[frames_done] = cycle;
        end
        frames_done = frames_done + 1;
        $display("[%0t] frame F=%0d whole, %0d run words", $time, word[15:0], frame_run_words);
        frame_run_words = 0;
      end else begin
        frame_run_words = frame_run_words + 1;
      end
      return;
    end

    // Accept an overrun trailer after a prefix of the frame
    if (word[63:62] == 2'b10 && word[57] === 1'b1) begin
      trailer_index = expect_index;
      while (trailer_index < EXPECT_WORDS - 1 && expect_words[trailer_index][63:62] == 2'b01) begin
        trailer_index = trailer_index + 1;
      end
      if (expect_words[trailer_index][63:62] == 2'b10
          && word === overrun_trailer(expect_words[trailer_index], frame_run_words)) begin
        if (frames_done < 8) begin
          trailer_cycle[frames_done] = cycle;
        end
        frames_done = frames_done + 1;
        overruns_seen = overruns_seen + 1;
        $display("[%0t] frame F=%0d dropped after %0d run words", $time, word[15:0], frame_run_words);
        expect_index = trailer_index + 1;
        frame_run_words = 0;
        return;
      end
    end

    if (expected[63:62] == 2'b01 || expected[63:62] == 2'b10) begin
      fail($sformatf("output word %0d is %016x, expected %016x", words_seen, word, expected));
    end else begin
      fail($sformatf("output word %0d is %016x, after the last expected word", words_seen, word));
    end
  endtask

  // Watch the output link
  always @(posedge clk) begin
    if (judging) begin
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        check_word(out_data);
      end else if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid is unknown");
      end
      if (quiet_check && out_valid !== 1'b0) begin
        fail("out_valid is not 0 in reset");
      end
    end
  end

  // Hold a word on offer until it transfers, except around a reset or BIST start
  always @(posedge clk) begin
    if (rst_n !== 1'b1 || mbist_en !== 1'b0) begin
      hold_exempt <= 24;
    end else if (hold_exempt > 0) begin
      hold_exempt <= hold_exempt - 1;
    end
    if (judging && hold_exempt == 0 && held_valid && (out_valid !== 1'b1 || out_data !== held_data)) begin
      fail($sformatf("word %016x withdrawn or changed without a transfer", held_data));
    end
    held_valid <= (out_valid === 1'b1 && out_ready !== 1'b1);
    held_data <= out_data;
  end

  // Find the first word of segment number in the expected list
  function automatic int segment_start(input int number);
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      if (expect_words[index] === (SEGMENT_MARK | 64'(number))) begin
        return index + 1;
      end
    end
    return -1;
  endfunction

  // Open segment number of the expected list
  task automatic open_segment(input int number);
    expect_index = segment_start(number);
    alternate_index = -1;
    if (expect_index < 0) begin
      fail($sformatf("no segment %0d in the expected list", number));
      expect_index = EXPECT_WORDS - 1;
    end
    frame_run_words = 0;
  endtask

  // Open two segments, of which the output must follow one
  task automatic open_alternatives(input int number, input int other);
    open_segment(number);
    alternate_index = segment_start(other);
    alternate_taken = 1'b0;
    if (alternate_index < 0) begin
      fail($sformatf("no segment %0d in the expected list", other));
    end
  endtask

  // Check that the open segment has been received in full
  task automatic close_segment();
    logic [63:0] next;
    next = expect_words[expect_index];
    if (next[63:62] != 2'b11) begin
      fail($sformatf("output stopped at expected word %0d (%016x)", expect_index, next));
    end
  endtask

  // Wait until frames_done reaches a count
  task automatic wait_frames(input int count, input int limit);
    int waited;
    waited = 0;
    while (frames_done < count && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (frames_done < count) begin
      fail($sformatf("only %0d of %0d frames came out", frames_done, count));
    end
  endtask

  // Wait for some nanoseconds of settling
  task automatic settle(input real time_ns);
    #(time_ns);
    @(negedge clk);
  endtask

  // Send samples of the stream from first, count of them
  task automatic send_samples(input int first, input int count, input logic gaps);
    stream_position = first;
    stream_end = first + count;
    stream_stop = 1'b0;
    while (stream_position < stream_end && !stream_stop) begin
      @(negedge clk);
      if (stream_stop) begin
        smp_valid = 1'b0;
      end else if (gaps && $urandom_range(7) == 0) begin
        smp_valid = 1'b0;
      end else begin
        smp_valid = 1'b1;
        {smp_rx_i, smp_rx_q, smp_tx_i, smp_tx_q} = stream[stream_position];
        stream_position = stream_position + 1;
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // Start the stream in the background
  task automatic start_stream(input int count, input logic gaps);
    stream_position = 0;
    stream_end = count;
    fork
      send_samples(0, count, gaps);
    join_none
    #0;
  endtask

  // Stop the stream at once
  task automatic stop_stream();
    stream_stop = 1'b1;
    @(negedge clk);
    @(negedge clk);
  endtask

  // Wait until the stream reaches a sample index
  task automatic wait_samples(input int index);
    while (stream_position < index && !stream_stop) begin
      @(negedge clk);
    end
  endtask

  // Wait until the stream has ended
  task automatic wait_stream_end();
    while (stream_position < stream_end && !stream_stop) begin
      @(negedge clk);
    end
    @(negedge clk);
    @(negedge clk);
  endtask

  // Run the transfer list back to back, from an address phase already driven if predriven is set
  task automatic ahb_sequence(input int count, input logic predriven);
    int address_phase;
    int data_phase;
    int waits;
    logic address_valid;
    address_phase = 0;
    data_phase = -1;
    waits = 0;
    while (address_phase < count || data_phase >= 0) begin

      // Drive the address and data phases
      if (!(predriven && address_phase == 0 && data_phase < 0)) begin
        @(negedge hclk);
        if (address_phase < count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = xfer_addr[address_phase];
          ahb_hwrite = xfer_write[address_phase];
          ahb_hsize = xfer_size[address_phase];
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
        if (data_phase >= 0) begin
          ahb_hwdata = xfer_write[data_phase] ? xfer_wdata[data_phase] : 32'h0;
        end
      end

      // Take the edge
      address_valid = ahb_hsel && ahb_htrans[1];
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        if (data_phase >= 0) begin
          xfer_rdata[data_phase] = ahb_hrdata;
          xfer_error[data_phase] = ahb_hresp;
          xfer_waits[data_phase] = waits;
        end
        waits = 0;
        if (address_valid && address_phase < count) begin
          data_phase = address_phase;
          xfer_wait_resp[data_phase] = 8'h0;
          address_phase = address_phase + 1;
        end else begin
          data_phase = -1;
        end
      end else begin
        if (data_phase >= 0) begin
          xfer_wait_resp[data_phase] = {xfer_wait_resp[data_phase][6:0], ahb_hresp === 1'b1};
        end
        waits = waits + 1;
        if (waits > 16) begin
          fail("hreadyout stays low");
          data_phase = -1;
          address_phase = count;
        end
      end
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Put one transfer on the list
  task automatic ahb_put(input int index, input logic [11:0] addr, input logic write,
                         input logic [31:0] data, input logic [2:0] size);
    xfer_addr[index] = addr;
    xfer_write[index] = write;
    xfer_wdata[index] = data;
    xfer_size[index] = size;
  endtask

  // Check the response of a transfer, allowing for the wait state of a DELAY write
  task automatic ahb_check_response(input int index, input logic error, input logic in_reset);
    int base;
    logic delay_write;
    delay_write = xfer_write[index] && xfer_size[index] == 3'b010 && xfer_addr[index][1:0] == 2'b00
                  && xfer_addr[index] >= REG_DELAY && xfer_addr[index] < REG_DELAY + 12'(4 * SLICES);
    base = (delay_write && !in_reset) ? 1 : 0;
    if (error) begin
      if (xfer_error[index] !== 1'b1 || xfer_waits[index] != base + 1 || xfer_wait_resp[index] != 1) begin
        fail($sformatf("transfer at %03x: expected ERROR after %0d waits, got hresp %b after %0d waits (%b)",
                       xfer_addr[index], base, xfer_error[index], xfer_waits[index], xfer_wait_resp[index]));
      end
    end else if (xfer_error[index] !== 1'b0 || xfer_waits[index] != base || xfer_wait_resp[index] != 0) begin
      fail($sformatf("transfer at %03x: expected OKAY after %0d waits, got hresp %b after %0d waits",
                     xfer_addr[index], base, xfer_error[index], xfer_waits[index]));
    end
  endtask

  // Write one register
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic error);
    ahb_put(0, addr, 1'b1, data, 3'b010);
    ahb_sequence(1, 1'b0);
    ahb_check_response(0, error, 1'b0);
  endtask

  // Read one register and compare
  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] value);
    ahb_put(0, addr, 1'b0, 32'h0, 3'b010);
    ahb_sequence(1, 1'b0);
    ahb_check_response(0, 1'b0, 1'b0);
    if (xfer_rdata[0] !== value) begin
      fail($sformatf("register %03x reads %08x, expected %08x", addr, xfer_rdata[0], value));
    end
  endtask

  // Read one register
  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    ahb_put(0, addr, 1'b0, 32'h0, 3'b010);
    ahb_sequence(1, 1'b0);
    ahb_check_response(0, 1'b0, 1'b0);
    value = xfer_rdata[0];
  endtask

  // Drive the first address phase at once, for an access in the first cycle after a reset
  task automatic ahb_predrive(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = xfer_addr[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
  endtask

  // Find setting number in the configuration file
  function automatic int setting_base(input int number);
    return CONFIG_HEADER + number * SETTING_WORDS;
  endfunction

  // Write setting number of the run's configuration file, back to back
  task automatic configure(input int number, input logic enable);
    int base;
    base = setting_base(number);
    ahb_put(0, REG_CFAR_SCALE, 1'b1, settings[base], 3'b010);
    ahb_put(1, REG_MIN_LEVEL, 1'b1, settings[base + 1], 3'b010);
    for (int s = 0; s < SLICES; s++) begin
      ahb_put(2 + s, REG_DELAY + 12'(4 * s), 1'b1, settings[base + 2 + s], 3'b010);
    end
    ahb_put(2 + SLICES, REG_CTRL, 1'b1, {31'h0, enable}, 3'b010);
    ahb_sequence(3 + SLICES, 1'b0);
    for (int index = 0; index < 3 + SLICES; index++) begin
      ahb_check_response(index, 1'b0, 1'b0);
    end
  endtask

  // Pulse rst_n for cycles clk cycles and check that the output is quiet meanwhile
  // With end_traffic the sample stream ends in the reset, one cycle before rst_n rises. The
  // ingress counts its hold-back from the first valid sample after the register image arrives,
  // so samples sent after the reset would move the next frame by a number of samples that
  // depends on the phase of hclk to clk.
  task automatic pulse_core_reset(input int cycles, input logic first_access, input logic [31:0] ctrl_value,
                                  input logic end_traffic);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (7) @(negedge clk);
    quiet_check = judging;
    if (end_traffic) begin
      stream_stop = 1'b1;
    end
    repeat (cycles - 7) @(negedge clk);
    if (first_access) begin
      ahb_put(0, REG_CTRL, 1'b0, 32'h0, 3'b010);
    end
    rst_n = 1'b1;
    access_done = 1'b0;
    if (first_access) begin
      ahb_predrive(0);
      fork
        begin
          ahb_sequence(1, 1'b1);
          access_done = 1'b1;
        end
      join_none
    end
    repeat (3) @(negedge clk);
    quiet_check = 1'b0;
    if (first_access) begin
      wait (access_done);
      ahb_check_response(0, 1'b0, 1'b0);
      if (xfer_rdata[0] !== ctrl_value) begin
        fail($sformatf("CTRL read in the first cycle after rst_n is %08x, expected %08x",
                       xfer_rdata[0], ctrl_value));
      end
    end
  endtask

  // Run transfers on the first four hclk edges after hresetn rises, of which three are ignored
  task automatic first_fabric_accesses();
    ahb_put(0, REG_CTRL, 1'b1, 32'h1, 3'b010);
    ahb_put(1, REG_ID, 1'b0, 32'h0, 3'b010);
    ahb_put(2, REG_MIN_LEVEL, 1'b1, 32'h5, 3'b010);
    ahb_put(3, REG_ID, 1'b0, 32'h0, 3'b010);
    hresetn = 1'b1;
    ahb_predrive(0);
    ahb_sequence(4, 1'b1);
  endtask

  // Check the transfers of first_fabric_accesses
  task automatic check_fabric_accesses();
    for (int index = 0; index < 4; index++) begin
      ahb_check_response(index, 1'b0, 1'b1);
    end
    if (xfer_rdata[1] !== 32'h0) begin
      fail($sformatf("ID read on the second edge after hresetn is %08x, expected 0", xfer_rdata[1]));
    end
    if (xfer_rdata[3] !== ID_VALUE) begin
      fail($sformatf("ID read on the fourth edge after hresetn is %08x", xfer_rdata[3]));
    end
    ahb_expect(REG_CTRL, 32'h0);
    ahb_expect(REG_MIN_LEVEL, 32'h0);
  endtask

  // Pulse hresetn for four hclk cycles
  task automatic pulse_fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    first_fabric_accesses();
    check_fabric_accesses();
  endtask

  // Pulse both resets from the same instant at their minimum lengths
  task automatic pulse_both_resets();
    @(negedge clk);
    hresetn = 1'b0;
    rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        first_fabric_accesses();
      end
      begin
        repeat (7) @(negedge clk);
        quiet_check = judging;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        quiet_check = 1'b0;
      end
    join
    check_fabric_accesses();
  endtask

  // Apply the power-up reset, at the minimum lengths in the resets run
  task automatic power_up(input logic minimum, input logic hold_core);
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (hold_core) begin
      repeat (6) @(negedge hclk);
      hresetn = 1'b1;
    end else if (minimum) begin
      fork
        begin
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (4) @(negedge hclk);
          hresetn = 1'b1;
        end
      join
    end else begin
      repeat (6) @(negedge hclk);
      @(negedge clk);
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
    repeat (8) @(negedge hclk);
    judging = 1'b1;
    $display("[%0t] reset released", $time);
  endtask

  // Read the case files of the run
  task automatic load_cases(input logic with_expect);
    $readmemh("tests/cases/top_stream.hex", stream);
    $readmemh({"tests/cases/top_", test_name, "_cfg.hex"}, settings);
    if (settings[0] != 32'(LANES) || settings[1] != 32'(HOLDBACK) || settings[2] != 32'(DELAY_MAX)) begin
      fail($sformatf("cases were made for LANES %0d, HOLDBACK %0d, DELAY_MAX %0d; run model/gen_top_cases.py",
                     settings[0], settings[1], settings[2]));
    end
    if (with_expect) begin
      $readmemh({"tests/cases/top_", test_name, "_exp.hex"}, expect_words);
    end
  endtask

  // Check status counters over AHB
  task automatic expect_counters(input int frames, input int overruns);
    ahb_expect(REG_FRAMES, 32'(frames));
    ahb_expect(REG_OVERRUNS, 32'(overruns));
  endtask

  // Run the sustained workload of three frames back to back
  task automatic run_workload();
    logic [31:0] readout_cycles;
    logic [31:0] readout_cells;
    longint frame_cycles;
    realtime overlap_from;
    realtime overlap_to;
    load_cases(1'b1);
    configure(0, 1'b1);
    settle(SETTLE_NS);
    open_segment(0);
    start_stream(HOLDBACK + 3 * FRAME_SAMPLES, 1'b0);

    // Mark the start of readout overlapping correlation, at the end of frame 0
    wait_samples(ONE_FRAME);
    overlap_from = $realtime;

    // Change scale and minimum level in frame 1, for frame 2
    wait_samples(HOLDBACK + FRAME_SAMPLES + FRAME_SAMPLES / 2);
    ahb_write(REG_CFAR_SCALE, settings[setting_base(1)], 1'b0);
    ahb_write(REG_MIN_LEVEL, settings[setting_base(1) + 1], 1'b0);
    wait_stream_end();
    overlap_to = $realtime;
    $display("FIGURE overlap_from_ns %0d", longint'(overlap_from));
    $display("FIGURE overlap_to_ns %0d", longint'(overlap_to));
    wait_frames(3, 4000);
    close_segment();

    // Report the figures
    settle(SETTLE_NS);
    expect_counters(3, 0);
    ahb_read(REG_READOUT_CYCLES, readout_cycles);
    ahb_read(REG_READOUT_CELLS, readout_cells);
    frame_cycles = trailer_cycle[2] - trailer_cycle[1];
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE readout_cycles %0d", readout_cycles);
    $display("FIGURE frame_cells %0d", readout_cells);
    if (frame_cycles > longint'(FRAME_SAMPLES)) begin
      fail($sformatf("frames come out every %0d cycles", frame_cycles));
    end
    if (readout_cells != 32'(FILTERS * SLICES * LANES)) begin
      fail($sformatf("READOUT_CELLS is %0d", readout_cells));
    end
    if (readout_cycles * 100 > readout_cells * 105 || readout_cycles < readout_cells) begin
      fail($sformatf("READOUT_CYCLES is %0d for %0d cells", readout_cycles, readout_cells));
    end
  endtask

  // Run gates adjacent, out of order and overlapping, with sample gaps and backpressure
  task automatic run_gates();
    load_cases(1'b1);
    configure(0, 1'b1);
    settle(SETTLE_NS);
    open_segment(0);
    ready_mode = 2;
    start_stream(ONE_FRAME, 1'b1);
    wait_stream_end();
    wait_frames(1, 8000);
    ready_mode = 0;
    close_segment();
  endtask

  // Stall the output across a whole frame, so that frame 0 is dropped
  task automatic run_overrun();
    load_cases(1'b1);
    configure(0, 1'b1);
    settle(SETTLE_NS);
    open_segment(0);
    start_stream(HOLDBACK + 2 * FRAME_SAMPLES, 1'b0);

    // Stall the link early in frame 0's output until frame 1 has ended
    while (words_seen < 5 && stream_position < stream_end) begin
      @(negedge clk);
    end
    ready_mode = 1;
    $display("[%0t] out_ready low after %0d words", $time, words_seen);
    wait_stream_end();
    repeat (1000) @(negedge clk);
    ready_mode = 0;
    $display("[%0t] out_ready high", $time);
    wait_frames(2, 8000);
    close_segment();
    if (overruns_seen != 1) begin
      fail($sformatf("%0d frames dropped, expected 1", overruns_seen));
    end
    settle(SETTLE_NS);
    expect_counters(2, 1);
  endtask

  // Apply each reset alone and both together in mid-traffic, then sweep rst_n across a mirror transfer
  task automatic run_resets();
    int reset_at;
    int offset;
    logic [31:0] value;
    load_cases(1'b1);

    // Check the frame after power-up, then pulse rst_n alone early in frame 1
    configure(0, 1'b1);
    settle(SETTLE_NS);
    open_segment(0);
    start_stream(STREAM_SAMPLES, 1'b0);
    reset_at = ONE_FRAME + $urandom_range(4000);
    wait_samples(reset_at);
    $display("[%0t] rst_n alone at sample %0d", $time, reset_at);
    pulse_core_reset(8, 1'b1, 32'h1, 1'b1);
    stop_stream();
    open_segment(1);

    // Check the frame after rst_n, with hresetn alone inside it, so that the ingress stops after it
    settle(SETTLE_NS);
    expect_counters(0, 0);
    start_stream(ONE_FRAME, 1'b0);
    reset_at = HOLDBACK + 2000 + $urandom_range(10000);
    wait_samples(reset_at);
    $display("[%0t] hresetn alone at sample %0d", $time, reset_at);
    pulse_fabric_reset();
    ahb_expect(REG_DELAY + 12'h4, 32'(LANES));
    wait_stream_end();
    wait_frames(frames_done + 1, 4000);
    close_segment();
    settle(SETTLE_NS);
    expect_counters(1, 0);
    ahb_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[3] !== 1'b1) begin
      fail($sformatf("STATUS is %08x after the last frame with enable 0", value));
    end

    // Pulse both resets in mid-traffic
    configure(0, 1'b1);
    settle(SETTLE_NS);
    open_segment(2);
    start_stream(ONE_FRAME, 1'b0);
    reset_at = 2000 + $urandom_range(10000);
    wait_samples(reset_at);
    $display("[%0t] rst_n and hresetn at sample %0d", $time, reset_at);
    pulse_both_resets();
    stop_stream();
    close_segment();
    open_segment(3);

    // Sweep rst_n across the cycles of a mirror transfer
    configure(0, 1'b1);
    for (int attempt = 0; attempt < 40; attempt++) begin
      offset = 200 + attempt;
      repeat (offset) @(negedge clk);
      pulse_core_reset(8, 1'b1, 32'h1, 1'b0);
    end
    $display("[%0t] rst_n swept over 40 phases", $time);

    // Check the frame after the sweep
    settle(SETTLE_NS);
    ahb_read(REG_STATUS, value);
    if (value[3] !== 1'b1) begin
      fail($sformatf("STATUS is %08x after the sweep", value));
    end
    start_stream(ONE_FRAME, 1'b0);
    wait_stream_end();
    wait_frames(frames_done + 1, 4000);
    close_segment();
  endtask

  // Check registers, reset values, illegal accesses and back-to-back transfers
  task automatic run_ahb();
    logic [31:0] value;

    // Read reset values while the core is still held in reset
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_expect(REG_CFAR_SCALE, 32'd64);
    ahb_expect(REG_MIN_LEVEL, 32'h0);
    ahb_expect(REG_STATUS, 32'h0);
    ahb_expect(REG_FRAMES, 32'h0);
    ahb_expect(REG_OVERRUNS, 32'h0);
    ahb_expect(REG_MBIST_DONE, 32'h0);
    ahb_expect(REG_MBIST_FAIL, 32'h0);
    ahb_expect(REG_READOUT_CYCLES, 32'h0);
    ahb_expect(REG_READOUT_CELLS, 32'h0);
    for (int s = 0; s < SLICES; s++) begin
      ahb_expect(REG_DELAY + 12'(4 * s), 32'(s * LANES));
    end
    rst_n = 1'b1;
    settle(SETTLE_NS);
    ahb_read(REG_STATUS, value);
    if (value !== 32'h8) begin
      fail($sformatf("STATUS is %08x with the core idle", value));
    end

    // Read and write every writable register
    ahb_write(REG_CTRL, 32'hffff_fffe, 1'b0);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_write(REG_CFAR_SCALE, 32'hffff_ff5a, 1'b0);
    ahb_expect(REG_CFAR_SCALE, 32'h5a);
    ahb_write(REG_MIN_LEVEL, 32'hdead_beef, 1'b0);
    ahb_expect(REG_MIN_LEVEL, 32'hdead_beef);
    for (int s = 0; s < SLICES; s++) begin
      ahb_write(REG_DELAY + 12'(4 * s), 32'(DELAY_MAX - 3 * s), 1'b0);
    end
    for (int s = 0; s < SLICES; s++) begin
      ahb_expect(REG_DELAY + 12'(4 * s), 32'(DELAY_MAX - 3 * s));
    end

    // Ignore writes to read-only registers
    ahb_write(REG_ID, 32'h1234_5678, 1'b0);
    ahb_write(REG_FRAMES, 32'h0000_ffff, 1'b0);
    ahb_write(REG_MBIST_FAIL, 32'h00ff_ffff, 1'b0);
    ahb_write(REG_READOUT_CELLS, 32'h0000_ffff, 1'b0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_FRAMES, 32'h0);
    ahb_expect(REG_MBIST_FAIL, 32'h0);
    ahb_expect(REG_READOUT_CELLS, 32'h0);

    // Refuse delays above the limit and keep the old value
    ahb_write(REG_DELAY + 12'h8, 32'(DELAY_MAX + 1), 1'b1);
    ahb_expect(REG_DELAY + 12'h8, 32'(DELAY_MAX - 6));
    ahb_write(REG_DELAY + 12'h8, 32'hffff_ffff, 1'b1);
    ahb_expect(REG_DELAY + 12'h8, 32'(DELAY_MAX - 6));
    ahb_write(REG_DELAY + 12'h8, 32'h8000_0005, 1'b1);
    ahb_expect(REG_DELAY + 12'h8, 32'(DELAY_MAX - 6));
    ahb_write(REG_DELAY + 12'h8, 32'h0, 1'b0);
    ahb_expect(REG_DELAY + 12'h8, 32'h0);

    // Refuse unmapped offsets, reads and writes
    ahb_write(12'h02c, 32'h1, 1'b1);
    ahb_write(12'h03c, 32'h1, 1'b1);
    ahb_write(REG_DELAY + 12'(4 * SLICES), 32'h1, 1'b1);
    ahb_write(12'hffc, 32'h1, 1'b1);
    ahb_write(12'h006, 32'h1, 1'b1);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_put(0, 12'h030, 1'b0, 32'h0, 3'b010);
    ahb_put(1, 12'h005, 1'b0, 32'h0, 3'b010);
    ahb_sequence(2, 1'b0);
    ahb_check_response(0, 1'b1, 1'b0);
    ahb_check_response(1, 1'b1, 1'b0);

    // Refuse byte, halfword and doubleword sizes
    ahb_put(0, REG_MIN_LEVEL, 1'b1, 32'h1111_1111, 3'b000);
    ahb_sequence(1, 1'b0);
    ahb_check_response(0, 1'b1, 1'b0);
    ahb_put(0, REG_MIN_LEVEL, 1'b1, 32'h2222_2222, 3'b001);
    ahb_sequence(1, 1'b0);
    ahb_check_response(0, 1'b1, 1'b0);
    ahb_put(0, REG_MIN_LEVEL, 1'b1, 32'h3333_3333, 3'b011);
    ahb_sequence(1, 1'b0);
    ahb_check_response(0, 1'b1, 1'b0);
    ahb_put(0, REG_ID, 1'b0, 32'h0, 3'b000);
    ahb_sequence(1, 1'b0);
    ahb_check_response(0, 1'b1, 1'b0);
    ahb_expect(REG_MIN_LEVEL, 32'hdead_beef);

    // Run back-to-back transfers, with a read right after a write to the same register
    ahb_put(0, REG_MIN_LEVEL, 1'b1, 32'h0102_0304, 3'b010);
    ahb_put(1, REG_MIN_LEVEL, 1'b0, 32'h0, 3'b010);
    ahb_put(2, REG_CFAR_SCALE, 1'b1, 32'h0000_0033, 3'b010);
    ahb_put(3, REG_DELAY, 1'b1, 32'(DELAY_MAX + 5), 3'b010);
    ahb_put(4, REG_DELAY, 1'b0, 32'h0, 3'b010);
    ahb_put(5, REG_CFAR_SCALE, 1'b0, 32'h0, 3'b010);
    ahb_put(6, REG_ID, 1'b0, 32'h0, 3'b010);
    ahb_put(7, REG_DELAY + 12'h4, 1'b1, 32'h0000_0155, 3'b010);
    ahb_put(8, REG_DELAY + 12'h4, 1'b0, 32'h0, 3'b010);
    ahb_sequence(9, 1'b0);
    for (int index = 0; index < 9; index++) begin
      ahb_check_response(index, index == 3, 1'b0);
    end
    if (xfer_rdata[1] !== 32'h0102_0304) begin
      fail($sformatf("MIN_LEVEL read back to back is %08x", xfer_rdata[1]));
    end
    if (xfer_rdata[4] !== 32'(DELAY_MAX)) begin
      fail($sformatf("DELAY0 after a refused write is %08x", xfer_rdata[4]));
    end
    if (xfer_rdata[5] !== 32'h33) begin
      fail($sformatf("CFAR_SCALE read back to back is %08x", xfer_rdata[5]));
    end
    if (xfer_rdata[6] !== ID_VALUE) begin
      fail($sformatf("ID read back to back is %08x", xfer_rdata[6]));
    end
    if (xfer_rdata[8] !== 32'h155) begin
      fail($sformatf("DELAY1 read back to back is %08x", xfer_rdata[8]));
    end

    // Ignore a transfer without hsel
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_MIN_LEVEL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    ahb_hwdata = 32'h0bad_0bad;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    ahb_expect(REG_MIN_LEVEL, 32'h0102_0304);

    // Ignore a BUSY transfer
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_haddr = REG_CFAR_SCALE;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("BUSY transfer is not answered OKAY");
    end
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0011;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    ahb_expect(REG_CFAR_SCALE, 32'h33);
  endtask

  // Change start delays during a frame and near a frame boundary
  task automatic run_delay_change();
    int base;
    int late_at;
    load_cases(1'b1);
    configure(0, 1'b1);
    settle(SETTLE_NS);
    open_segment(0);
    start_stream(STREAM_SAMPLES, 1'b0);

    // Change two delays in the middle of frame 0
    wait_samples(HOLDBACK + FRAME_SAMPLES / 2);
    configure(1, 1'b1);
    base = setting_base(1);
    for (int s = 0; s < SLICES; s++) begin
      ahb_expect(REG_DELAY + 12'(4 * s), settings[base + 2 + s]);
    end

    // Change slice 5 so close to the end of frame 1 that either boundary may take it
    late_at = 2 * ONE_FRAME - 60 + $urandom_range(90);
    wait_samples(late_at);
    ahb_write(REG_DELAY + 12'(4 * 5), settings[setting_base(2) + 2 + 5], 1'b0);
    $display("[%0t] DELAY5 written at sample %0d, the boundary is at %0d", $time, late_at, 2 * ONE_FRAME);
    wait_frames(2, 4000);
    close_segment();

    // Accept frame 2 with the old delays, or after a hold-back with the new one
    open_alternatives(1, 2);
    wait_stream_end();
    wait_frames(3, 4000);
    close_segment();
    if (alternate_taken) begin
      $display("[%0t] the late delay applied from frame 2, after a hold-back", $time);
    end else begin
      $display("[%0t] the late delay missed the boundary, frame 2 kept the old delays", $time);
    end
  endtask

  // Enter memory BIST in mid-traffic, then check a whole frame
  task automatic run_bist_mid();
    int waited;
    logic [31:0] value;
    load_cases(1'b1);
    configure(0, 1'b1);
    settle(SETTLE_NS);
    open_segment(0);
    start_stream(STREAM_SAMPLES, 1'b0);
    wait_frames(1, ONE_FRAME + 4000);
    wait_samples(ONE_FRAME + 2000);

    // Enter BIST with samples still flowing
    @(negedge clk);
    mbist_en = 1'b1;
    $display("[%0t] mbist_en high at sample %0d", $time, stream_position);
    repeat (12) @(negedge clk);
    quiet_check = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    $display("[%0t] mbist_done after %0d cycles, mbist_fail %b", $time, waited + 12, mbist_fail);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      fail($sformatf("BIST ends with done %b fail %b", mbist_done, mbist_fail));
    end
    stop_stream();
    settle(SETTLE_NS);
    ahb_expect(REG_MBIST_DONE, 32'hff);
    ahb_expect(REG_MBIST_FAIL, 32'h0);
    ahb_read(REG_STATUS, value);
    if (value[2:1] !== 2'b01) begin
      fail($sformatf("STATUS is %08x after BIST", value));
    end
    quiet_check = 1'b0;
    mbist_en = 1'b0;
    open_segment(1);

    // Check a whole frame after BIST
    settle(SETTLE_NS);
    start_stream(ONE_FRAME, 1'b0);
    wait_stream_end();
    wait_frames(frames_done + 1, 4000);
    close_segment();

    // Enter BIST again after each refill, one cycle later each time
    // The refill leaves sample data in every reference word, so an access that does not belong
    // to the March test and reads one fails the run.
    for (int entry = 0; entry < BIST_ENTRIES; entry++) begin
      start_stream(REFILL_SAMPLES, 1'b0);
      repeat (BIST_IDLE_CYCLES + entry) @(negedge clk);
      mbist_en = 1'b1;

      // Wait for the new run to clear the result of the last one
      waited = 0;
      while (mbist_done !== 1'b0 && waited < 50) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (mbist_done !== 1'b0) begin
        fail($sformatf("BIST entry %0d does not clear mbist_done", entry));
      end
      while (mbist_done !== 1'b1 && waited < 20000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      $display("[%0t] BIST entry %0d after %0d idle cycles: done %b fail %b after %0d cycles", $time, entry,
               BIST_IDLE_CYCLES + entry, mbist_done, mbist_fail, waited);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
        fail($sformatf("BIST entry %0d ends with done %b fail %b", entry, mbist_done, mbist_fail));
      end
      mbist_en = 1'b0;
    end
  endtask

  // Run the first frame with hclk at another ratio to clk
  // The core takes the image about three clk cycles after the request rises. With hclk at 1.6 ns
  // that is after the next hclk edge, so the image must stay stable while the request is up.
  task automatic run_crossing();
    logic [31:0] value;
    load_cases(1'b1);
    $display("[%0t] hclk period %0.3f ns, clk period %0.3f ns", $time, hclk_period_ns, period_ns);
    configure(0, 1'b1);
    for (int s = 0; s < SLICES; s++) begin
      ahb_expect(REG_DELAY + 12'(4 * s), settings[setting_base(0) + 2 + s]);
    end
    settle(SETTLE_NS);
    open_segment(0);
    start_stream(ONE_FRAME, 1'b0);
    wait_stream_end();
    wait_frames(1, 4000);
    close_segment();
    settle(SETTLE_NS);
    expect_counters(1, 0);
    ahb_read(REG_STATUS, value);
    if (value[3] !== 1'b1) begin
      fail($sformatf("STATUS is %08x after the frame", value));
    end
  endtask

  // Run BIST on faulty bank memories
  task automatic run_bist_fault();
    int waited;
    logic [23:0] banks;
    logic [31:0] value;
    banks = '0;
    for (int s = 0; s < SLICES; s++) begin
      banks[3 * s + 1] = 1'b1;
      banks[3 * s + 2] = 1'b1;
    end
    @(negedge clk);
    mbist_en = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    $display("[%0t] mbist_done after %0d cycles, mbist_fail %b", $time, waited, mbist_fail);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) begin
      fail($sformatf("BIST on faulty banks ends with done %b fail %b", mbist_done, mbist_fail));
    end
    settle(SETTLE_NS);
    ahb_expect(REG_MBIST_DONE, 32'hff);
    ahb_expect(REG_MBIST_FAIL, {8'h0, banks});
    ahb_read(REG_STATUS, value);
    if (value[2:1] !== 2'b11) begin
      fail($sformatf("STATUS is %08x after a failing BIST", value));
    end
    mbist_en = 1'b0;

    // Stop a second run with rst_n, which clears done and fail
    repeat (20) @(negedge clk);
    mbist_en = 1'b1;
    repeat (500) @(negedge clk);
    fork
      pulse_core_reset(8, 1'b0, 32'h0, 1'b0);
      begin
        repeat (4) @(negedge clk);
        mbist_en = 1'b0;
      end
    join
    repeat (20) @(negedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("rst_n in BIST leaves done %b fail %b", mbist_done, mbist_fail));
    end
    settle(SETTLE_NS);
    ahb_expect(REG_MBIST_DONE, 32'h0);
    ahb_expect(REG_MBIST_FAIL, 32'h0);
  endtask

  // Watchdog
  initial begin
    #1.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    errors = 0;
    cycle = 0;
    judging = 1'b0;
    quiet_check = 1'b0;
    ready_mode = 0;
    out_ready = 1'b1;
    stream_stop = 1'b0;
    stream_position = 0;
    stream_end = 0;
    expect_index = 0;
    frame_run_words = 0;
    frames_done = 0;
    overruns_seen = 0;
    words_seen = 0;
    alternate_index = -1;
    alternate_taken = 1'b0;
    held_valid = 1'b0;
    held_data = '0;
    hold_exempt = 24;
    for (int index = 0; index < 8; index++) begin
      trailer_cycle[index] = 0;
    end
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      expect_words[index] = END_MARK;
    end
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    smp_valid = 1'b0;
    smp_rx_i = '0;
    smp_rx_q = '0;
    smp_tx_i = '0;
    smp_tx_q = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("nrc_top_tb: test %s", test_name);

    if (test_name == "resets") begin
      watchdog_ns = 150000.0;
    end else if (test_name == "workload") begin
      watchdog_ns = 80000.0;
    end else if (test_name == "bist_mid") begin
      watchdog_ns = 100000.0;
    end else if (test_name == "ahb" || test_name == "bist_fault") begin
      watchdog_ns = 30000.0;
    end else begin
      watchdog_ns = 60000.0;
    end
    power_up(test_name == "resets", test_name == "ahb");
    case (test_name)
      "workload": run_workload();
      "gates": run_gates();
      "overrun": run_overrun();
      "resets": run_resets();
      "ahb": run_ahb();
      "delay_change": run_delay_change();
      "bist_mid": run_bist_mid();
      "bist_fault": run_bist_fault();
      "crossing": run_crossing();
      default: fail({"unknown test ", test_name});
    endcase

    // Let the link drain, then give the verdict
    repeat (50) @(negedge clk);
    $display("nrc_top_tb: %0d output words, %0d frames, %0d dropped, %0d errors, clk period %0.3f ns",
             words_seen, frames_done, overruns_seen, errors, period_ns);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
