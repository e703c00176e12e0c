// Top four-state reset test

`timescale 1ps/1ps

module nrc_top_reset_tb;

  localparam int CLK_LOW = 470;
  localparam int CLK_HIGH = 471;
  localparam int HCLK_HALF = 2000;
  localparam int HCLK_OFFSET = 1300;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int SYNC_LATENCY = 3;
  localparam int SETTLE_CYCLES = 300;
  localparam int BURST_CYCLES = 1500;
  localparam int REPORT_LIMIT = 20;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] DELAY3_ADDR = 12'h04C;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        test_mode;
  logic        scan_en;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;
  logic        smp_valid;
  logic [7:0]  smp_rx_i;
  logic [7:0]  smp_rx_q;
  logic [3:0]  smp_tx_i;
  logic [3:0]  smp_tx_q;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  nrc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .smp_valid     (smp_valid),
    .smp_rx_i      (smp_rx_i),
    .smp_rx_q      (smp_rx_q),
    .smp_tx_i      (smp_tx_i),
    .smp_tx_q      (smp_tx_q),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Run both clocks
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #HCLK_OFFSET;
    forever begin
      #HCLK_HALF hclk = 1'b1;
      #HCLK_HALF hclk = 1'b0;
    end
  end

  // Model the bus's ready, which follows the slave only in a data phase
  logic data_phase;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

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

  // Check the control outputs of each domain
  logic core_armed;
  logic fabric_armed;
  int   failures;
  int   checks;

  task automatic check_core(input string where, input bit verbose);
    string names;
    names = "";
    if (unknown_bits(out_valid, 1) != 0) begin
      names = {names, " out_valid"};
    end
    if (unknown_bits(mbist_done, 1) != 0) begin
      names = {names, " mbist_done"};
    end
    if (unknown_bits(mbist_fail, 1) != 0) begin
      names = {names, " mbist_fail"};
    end
    checks++;
    if (names != "") begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("  FAIL %s at %0t ps: unknown%s", where, $time, names);
      end
    end else if (verbose) begin
      $display("  ok   %s: core outputs known (out_valid=%b mbist_done=%b mbist_fail=%b)",
               where, out_valid, mbist_done, mbist_fail);
    end
  endtask

  task automatic check_fabric(input string where, input bit verbose);
    string names;
    names = "";
    if (unknown_bits(ahb_hreadyout, 1) != 0) begin
      names = {names, " ahb_hreadyout"};
    end
    if (unknown_bits(ahb_hresp, 1) != 0) begin
      names = {names, " ahb_hresp"};
    end
    checks++;
    if (names != "") begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("  FAIL %s at %0t ps: unknown%s", where, $time, names);
      end
    end else if (verbose) begin
      $display("  ok   %s: fabric outputs known (ahb_hreadyout=%b ahb_hresp=%b)",
               where, ahb_hreadyout, ahb_hresp);
    end
  endtask

  task automatic report_outputs(input string where);
    $display("  info %s: unknown bits out_valid=%0d mbist=%0d hreadyout/hresp=%0d out_data=%0d ahb_hrdata=%0d scan_out=%0d",
             where, unknown_bits(out_valid, 1), unknown_bits({mbist_done, mbist_fail}, 2),
             unknown_bits({ahb_hreadyout, ahb_hresp}, 2), unknown_bits(out_data, 64),
             unknown_bits(ahb_hrdata, 32), unknown_bits(scan_out, 5));
  endtask

  // Check every cycle of each clock once armed
  always @(negedge clk) begin
    if (core_armed) begin
      check_core("clk cycle", 1'b0);
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      check_fabric("hclk cycle", 1'b0);
    end
  end

  // Drive the sample bus at the falling edge
  logic traffic;

  always @(negedge clk) begin
    smp_valid <= traffic;
    smp_rx_i <= traffic ? 8'($urandom) : 8'd0;
    smp_rx_q <= traffic ? 8'($urandom) : 8'd0;
    smp_tx_i <= traffic ? 4'($urandom) : 4'd0;
    smp_tx_q <= traffic ? 4'($urandom) : 4'd0;
  end

  // Write one register, waiting out any wait state
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    data_phase = 1'b0;
    ahb_hwdata = 32'd0;
    $display("[%0t ps] AHB write 0x%03h = 0x%08h", $time, address, data);
  endtask

  // Apply either reset or both for exactly their minimum number of edges
  task automatic apply_resets(input string name, input bit core, input bit fabric);
    int core_left;
    int fabric_left;
    int core_after;
    int fabric_after;
    core_left = core ? CORE_RESET_CYCLES : 0;
    fabric_left = fabric ? FABRIC_RESET_CYCLES : 0;
    core_after = core ? SYNC_LATENCY : 0;
    fabric_after = fabric ? SYNC_LATENCY : 0;
    $display("[%0t ps] %s: rst_n %0s, hresetn %0s", $time, name,
             core ? "low for 8 clk cycles" : "high", fabric ? "low for 4 hclk cycles" : "high");
    @(negedge clk);
    rst_n = core ? 1'b0 : rst_n;
    hresetn = fabric ? 1'b0 : hresetn;

    // Count rising edges of each clock until both resets are released and synchronized
    fork
      begin
        while (core_left > 0) begin
          @(posedge clk);
          core_left--;
        end
        @(negedge clk);
        rst_n = 1'b1;
        while (core_after > 0) begin
          @(posedge clk);
          core_after--;
        end
        @(negedge clk);
        if (core) begin
          check_core({name, ", core side"}, 1'b1);
        end
      end
      begin
        while (fabric_left > 0) begin
          @(posedge hclk);
          fabric_left--;
        end
        @(negedge hclk);
        hresetn = 1'b1;
        while (fabric_after > 0) begin
          @(posedge hclk);
          fabric_after--;
        end
        @(negedge hclk);
        if (fabric) begin
          check_fabric({name, ", fabric side"}, 1'b1);
        end
      end
    join
    $display("[%0t ps] %s: released", $time, name);
    report_outputs(name);
  endtask

  task automatic run_cycles(input string name, input int cycles);
    $display("[%0t ps] %s: %0d clk cycles, samples %0s", $time, name, cycles, traffic ? "valid" : "idle");
    repeat (cycles) begin
      @(negedge clk);
    end
    if (core_armed) begin
      check_core({name, " end"}, 1'b1);
    end
    if (fabric_armed) begin
      check_fabric({name, " end"}, 1'b1);
    end
  endtask

  // Start frames, then send samples until the first frame is open
  task automatic start_traffic(input string name);
    if (fabric_armed) begin
      ahb_write(CTRL_ADDR, 32'd1);
    end
    traffic = 1'b1;
    run_cycles(name, BURST_CYCLES);
  endtask

  logic [127:0] test_case;

  initial begin
    core_armed = 1'b0;
    fabric_armed = 1'b0;
    failures = 0;
    checks = 0;
    traffic = 1'b0;
    data_phase = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 5'd0;
    mbist_en = 1'b0;
    out_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'd0;
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "both";
    end
    $display("nrc_top reset case %0s", test_case);

    // Let the unknown start state run
    repeat (4) begin
      @(negedge hclk);
    end
    report_outputs("start state");

    // Both resets from the unknown state, again in traffic
    if (test_case == "both") begin
        apply_resets("both resets", 1'b1, 1'b1);
        core_armed = 1'b1;
        fabric_armed = 1'b1;
        run_cycles("after reset", SETTLE_CYCLES);
        start_traffic("traffic");
        apply_resets("both resets in traffic", 1'b1, 1'b1);
        run_cycles("traffic after reset", 200);
        traffic = 1'b0;
        ahb_write(DELAY3_ADDR, 32'd48);
        run_cycles("idle", SETTLE_CYCLES);

    // Core reset alone from the unknown state, so only the core side is checked
    end else if (test_case == "core_x") begin
        apply_resets("core reset alone", 1'b1, 1'b0);
        core_armed = 1'b1;
        run_cycles("after reset", SETTLE_CYCLES);
        start_traffic("traffic");
        apply_resets("core reset in traffic", 1'b1, 1'b0);
        traffic = 1'b0;
        run_cycles("idle", SETTLE_CYCLES);

    // Fabric reset alone from the unknown state, so only the fabric side is checked
    end else if (test_case == "fabric_x") begin
        apply_resets("fabric reset alone", 1'b0, 1'b1);
        fabric_armed = 1'b1;
        run_cycles("after reset", SETTLE_CYCLES);
        ahb_write(CTRL_ADDR, 32'd1);
        ahb_write(DELAY3_ADDR, 32'd48);
        apply_resets("fabric reset after writes", 1'b0, 1'b1);
        run_cycles("idle", SETTLE_CYCLES);

    // Core reset alone in traffic after a full reset
    end else if (test_case == "core") begin
        apply_resets("power-on resets", 1'b1, 1'b1);
        core_armed = 1'b1;
        fabric_armed = 1'b1;
        start_traffic("traffic");
        apply_resets("core reset in traffic", 1'b1, 1'b0);
        run_cycles("traffic after reset", BURST_CYCLES);
        apply_resets("core reset in traffic again", 1'b1, 1'b0);
        traffic = 1'b0;
        run_cycles("idle", SETTLE_CYCLES);

    // Fabric reset alone in traffic after a full reset
    end else if (test_case == "fabric") begin
        apply_resets("power-on resets", 1'b1, 1'b1);
        core_armed = 1'b1;
        fabric_armed = 1'b1;
        start_traffic("traffic");
        apply_resets("fabric reset in traffic", 1'b0, 1'b1);
        run_cycles("traffic after reset", BURST_CYCLES);
        ahb_write(CTRL_ADDR, 32'd1);
        apply_resets("fabric reset in traffic again", 1'b0, 1'b1);
        traffic = 1'b0;
        run_cycles("idle", SETTLE_CYCLES);

    end else begin
      $display("  FAIL unknown case %0s", test_case);
      failures++;
    end

    report_outputs("end");
    $display("%0d checks, %0d with an unknown control output", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("RESULT PASS nrc_top %0s", test_case);
    end else begin
      $display("RESULT FAIL nrc_top %0s", test_case);
    end
    $finish;
  end

endmodule
