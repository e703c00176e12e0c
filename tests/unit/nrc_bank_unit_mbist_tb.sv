// Memory BIST unit test

module nrc_bank_unit_mbist_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic mbist_en = 1'b0;

  always #5 clk = ~clk;

  logic        mbist_done;
  logic [2:0]  mbist_fail;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wdata_bit;
  logic [31:0] bist_rdata_ref;
  logic [63:0] bist_rdata_bank0;
  logic [63:0] bist_rdata_bank1;
  logic        blk_ready;
  logic        bank_done;
  logic        bank_done_parity;
  logic [63:0] rd_data;

  nrc_mbist u_mbist (
    .clk              (clk),
    .rst              (rst),
    .mbist_en         (mbist_en),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata_bit   (bist_wdata_bit),
    .bist_rdata_ref   (bist_rdata_ref),
    .bist_rdata_bank0 (bist_rdata_bank0),
    .bist_rdata_bank1 (bist_rdata_bank1)
  );

  // Reference memory, with its functional port idle
  nrc_sram #(
    .WIDTH (32)
  ) u_reference (
    .clk        (clk),
    .rst        (rst),
    .func_ce    (1'b0),
    .func_we    (1'b0),
    .func_addr  (8'd0),
    .func_wdata (32'd0),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_wdata_bit}}),
    .rdata      (bist_rdata_ref)
  );

  // Both banks through the Doppler unit, held in functional reset as in the slice
  nrc_doppler u_doppler (
    .clk              (clk),
    .rst              (rst | mbist_en),
    .core_rst         (rst),
    .test_mode        (1'b0),
    .blk_valid        (1'b0),
    .blk_ready        (blk_ready),
    .blk_i            (24'd0),
    .blk_q            (24'd0),
    .blk_lane         (5'd0),
    .blk_block        (4'd0),
    .blk_parity       (1'b0),
    .bank_done        (bank_done),
    .bank_done_parity (bank_done_parity),
    .rd_en            (1'b0),
    .rd_bank          (1'b0),
    .rd_addr          (8'd0),
    .rd_data          (rd_data),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata_bit   (bist_wdata_bit),
    .bist_rdata_bank0 (bist_rdata_bank0),
    .bist_rdata_bank1 (bist_rdata_bank1)
  );

  int errors = 0;
  int expect_fail = 0;
  int cycles;

  // Run one test and check its verdict
  task automatic run_test(input string label);
    @(negedge clk);
    mbist_en = 1'b1;
    @(negedge clk);
    if (mbist_done || mbist_fail != 3'd0) begin
      $display("ERROR: %s: results not cleared at the start", label);
      errors++;
    end
    cycles = 1;
    while (!mbist_done && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    if (!mbist_done) begin
      $display("ERROR: %s: no mbist_done within 4000 cycles", label);
      errors++;
    end else if (mbist_fail != 3'(expect_fail)) begin
      $display("ERROR: %s: mbist_fail %b after %0d cycles, expected %b", label, mbist_fail, cycles, 3'(expect_fail));
      errors++;
    end else begin
      $display("%s: done after %0d cycles, mbist_fail %b", label, cycles, mbist_fail);
    end
  endtask

  initial begin
    if ($value$plusargs("expect_fail=%d", expect_fail)) begin
      $display("expecting mbist_fail %b", 3'(expect_fail));
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    if (mbist_done || mbist_fail != 3'd0 || bist_ce) begin
      $display("ERROR: BIST outputs active after reset");
      errors++;
    end

    // First run, then check that the results hold
    run_test("first run");
    repeat (50) @(negedge clk);
    if (!mbist_done || mbist_fail != 3'(expect_fail)) begin
      $display("ERROR: results did not hold");
      errors++;
    end

    // Second run from a new rising edge of mbist_en
    mbist_en = 1'b0;
    repeat (10) @(negedge clk);
    if (!mbist_done || mbist_fail != 3'(expect_fail)) begin
      $display("ERROR: results did not hold after mbist_en fell");
      errors++;
    end
    run_test("second run");

    // Abandon a run, then reset clears the results
    mbist_en = 1'b0;
    repeat (3) @(negedge clk);
    mbist_en = 1'b1;
    repeat (100) @(negedge clk);
    mbist_en = 1'b0;
    repeat (3) @(negedge clk);
    if (mbist_done || bist_ce) begin
      $display("ERROR: an abandoned run reports done or keeps the port");
      errors++;
    end
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (mbist_done || mbist_fail != 3'd0) begin
      $display("ERROR: results not cleared by reset");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS nrc_bank_unit_mbist");
    end else begin
      $display("FAIL nrc_bank_unit_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
