// March C- memory test

module nrc_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic [2:0]  mbist_fail,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata_bit,
  input  logic [31:0] bist_rdata_ref,
  input  logic [63:0] bist_rdata_bank0,
  input  logic [63:0] bist_rdata_bank1
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  assign bist_sel = mbist_en;

  // Start on the first cycle that mbist_en is seen high
  logic enable_q;
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= mbist_en;
    end
  end

  assign start = mbist_en & ~enable_q;

  // Sequencer state
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       two_ops;
  logic       down;
  logic       op_write;
  logic       op_value;
  logic       element_end;
  logic [2:0] next_element;

  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | second_op;
  assign element_end = down ? (address == 8'd0) : (address == 8'd255);
  assign next_element = element + 3'd1;

  // Write 1 in elements 1 and 3, expect 1 on the reads of elements 2 and 4
  assign op_value = second_op ? element[0] : (element == 3'd2) | (element == 3'd4);

  always_ff @(posedge clk) begin
    if (rst || !mbist_en) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running && !(two_ops && !second_op) && element_end && element == LAST_ELEMENT) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (running) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
        end else if (down) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // Register the memory requests
  logic check_issue;
  logic expect_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      check_issue <= 1'b0;
    end else begin
      bist_ce <= running & mbist_en;
      bist_we <= running & mbist_en & op_write;
      check_issue <= running & mbist_en & ~op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_wdata_bit <= op_value;
    expect_issue <= op_value;
  end

  // Compare read data three cycles after the request
  logic [2:0]  check_delay;
  logic [2:0]  expect_delay;
  logic [2:0]  mismatch;
  logic        mismatch_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      check_delay <= 3'd0;
      mismatch_valid <= 1'b0;
    end else begin
      check_delay <= {check_delay[1:0], check_issue};
      mismatch_valid <= check_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    expect_delay <= {expect_delay[1:0], expect_issue};
    mismatch[0] <= bist_rdata_ref != {32{expect_delay[2]}};
    mismatch[1] <= bist_rdata_bank0 != {64{expect_delay[2]}};
    mismatch[2] <= bist_rdata_bank1 != {64{expect_delay[2]}};
  end

  // Collect results, held until the next start or reset
  logic pending;

  assign pending = running | bist_ce | (check_delay != 3'd0) | mismatch_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      mbist_fail <= 3'd0;
    end else if (mismatch_valid) begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

  logic busy;

  always_ff @(posedge clk) begin
    if (rst || start || !mbist_en) begin
      busy <= start;
    end else if (busy && !pending) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      mbist_done <= 1'b0;
    end else if (busy && !pending && mbist_en) begin
      mbist_done <= 1'b1;
    end
  end

endmodule
