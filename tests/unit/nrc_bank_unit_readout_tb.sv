// Readout unit test

module nrc_bank_unit_readout_tb #(
  parameter int LANES = nrc_pkg::LANES
);

  localparam int CELLS = nrc_pkg::FILTERS * LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        bank_done = 1'b0;
  logic        bank_done_parity = 1'b0;
  logic        rd_en;
  logic        rd_bank;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;
  logic        res_valid;
  logic        res_frame;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        res_drop = 1'b0;

  nrc_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .bank_done        (bank_done),
    .bank_done_parity (bank_done_parity),
    .rd_en            (rd_en),
    .rd_bank          (rd_bank),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .res_valid        (res_valid),
    .res_frame        (res_frame),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .res_drop         (res_drop)
  );

  // Bank model: each readout has its own epoch, so stale data is told apart
  int epoch = 0;

  function automatic logic [63:0] cell_value(input int readout, input logic bank, input logic [7:0] address);
    return {8'(readout), 7'd0, bank, 8'hc5, address, 32'(address) * 32'h9e3779b1};
  endfunction

  logic [63:0] read_pipe [3];

  always @(posedge clk) begin
    read_pipe[0] <= rd_en ? cell_value(epoch, rd_bank, rd_addr) : 64'hdead_dead_dead_dead;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  assign rd_data = read_pipe[2];

  // Check the link
  int errors = 0;
  longint cycle = 0;
  int beat = 0;
  int beat_epoch = 0;
  logic beat_frame = 1'b0;
  logic open_readout = 1'b0;
  logic allow_stale = 1'b0;
  longint first_beat = -1;
  longint last_beat = -1;
  longint done_cycle = 0;
  longint first_valid = -1;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic previous_drop = 1'b0;
  logic [63:0] previous_data = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (previous_valid && !previous_ready && !previous_drop && (!res_valid || res_data != previous_data)) begin
        $display("ERROR: beat withdrawn or changed without a transfer at cycle %0d", cycle);
        errors++;
      end
      if (previous_drop && res_valid) begin
        $display("ERROR: res_valid high in the cycle after res_drop");
        errors++;
      end
      if (open_readout && first_beat >= 0 && beat < CELLS && res_ready && !res_valid && !previous_drop) begin
        $display("ERROR: bubble at beat %0d with res_ready high, cycle %0d", beat, cycle);
        errors++;
      end
      if (res_valid && first_valid < 0) begin
        first_valid = cycle;
      end
      if (res_valid && res_ready) begin
        if (allow_stale && res_data[63:56] != 8'(beat_epoch)) begin
          allow_stale = 1'b0;
        end else if (!open_readout || beat >= CELLS) begin
          $display("ERROR: beat outside a readout at cycle %0d", cycle);
          errors++;
        end else if (res_data != cell_value(beat_epoch, beat_frame, 8'(beat)) || res_frame != beat_frame) begin
          $display("ERROR: beat %0d got %h frame %0d, expected %h frame %0d", beat, res_data, res_frame,
                   cell_value(beat_epoch, beat_frame, 8'(beat)), beat_frame);
          errors++;
        end else begin
          allow_stale = 1'b0;
          if (first_beat < 0) begin
            first_beat = cycle;
          end
          last_beat = cycle;
          beat++;
        end
      end
      if (bank_done) begin
        // A beat already offered may still go out once after a restart
        allow_stale = open_readout & beat < CELLS & res_valid & ~(res_ready);
        open_readout = 1'b1;
        beat = 0;
        beat_epoch = epoch;
        beat_frame = bank_done_parity;
        first_beat = -1;
        first_valid = -1;
        done_cycle = cycle;
      end
      if (res_drop) begin
        open_readout = 1'b0;
      end
    end
    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_drop = res_drop;
    previous_data = res_data;
  end

  // Stimulus helpers, all driven on the falling edge
  int ready_percent = 100;

  always @(negedge clk) begin
    res_ready = ($urandom_range(0, 99) < ready_percent);
  end

  task automatic start_bank(input logic parity);
    @(negedge clk);
    epoch++;
    bank_done = 1'b1;
    bank_done_parity = parity;
    @(negedge clk);
    bank_done = 1'b0;
  endtask

  task automatic wait_beats(input int count);
    while (beat < count) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_complete(input string label);
    repeat (20) @(negedge clk);
    if (beat != CELLS || res_valid) begin
      $display("ERROR: %s delivered %0d beats", label, beat);
      errors++;
    end else begin
      $display("%s: %0d beats in %0d cycles", label, beat, last_beat - first_beat + 1);
    end
  endtask

  int seed = 3;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Full rate with res_ready high
    $display("readout at full rate");
    ready_percent = 100;
    start_bank(1'b0);
    wait_beats(1);
    $display("bank_done to first res_valid: %0d cycles", first_valid - done_cycle);
    wait_beats(CELLS);
    if (last_beat - first_beat + 1 != CELLS) begin
      $display("ERROR: %0d cycles for %0d beats at res_ready high", last_beat - first_beat + 1, CELLS);
      errors++;
    end
    expect_complete("full rate");

    // Random res_ready
    $display("readout with random res_ready");
    ready_percent = 50;
    start_bank(1'b1);
    repeat (40 * CELLS) begin
      if (beat < CELLS) begin
        @(negedge clk);
      end
    end
    expect_complete("random ready");

    // Long stall, then full rate again
    $display("readout with a long stall");
    ready_percent = 0;
    start_bank(1'b0);
    repeat (60) @(negedge clk);
    ready_percent = 100;
    wait_beats(CELLS);
    if (last_beat - first_beat + 1 != CELLS) begin
      $display("ERROR: %0d cycles for %0d beats after a stall", last_beat - first_beat + 1, CELLS);
      errors++;
    end
    expect_complete("after stall");

    // Drop in mid-stream, then a normal readout
    $display("readout dropped in mid-stream");
    ready_percent = 70;
    start_bank(1'b1);
    wait_beats(CELLS / 2);
    @(negedge clk);
    res_drop = 1'b1;
    @(negedge clk);
    res_drop = 1'b0;
    repeat (30) @(negedge clk);
    if (beat < CELLS / 2 || beat > CELLS / 2 + 1) begin
      $display("ERROR: %0d beats around a drop at %0d", beat, CELLS / 2);
      errors++;
    end else begin
      $display("dropped after %0d beats", beat);
    end
    start_bank(1'b0);
    wait_beats(CELLS);
    expect_complete("after drop");

    // Drop with the FIFO full
    $display("readout dropped while stalled");
    ready_percent = 0;
    start_bank(1'b1);
    repeat (20) @(negedge clk);
    res_drop = 1'b1;
    @(negedge clk);
    res_drop = 1'b0;
    ready_percent = 100;
    repeat (30) @(negedge clk);
    if (beat != 0) begin
      $display("ERROR: %0d beats after a drop while stalled", beat);
      errors++;
    end
    start_bank(1'b0);
    wait_beats(CELLS);
    expect_complete("after stalled drop");

    // New bank while a readout runs
    $display("new bank during a readout");
    ready_percent = 60;
    start_bank(1'b1);
    wait_beats(CELLS / 4);
    start_bank(1'b0);
    repeat (40 * CELLS) begin
      if (beat < CELLS) begin
        @(negedge clk);
      end
    end
    expect_complete("restarted");

    if (errors == 0) begin
      $display("PASS nrc_bank_unit_readout");
    end else begin
      $display("FAIL nrc_bank_unit_readout: %0d errors", errors);
    end
    $finish;
  end

endmodule
