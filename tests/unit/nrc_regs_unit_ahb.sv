// Register file unit test

`timescale 1ps / 100fs

module nrc_regs_unit_ahb;

  localparam realtime CLK_HALF = 470.5;
  localparam int HCLK_HALF = 2000;
  localparam int DELAY_MAX = nrc_pkg::DELAY_MAX;
  localparam int LANES = nrc_pkg::LANES;
  localparam int LATENCY_LIMIT_PS = 40 * 941 + 12 * 4000;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n_sync;
  logic hresetn_sync;
  logic hresetn_clk_sync;
  logic rst;
  logic hrst;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  nrc_reset_sync u_core_reset (.clk(clk), .rst_n_async(rst_n), .rst_n_sync(rst_n_sync));
  nrc_reset_sync u_fabric_reset (.clk(hclk), .rst_n_async(hresetn), .rst_n_sync(hresetn_sync));
  nrc_reset_sync u_fabric_clk_reset (.clk(clk), .rst_n_async(hresetn), .rst_n_sync(hresetn_clk_sync));

  assign rst = ~rst_n_sync;
  assign hrst = ~hresetn_sync;

  // Bus
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        other_wait = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~other_wait;

  // Core side
  logic        cfg_valid;
  logic        cfg_enable;
  logic [79:0] cfg_delay;
  logic [7:0]  cfg_scale;
  logic [31:0] cfg_min_level;
  logic        sts_frame_open = 1'b0;
  logic [15:0] sts_frames = '0;
  logic [15:0] sts_overruns = '0;
  logic [7:0]  sts_mbist_done = '0;
  logic [23:0] sts_mbist_fail = '0;
  logic [15:0] sts_readout_cycles = '0;
  logic [15:0] sts_readout_cells = '0;

  nrc_ahb_regs dut (
    .hclk               (hclk),
    .hrst               (hrst),
    .clk                (clk),
    .rst                (rst),
    .hrst_clk           (~hresetn_clk_sync),
    .test_mode          (1'b0),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_delay          (cfg_delay),
    .cfg_scale          (cfg_scale),
    .cfg_min_level      (cfg_min_level),
    .sts_frame_open     (sts_frame_open),
    .sts_frames         (sts_frames),
    .sts_overruns       (sts_overruns),
    .sts_mbist_done     (sts_mbist_done),
    .sts_mbist_fail     (sts_mbist_fail),
    .sts_readout_cycles (sts_readout_cycles),
    .sts_readout_cells  (sts_readout_cells)
  );

  // Bookkeeping
  int errors = 0;
  int group_errors = 0;

  task automatic fail(input string text);
    $display("  mismatch: %s", text);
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

  // Register model
  logic        model_enable;
  logic [7:0]  model_scale;
  logic [31:0] model_min_level;
  logic [9:0]  model_delay [8];

  function automatic logic [120:0] model_image();
    logic [79:0] delays;
    for (int s = 0; s < 8; s++) begin
      delays[10*s +: 10] = model_delay[s];
    end
    return {model_enable, delays, model_scale, model_min_level};
  endfunction

  function automatic logic [120:0] reset_image();
    logic [79:0] delays;
    for (int s = 0; s < 8; s++) begin
      delays[10*s +: 10] = 10'(s * LANES);
    end
    return {1'b0, delays, 8'd64, 32'd0};
  endfunction

  // Remember every image the register file has held
  logic [120:0] history [$];

  task automatic model_reset();
    model_enable = 1'b0;
    model_scale = 8'd64;
    model_min_level = 32'd0;
    for (int s = 0; s < 8; s++) begin
      model_delay[s] = 10'(s * LANES);
    end
    history.push_back(model_image());
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr)
      12'h000: return 32'h4E52_4301;
      12'h004: return {31'd0, model_enable};
      12'h008: return {24'd0, model_scale};
      12'h00C: return model_min_level;
      default: begin
        if (addr >= 12'h040 && addr <= 12'h05C) begin
          return {22'd0, model_delay[(addr - 12'h040) >> 2]};
        end
        return 32'd0;
      end
    endcase
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return (addr[1:0] == 2'b00) && ((addr <= 12'h028) || (addr >= 12'h040 && addr <= 12'h05C));
  endfunction

  // Pipelined master
  localparam int LIST_MAX = 64;
  logic        list_write [LIST_MAX];
  logic [11:0] list_addr [LIST_MAX];
  logic [2:0]  list_size [LIST_MAX];
  logic [31:0] list_wdata [LIST_MAX];
  logic [31:0] list_rdata [LIST_MAX];
  logic        list_resp [LIST_MAX];
  int          list_waits [LIST_MAX];
  time         list_done [LIST_MAX];

  function automatic bit is_delay(input logic [11:0] addr);
    return addr >= 12'h040 && addr <= 12'h05C && addr[1:0] == 2'b00;
  endfunction

  function automatic bit legal(input int i);
    return mapped(list_addr[i]) && list_size[i] == 3'b010 && !(list_write[i] && is_delay(list_addr[i]) && list_wdata[i] > DELAY_MAX);
  endfunction

  // Wait cycles of a transfer: an OKAY DELAY write has one, an ERROR has one more
  function automatic int expected_waits(input int i);
    return (list_write[i] && is_delay(list_addr[i]) && mapped(list_addr[i]) && list_size[i] == 3'b010 ? 1 : 0) + (legal(i) ? 0 : 1);
  endfunction

  task automatic run_list(input int count, output int cycles);
    bit error_seen [LIST_MAX];
    int issue;
    int address_index;
    int data_index;
    bit advanced;
    issue = 0;
    address_index = -1;
    data_index = -1;
    advanced = 1'b1;
    cycles = 0;
    for (int i = 0; i < count; i++) begin
      list_waits[i] = 0;
      error_seen[i] = 1'b0;
    end
    forever begin
      @(negedge hclk);
      if (advanced) begin
        if (data_index >= 0) begin
          list_done[data_index] = $time - HCLK_HALF;
        end
        data_index = address_index;
        if (issue < count) begin
          address_index = issue;
          issue++;
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = list_addr[address_index];
          ahb_hwrite = list_write[address_index];
          ahb_hsize = list_size[address_index];
        end else begin
          address_index = -1;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
        if (data_index >= 0) begin
          ahb_hwdata = list_wdata[data_index];
        end
      end
      if (data_index < 0 && address_index < 0) begin
        break;
      end
      cycles++;
      if (data_index >= 0) begin
        if (ahb_hready) begin
          list_rdata[data_index] = ahb_hrdata;
          list_resp[data_index] = ahb_hresp;
          check_transfer(data_index, error_seen[data_index]);
        end else begin
          list_waits[data_index]++;
          if (error_seen[data_index]) begin
            fail("ERROR response longer than two cycles");
          end
          error_seen[data_index] = ahb_hresp;
        end
      end
      advanced = ahb_hready;
    end
  endtask

  bit slave_in_reset = 1'b0;

  // Check a finished transfer against the model, and update the model
  task automatic check_transfer(input int i, input bit error_first);
    bit expect_error;
    expect_error = !legal(i);
    if (slave_in_reset) begin
      if (list_resp[i] || error_first || list_waits[i] != 0 || (!list_write[i] && list_rdata[i] !== 32'd0)) begin
        fail($sformatf("transfer to %03h in reset: response %0d, %0d waits, read %08h", list_addr[i], list_resp[i], list_waits[i], list_rdata[i]));
      end
      return;
    end
    if (list_resp[i] != expect_error || error_first != expect_error) begin
      fail($sformatf("%s %03h = %08h size %0d: response %0d%0d, expected ERROR %0d", list_write[i] ? "write" : "read", list_addr[i], list_wdata[i], list_size[i], error_first, list_resp[i], expect_error));
    end
    if (list_waits[i] != expected_waits(i)) begin
      fail($sformatf("%03h: %0d wait cycles, expected %0d", list_addr[i], list_waits[i], expected_waits(i)));
    end
    if (list_write[i] && !expect_error) begin
      model_write(list_addr[i], list_wdata[i]);
    end
    if (!list_write[i] && !expect_error && (list_addr[i] < 12'h010 || is_delay(list_addr[i]))) begin
      if (list_rdata[i] !== model_read(list_addr[i])) begin
        fail($sformatf("read %03h = %08h, expected %08h", list_addr[i], list_rdata[i], model_read(list_addr[i])));
      end
    end
  endtask

  // Single transfers
  task automatic write_word(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'b010);
    int cycles;
    list_write[0] = 1'b1;
    list_addr[0] = addr;
    list_size[0] = size;
    list_wdata[0] = data;
    run_list(1, cycles);
  endtask

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      12'h004: model_enable = data[0];
      12'h008: model_scale = data[7:0];
      12'h00C: model_min_level = data;
      default: begin
        if (addr >= 12'h040 && addr <= 12'h05C) begin
          model_delay[(addr - 12'h040) >> 2] = data[9:0];
        end
      end
    endcase
    history.push_back(model_image());
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'b010);
    int cycles;
    list_write[0] = 1'b0;
    list_addr[0] = addr;
    list_size[0] = size;
    list_wdata[0] = 32'hDEAD_BEEF;
    run_list(1, cycles);
    data = list_rdata[0];
  endtask

  task automatic check_config_registers();
    logic [31:0] data;
    logic [11:0] addr;
    for (int i = 0; i < 12; i++) begin
      addr = (i < 4) ? 12'(4 * i) : 12'(12'h040 + 4 * (i - 4));
      read_word(addr, data);
      if (data !== model_read(addr)) begin
        fail($sformatf("read %03h = %08h, expected %08h", addr, data, model_read(addr)));
      end
    end
  endtask

  function automatic bit held(input logic [120:0] image);
    foreach (history[i]) begin
      if (history[i] === image) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Mirror monitor: every value seen at the core is the reset image or one the registers held
  logic [120:0] mirror;
  logic [120:0] mirror_last;
  int           torn = 0;

  assign mirror = {cfg_enable, cfg_delay, cfg_scale, cfg_min_level};

  always @(negedge clk) begin
    if (mirror !== mirror_last) begin
      if (mirror !== reset_image() && !held(mirror)) begin
        torn++;
        $display("  mismatch: mirror %031h never held by the registers", mirror);
        errors++;
        group_errors++;
      end
      mirror_last <= mirror;
    end
  end

  // Wait until the mirror shows the model, and measure how long it took
  task automatic wait_mirror(input time start, output time latency);
    time limit;
    limit = start + LATENCY_LIMIT_PS + 5000;
    while ($time < limit && !(cfg_valid === 1'b1 && mirror === model_image())) begin
      @(negedge clk);
    end
    latency = $time - start;
    if (!(cfg_valid === 1'b1 && mirror === model_image())) begin
      fail($sformatf("mirror %031h, expected %031h, valid %b", mirror, model_image(), cfg_valid));
    end
  endtask

  // Status source
  task automatic status_set(input int seed);
    @(negedge clk);
    sts_frame_open = seed[0];
    sts_frames = 16'(seed * 7);
    sts_overruns = 16'(seed * 3 + 1);
    sts_mbist_done = (seed % 3 == 0) ? 8'hFF : 8'(seed);
    sts_mbist_fail = (seed % 4 == 0) ? 24'd0 : 24'(seed * 977);
    sts_readout_cycles = 16'(1024 + seed);
    sts_readout_cells = 16'(1000 + seed);
  endtask

  task automatic status_check();
    logic [31:0] data;
    read_word(12'h010, data);
    if (data !== {28'd0, 1'b1, |sts_mbist_fail, &sts_mbist_done, sts_frame_open}) fail($sformatf("STATUS %08h", data));
    read_word(12'h014, data);
    if (data !== {16'd0, sts_frames}) fail($sformatf("FRAMES %08h", data));
    read_word(12'h018, data);
    if (data !== {16'd0, sts_overruns}) fail($sformatf("OVERRUNS %08h", data));
    read_word(12'h01C, data);
    if (data !== {24'd0, sts_mbist_done}) fail($sformatf("MBIST_DONE %08h", data));
    read_word(12'h020, data);
    if (data !== {8'd0, sts_mbist_fail}) fail($sformatf("MBIST_FAIL %08h", data));
    read_word(12'h024, data);
    if (data !== {16'd0, sts_readout_cycles}) fail($sformatf("READOUT_CYCLES %08h", data));
    read_word(12'h028, data);
    if (data !== {16'd0, sts_readout_cells}) fail($sformatf("READOUT_CELLS %08h", data));
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic random_config();
    write_word(12'h004, 32'($urandom));
    write_word(12'h008, $urandom);
    write_word(12'h00C, $urandom);
    for (int s = 0; s < 8; s++) begin
      write_word(12'(12'h040 + 4 * s), $urandom_range(DELAY_MAX, 0));
    end
  endtask

  // Try a write and a read while the slave is in reset, and check that both are ignored
  task automatic access_in_reset();
    int cycles;
    list_write[0] = 1'b1;
    list_addr[0] = 12'h00C;
    list_size[0] = 3'b010;
    list_wdata[0] = 32'h1234_5678;
    list_write[1] = 1'b0;
    list_addr[1] = 12'h000;
    list_size[1] = 3'b010;
    list_wdata[1] = 32'd0;
    slave_in_reset = 1'b1;
    run_list(2, cycles);
    slave_in_reset = 1'b0;
    if (hrst !== 1'b1) fail("reset ended before the accesses");
  endtask

  // Tests
  logic [31:0] data;
  time         latency;
  time         latency_max;
  int          cycles;
  int          offset;

  initial begin
    $display("register file unit test");
    model_reset();
    mirror_last = reset_image();

    // Start both domains from reset
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(6);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_hclk(4);

    begin_group("reset_values");
    check_config_registers();
    read_word(12'h010, data);
    if ((data & ~32'h8) !== 32'd0) fail("STATUS not 0 apart from the responding bit");
    wait_mirror($time, latency);
    end_group("reset_values");

    begin_group("read_write");
    for (int round = 0; round < 4; round++) begin
      random_config();
      check_config_registers();
    end
    write_word(12'h004, 32'hFFFF_FFFE);
    write_word(12'h008, 32'hFFFF_FF00);
    write_word(12'h048, 32'(DELAY_MAX));
    write_word(12'h04C, 32'd0);
    check_config_registers();
    for (int i = 0; i < 11; i++) begin
      if (i != 1 && i != 2 && i != 3) begin
        write_word(12'(4 * i), 32'hFFFF_FFFF);
      end
    end
    read_word(12'h000, data);
    if (data !== 32'h4E52_4301) fail($sformatf("ID %08h after a write", data));
    check_config_registers();
    end_group("read_write");

    begin_group("errors");
    random_config();
    begin
      logic [11:0] bad_addr [10] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h080, 12'h400, 12'hFFC, 12'h005, 12'h042};
      for (int i = 0; i < 10; i++) begin
        write_word(bad_addr[i], 32'hFFFF_FFFF);
        read_word(bad_addr[i], data);
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        write_word(12'h00C, 32'hA5A5_A5A5, 3'(size));
        write_word(12'h044, 32'd5, 3'(size));
        read_word(12'h000, data, 3'(size));
      end
    end
    write_word(12'h040, 32'(DELAY_MAX + 1));
    write_word(12'h05C, 32'd1023);
    write_word(12'h050, 32'h0000_0400);
    write_word(12'h054, 32'hFFFF_FFFF);
    write_word(12'h058, 32'h8000_0000);
    check_config_registers();
    end_group("errors");

    begin_group("back_to_back");
    for (int i = 0; i < 24; i++) begin
      list_write[i] = i[0];
      list_addr[i] = (i % 4 < 2) ? 12'h00C : 12'h008;
      list_size[i] = 3'b010;
      list_wdata[i] = $urandom;
    end
    run_list(24, cycles);
    if (cycles != 25) fail($sformatf("24 transfers took %0d cycles", cycles));
    for (int i = 0; i < 24; i++) begin
      if (list_resp[i] || list_waits[i] != 0) fail($sformatf("transfer %0d response %0d waits %0d", i, list_resp[i], list_waits[i]));
    end
    // Follow an ERROR directly with a good transfer
    list_write[0] = 1'b1;
    list_addr[0] = 12'h030;
    list_size[0] = 3'b010;
    list_wdata[0] = 32'd1;
    list_write[1] = 1'b1;
    list_addr[1] = 12'h00C;
    list_size[1] = 3'b010;
    list_wdata[1] = 32'h0BAD_F00D;
    list_write[2] = 1'b0;
    list_addr[2] = 12'h00C;
    list_size[2] = 3'b010;
    run_list(3, cycles);
    if (!list_resp[0] || list_resp[1] || list_resp[2] || list_rdata[2] !== 32'h0BAD_F00D || cycles != 5) begin
      fail($sformatf("ERROR then write then read: %0d%0d%0d %08h in %0d cycles", list_resp[0], list_resp[1], list_resp[2], list_rdata[2], cycles));
    end
    check_config_registers();
    end_group("back_to_back");

    begin_group("hready");
    @(negedge hclk);
    other_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h00C;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    ahb_hwdata = 32'h7777_7777;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    other_wait = 1'b0;
    wait_hclk(2);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_hclk(2);
    check_config_registers();
    end_group("hready");

    begin_group("mirror_latency");
    latency_max = 0;
    for (int i = 0; i < 150; i++) begin
      #($urandom_range(3000, 0));
      write_word(12'h00C, $urandom);
      wait_mirror(list_done[0], latency);
      if (latency > latency_max) latency_max = latency;
    end
    for (int i = 0; i < 50; i++) begin
      #($urandom_range(3000, 0));
      write_word(12'(12'h040 + 4 * (i % 8)), $urandom_range(DELAY_MAX, 0));
      wait_mirror(list_done[0], latency);
      if (latency > latency_max) latency_max = latency;
    end
    $display("  worst write-to-mirror latency %0d ps (limit %0d ps)", latency_max, LATENCY_LIMIT_PS);
    end_group("mirror_latency");

    begin_group("status");
    for (int seed = 1; seed < 13; seed++) begin
      status_set(seed);
      wait_hclk(20);
      status_check();
    end
    end_group("status");

    begin_group("core_reset");
    for (offset = 0; offset < 64; offset++) begin
      random_config();
      wait_mirror($time, latency);
      @(posedge dut.req_q);
      repeat (offset) @(negedge clk);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      if (rst !== 1'b1) fail("core reset not seen");
      if (cfg_valid !== 1'b0 || mirror !== reset_image()) fail($sformatf("offset %0d: mirror not at reset value in reset", offset));
      @(negedge rst);
      status_set(offset + 100);
      wait_mirror($time, latency);
      wait_hclk(20);
      status_check();
    end

    // Hold the core in reset long enough for the responding bit to fall
    rst_n = 1'b0;
    wait_hclk(80);
    read_word(12'h010, data);
    if (data[3] !== 1'b0) fail("STATUS still shows the core responding during a long core reset");
    rst_n = 1'b1;
    wait_hclk(30);
    read_word(12'h010, data);
    if (data[3] !== 1'b1) fail("STATUS does not show the core responding after the reset");
    end_group("core_reset");

    begin_group("fabric_reset");
    for (offset = 0; offset < 64; offset++) begin
      random_config();
      wait_mirror($time, latency);
      @(posedge dut.req_q);
      repeat (offset) @(negedge clk);
      #($urandom_range(900, 0));
      hresetn = 1'b0;
      // Hold the pin low for exactly the minimum on even offsets, and access the slave in
      // reset on odd ones
      if (offset % 2 == 0) begin
        #(4 * 2 * HCLK_HALF);
      end else begin
        @(posedge hrst);
        @(negedge hclk);
        access_in_reset();
      end
      hresetn = 1'b1;
      model_reset();
      @(negedge hrst);
      // Access in the first cycle after the reset ends
      write_word(12'h008, 32'(offset));
      read_word(12'h008, data);
      if (data !== 32'(offset)) fail("first access after reset lost");
      if (cfg_valid !== 1'b1) fail("cfg_valid fell in a fabric reset");
      check_config_registers();
      wait_mirror($time, latency);
      status_set(offset + 200);
      wait_hclk(20);
      status_check();
    end
    end_group("fabric_reset");

    begin_group("both_resets");
    for (offset = 0; offset < 32; offset++) begin
      random_config();
      @(posedge dut.req_q);
      repeat (2 * offset) @(negedge clk);
      rst_n = 1'b0;
      hresetn = 1'b0;
      #(4 * 2 * HCLK_HALF);
      rst_n = 1'b1;
      hresetn = 1'b1;
      model_reset();
      @(negedge hrst);
      check_config_registers();
      wait_mirror($time, latency);
      status_set(offset + 300);
      wait_hclk(20);
      status_check();
    end
    end_group("both_resets");

    if (errors == 0) begin
      $display("UNIT PASS nrc_regs_unit_ahb");
    end else begin
      $display("UNIT FAIL nrc_regs_unit_ahb (%0d mismatches)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $display("UNIT FAIL nrc_regs_unit_ahb (watchdog)");
    $finish;
  end

endmodule
