// Netlist BIST testbench

`timescale 1ns / 1ps

module nrc_top_bist_tb;

  localparam real CLK_NS = 0.941;
  localparam real CLK_HIGH_NS = 0.470;
  localparam real HCLK_NS = 4.0;
  localparam logic [11:0] REG_MBIST_DONE = 12'h01c;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h020;

  // The March test takes 2,560 macro cycles, and the top adds a few for its synchronizer and
  // the result registers.
  localparam int DONE_TIMEOUT = 5000;

  // Wait beyond the status mirror latency of 40 clk plus 12 hclk cycles (86 ns) before reading
  localparam real SETTLE_NS = 250.0;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;
  logic [4:0] scan_out;
  logic out_valid;
  logic [63:0] out_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  nrc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(5'b0),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .smp_valid(1'b0),
    .smp_rx_i(8'b0),
    .smp_rx_q(8'b0),
    .smp_tx_i(4'b0),
    .smp_tx_q(4'b0),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'b0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS - CLK_HIGH_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Report progress at once, since the log is read while the run goes on
  task automatic note(input string message);
    $display("bist-netlist: [%0t] %s", $realtime, message);
    $fflush();
  endtask

  // Report a failure and stop
  task automatic stop_with(input string message);
    $display("RESULT FAIL %s", message);
    $fflush();
    $finish;
  endtask

  // Read one register with a single transfer
  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      @(posedge hclk);
      waits++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      @(posedge hclk);
      waits++;
    end
    if (waits >= 16) begin
      stop_with($sformatf("hreadyout stays low on a read of %03x", addr));
    end
    if (ahb_hresp !== 1'b0) begin
      stop_with($sformatf("read of %03x gives hresp %b", addr, ahb_hresp));
    end
    value = ahb_hrdata;
  endtask

  // Switch on the fault of the macro models in fault_mask (bit 3s+m for slice s, macro m)
  task automatic plant_faults(input logic [23:0] fault_mask);
    if (fault_mask[0]) dut.\g_slice[0].u_slice .\u_refdelay/u_sram/g_256x32.u_macro .fault = 1'b1;
    if (fault_mask[1]) dut.\g_slice[0].u_slice .\u_doppler/u_bank0/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[2]) dut.\g_slice[0].u_slice .\u_doppler/u_bank1/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[3]) dut.\g_slice[1].u_slice .\u_refdelay/u_sram/g_256x32.u_macro .fault = 1'b1;
    if (fault_mask[4]) dut.\g_slice[1].u_slice .\u_doppler/u_bank0/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[5]) dut.\g_slice[1].u_slice .\u_doppler/u_bank1/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[6]) dut.\g_slice[2].u_slice .\u_refdelay/u_sram/g_256x32.u_macro .fault = 1'b1;
    if (fault_mask[7]) dut.\g_slice[2].u_slice .\u_doppler/u_bank0/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[8]) dut.\g_slice[2].u_slice .\u_doppler/u_bank1/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[9]) dut.\g_slice[3].u_slice .\u_refdelay/u_sram/g_256x32.u_macro .fault = 1'b1;
    if (fault_mask[10]) dut.\g_slice[3].u_slice .\u_doppler/u_bank0/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[11]) dut.\g_slice[3].u_slice .\u_doppler/u_bank1/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[12]) dut.\g_slice[4].u_slice .\u_refdelay/u_sram/g_256x32.u_macro .fault = 1'b1;
    if (fault_mask[13]) dut.\g_slice[4].u_slice .\u_doppler/u_bank0/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[14]) dut.\g_slice[4].u_slice .\u_doppler/u_bank1/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[15]) dut.\g_slice[5].u_slice .\u_refdelay/u_sram/g_256x32.u_macro .fault = 1'b1;
    if (fault_mask[16]) dut.\g_slice[5].u_slice .\u_doppler/u_bank0/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[17]) dut.\g_slice[5].u_slice .\u_doppler/u_bank1/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[18]) dut.\g_slice[6].u_slice .\u_refdelay/u_sram/g_256x32.u_macro .fault = 1'b1;
    if (fault_mask[19]) dut.\g_slice[6].u_slice .\u_doppler/u_bank0/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[20]) dut.\g_slice[6].u_slice .\u_doppler/u_bank1/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[21]) dut.\g_slice[7].u_slice .\u_refdelay/u_sram/g_256x32.u_macro .fault = 1'b1;
    if (fault_mask[22]) dut.\g_slice[7].u_slice .\u_doppler/u_bank0/g_256x64.u_macro .fault = 1'b1;
    if (fault_mask[23]) dut.\g_slice[7].u_slice .\u_doppler/u_bank1/g_256x64.u_macro .fault = 1'b1;
  endtask

  // Main sequence
  initial begin
    logic [23:0] fault_mask;
    logic [23:0] expect_fail;
    logic [31:0] done_word;
    logic [31:0] fail_word;
    int waited;

    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    mbist_en = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    if (!$value$plusargs("fault_mask=%h", fault_mask)) begin
      fault_mask = '0;
    end
    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      stop_with("no +expect_fail given");
    end
    note($sformatf("planted faults %06h, expected MBIST_FAIL %06h, reference model fault %0d, bank model fault %0d",
                   fault_mask, expect_fail, $test$plusargs("sram_fault_ref"), $test$plusargs("sram_fault_bank")));

    // Reset both domains long enough to clear every pipeline without a reset pin. The faults are
    // planted after time 0, since each model reads its own plusarg then.
    @(negedge hclk);
    plant_faults(fault_mask);
    repeat (11) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (40) @(negedge clk);
    note("reset released");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      stop_with($sformatf("after reset mbist_done is %b and mbist_fail %b", mbist_done, mbist_fail));
    end

    // Run the BIST
    mbist_en = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < DONE_TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (waited % 250 == 0) begin
        note($sformatf("%0d cycles", waited));
      end
    end
    note($sformatf("mbist_done %b after %0d cycles, mbist_fail %b", mbist_done, waited, mbist_fail));
    if (mbist_done !== 1'b1) begin
      stop_with($sformatf("mbist_done not seen within %0d cycles", DONE_TIMEOUT));
    end
    if (mbist_fail !== (expect_fail != 0)) begin
      stop_with($sformatf("mbist_fail is %b, expected %b", mbist_fail, expect_fail != 0));
    end

    // Read the per-macro results
    #(SETTLE_NS);
    ahb_read(REG_MBIST_DONE, done_word);
    ahb_read(REG_MBIST_FAIL, fail_word);
    $display("bist-netlist: MBIST_DONE %08h MBIST_FAIL %08h", done_word, fail_word);
    $fflush();
    if (done_word !== 32'h0000_00ff) begin
      stop_with($sformatf("MBIST_DONE reads %08h, expected 000000ff", done_word));
    end
    if (fail_word !== {8'h0, expect_fail}) begin
      stop_with($sformatf("MBIST_FAIL reads %08h, expected %08h", fail_word, {8'h0, expect_fail}));
    end

    // Check that the pins hold after mbist_en falls
    mbist_en = 1'b0;
    repeat (20) @(negedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== (expect_fail != 0)) begin
      stop_with($sformatf("after mbist_en falls mbist_done is %b and mbist_fail %b", mbist_done, mbist_fail));
    end
    $display("RESULT PASS");
    $fflush();
    $finish;
  end

endmodule
