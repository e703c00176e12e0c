// Holding chain testbench

`timescale 1ns / 1ps

module nrc_slice_unit_hold_tb #(
  parameter int LANES = nrc_pkg::LANES
);

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   handover = 1'b0;
  logic [3:0]             handover_block = '0;
  logic                   handover_parity = 1'b0;
  logic [LANES-1:0][23:0] acc_i;
  logic [LANES-1:0][23:0] acc_q;
  logic                   blk_valid;
  logic                   blk_ready = 1'b0;
  logic [23:0]            blk_i;
  logic [23:0]            blk_q;
  logic [4:0]             blk_lane;
  logic [3:0]             blk_block;
  logic                   blk_parity;

  nrc_hold_chain #(
    .LANES (LANES)
  ) u_hold_chain (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .handover        (handover),
    .handover_block  (handover_block),
    .handover_parity (handover_parity),
    .acc_i           (acc_i),
    .acc_q           (acc_q),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_i           (blk_i),
    .blk_q           (blk_q),
    .blk_lane        (blk_lane),
    .blk_block       (blk_block),
    .blk_parity      (blk_parity)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int inject = 0;
  int taken = 0;
  int expect_lane = 0;
  logic [LANES-1:0][23:0] sent_i;
  logic [LANES-1:0][23:0] sent_q;
  logic [3:0] sent_block;
  logic sent_parity;

  // Accept like the Doppler unit, at most 16 cycles a result
  int wait_cycles = 0;

  always @(negedge clk) begin
    blk_ready = ($urandom_range(3) == 0) || (wait_cycles >= 15);
    if (blk_valid && !blk_ready) begin
      wait_cycles++;
    end else begin
      wait_cycles = 0;
    end
  end

  // Check each transfer against the block that was handed over
  always @(posedge clk) begin
    if (!rst && blk_valid && blk_ready) begin
      if (int'(blk_lane) != expect_lane || blk_i != sent_i[expect_lane] || blk_q != sent_q[expect_lane] ||
          blk_block != sent_block || blk_parity != sent_parity) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR result %0d: lane %0d I %h Q %h block %0d parity %0d, expected lane %0d I %h Q %h block %0d parity %0d",
                   taken, blk_lane, blk_i, blk_q, blk_block, blk_parity,
                   expect_lane, sent_i[expect_lane], sent_q[expect_lane], sent_block, sent_parity);
        end
      end
      taken++;
      if (inject == 1) begin
        expect_lane++;
      end else begin
        expect_lane--;
      end
    end
  end

  initial begin
    if ($value$plusargs("inject=%d", inject)) begin
    end
    $display("holding chain, LANES %0d, inject %0d", LANES, inject);
    repeat (4) @(negedge clk);
    if (blk_valid) begin
      $display("ERROR blk_valid high in reset");
      errors++;
    end
    rst = 1'b0;
    @(negedge clk);

    // Hand over 200 blocks, each after the chain has drained
    for (int b = 0; b < 200; b++) begin
      for (int r = 0; r < LANES; r++) begin
        acc_i[r] = 24'($urandom);
        acc_q[r] = 24'($urandom);
      end
      handover_block = 4'(b);
      handover_parity = b[4];
      sent_i = acc_i;
      sent_q = acc_q;
      sent_block = handover_block;
      sent_parity = handover_parity;
      expect_lane = (inject == 1) ? 0 : LANES - 1;
      handover = 1'b1;
      @(negedge clk);
      handover = 1'b0;
      acc_i = '0;
      acc_q = '0;
      while (blk_valid) begin
        @(negedge clk);
      end
      if (taken != (b + 1) * LANES) begin
        $display("ERROR block %0d: %0d results taken, expected %0d", b, taken, (b + 1) * LANES);
        errors++;
      end
      repeat ($urandom_range(5)) @(negedge clk);
    end

    $display("%0d results checked", taken);
    if (errors == 0) begin
      $display("PASS hold");
    end else begin
      $display("FAIL hold: %0d errors", errors);
    end
    $finish;
  end

endmodule
