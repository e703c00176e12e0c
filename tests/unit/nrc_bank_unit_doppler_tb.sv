// Doppler bank and readout unit test

module nrc_bank_unit_doppler_tb #(
  parameter int LANES = nrc_pkg::LANES
);

  localparam int CELLS = nrc_pkg::FILTERS * LANES;
  localparam int BLOCKS = nrc_pkg::FRAME_BLOCKS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Design under test
  logic        blk_valid = 1'b0;
  logic        blk_ready;
  logic [23:0] blk_i = '0;
  logic [23:0] blk_q = '0;
  logic [4:0]  blk_lane = '0;
  logic [3:0]  blk_block = '0;
  logic        blk_parity = 1'b0;
  logic        bank_done;
  logic        bank_done_parity;
  logic        rd_en;
  logic        rd_bank;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;
  logic        res_valid;
  logic        res_frame;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        res_drop = 1'b0;
  logic [63:0] bist_rdata_bank0;
  logic [63:0] bist_rdata_bank1;

  nrc_doppler #(
    .LANES (LANES)
  ) u_doppler (
    .clk              (clk),
    .rst              (rst),
    .core_rst         (rst),
    .test_mode        (1'b0),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_i            (blk_i),
    .blk_q            (blk_q),
    .blk_lane         (blk_lane),
    .blk_block        (blk_block),
    .blk_parity       (blk_parity),
    .bank_done        (bank_done),
    .bank_done_parity (bank_done_parity),
    .rd_en            (rd_en),
    .rd_bank          (rd_bank),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .bist_sel         (1'b0),
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (8'd0),
    .bist_wdata_bit   (1'b0),
    .bist_rdata_bank0 (bist_rdata_bank0),
    .bist_rdata_bank1 (bist_rdata_bank1)
  );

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

  // Reference model of the two banks
  int cos_table [16] = '{2047, 1892, 1448, 784, 0, -784, -1448, -1892, -2047, -1892, -1448, -784, 0, 784, 1448, 1892};
  int sin_table [16] = '{0, 784, 1448, 1892, 2047, 1892, 1448, 784, 0, -784, -1448, -1892, -2047, -1892, -1448, -784};

  logic [31:0] model_i [2][256];
  logic [31:0] model_q [2][256];
  logic [63:0] finished [2][256];

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic model_update(input logic [23:0] xi_bits, input logic [23:0] xq_bits, input int lane,
                              input int block, input int parity);
    longint xi;
    longint xq;
    longint re;
    longint im;
    int m;
    int address;
    xi = longint'(signed'(xi_bits));
    xq = longint'(signed'(xq_bits));
    for (int f = 0; f < 8; f++) begin
      m = ((f - 4) * block) & 15;
      re = xi * cos_table[m] + xq * sin_table[m];
      im = xq * cos_table[m] - xi * sin_table[m];
      re = (re + 1024) >>> 11;
      im = (im + 1024) >>> 11;
      address = f * LANES + lane;
      if (block == 0) begin
        model_i[parity][address] = 32'(re);
        model_q[parity][address] = 32'(im);
      end else begin
        model_i[parity][address] = model_i[parity][address] + 32'(re);
        model_q[parity][address] = model_q[parity][address] + 32'(im);
      end
    end
  endtask

  // Update the model on every accepted result
  int accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  longint worst_wait = 0;
  longint wait_cycles = 0;

  always @(posedge clk) begin
    if (!rst && blk_valid) begin
      if (blk_ready) begin
        model_update(blk_i, blk_q, int'(blk_lane), int'(blk_block), int'(blk_parity));
        accepted++;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        if (wait_cycles + 1 > worst_wait) begin
          worst_wait = wait_cycles + 1;
        end
        wait_cycles = 0;
      end else begin
        wait_cycles++;
      end
    end
  end

  // Watch the bank ports: the first write after reset, and no read of a cell before its own write
  logic pending [2][256];
  longint first_write = -1;

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        pending[b][a] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (u_doppler.doppler_read) begin
        if (pending[u_doppler.run_parity][u_doppler.run_addr]) begin
          $display("ERROR: bank %0d cell %0d read before its previous write", u_doppler.run_parity, u_doppler.run_addr);
          errors++;
        end
        pending[u_doppler.run_parity][u_doppler.run_addr] = 1'b1;
      end
      if (u_doppler.doppler_read && u_doppler.s5_valid) begin
        $display("ERROR: Doppler read and write on the port in the same cycle %0d", cycle);
        errors++;
      end
      if (u_doppler.s5_valid) begin
        pending[u_doppler.s5_bank][u_doppler.s5_addr] = 1'b0;
        if (first_write < 0) begin
          first_write = cycle;
        end
      end
      if (rd_en && ((rd_bank && u_doppler.doppler_ce1) || (!rd_bank && u_doppler.doppler_ce0))) begin
        $display("ERROR: readout request to bank %0d collides with a Doppler access", rd_bank);
        errors++;
      end
    end
  end

  // Snapshot a bank when it is reported finished
  int done_count = 0;
  longint done_cycle = -1;
  logic expect_parity = 1'b0;

  always @(posedge clk) begin
    if (!rst && bank_done) begin
      if (bank_done_parity != expect_parity) begin
        $display("ERROR: bank_done parity %0d, expected %0d", bank_done_parity, expect_parity);
        errors++;
      end
      for (int a = 0; a < 256; a++) begin
        finished[bank_done_parity][a] = {model_q[bank_done_parity][a], model_i[bank_done_parity][a]};
      end
      expect_parity = ~expect_parity;
      done_count++;
      done_cycle = cycle;
    end
  end

  // Check the result link
  int beat = 0;
  int beat_frame = 0;
  longint first_beat = -1;
  longint last_beat = -1;
  longint first_valid = -1;
  logic readout_open = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic previous_drop = 1'b0;
  logic [63:0] previous_data = '0;
  int readout_beats [8];
  longint readout_cycles [8];
  longint readout_latency [8];
  int readout_index = -1;

  always @(posedge clk) begin
    if (!rst) begin
      if (bank_done) begin
        readout_index++;
        readout_beats[readout_index] = 0;
        readout_cycles[readout_index] = 0;
        readout_latency[readout_index] = -1;
        beat = 0;
        beat_frame = int'(bank_done_parity);
        readout_open = 1'b1;
        first_beat = -1;
        first_valid = -1;
      end else begin
        if (previous_valid && !previous_ready && !previous_drop && (!res_valid || res_data != previous_data)) begin
          $display("ERROR: beat withdrawn or changed without a transfer at cycle %0d", cycle);
          errors++;
        end
        if (previous_drop && res_valid) begin
          $display("ERROR: res_valid high in the cycle after res_drop, cycle %0d", cycle);
          errors++;
        end
        if (res_valid && first_valid < 0) begin
          first_valid = cycle;
          readout_latency[readout_index] = first_valid - done_cycle;
        end
        if (readout_open && first_beat >= 0 && beat < CELLS && res_ready && !res_valid) begin
          $display("ERROR: bubble at beat %0d with res_ready high, cycle %0d", beat, cycle);
          errors++;
        end
        if (res_valid && res_ready) begin
          if (!readout_open || beat >= CELLS) begin
            $display("ERROR: beat outside a readout at cycle %0d", cycle);
            errors++;
          end else if (res_frame != beat_frame[0] || res_data != finished[beat_frame][beat]) begin
            $display("ERROR: frame %0d cell %0d got %h frame %0d, expected %h", beat_frame, beat, res_data,
                     res_frame, finished[beat_frame][beat]);
            errors++;
          end
          if (first_beat < 0) begin
            first_beat = cycle;
          end
          last_beat = cycle;
          beat++;
          readout_beats[readout_index] = beat;
          readout_cycles[readout_index] = last_beat - first_beat + 1;
        end
        if (res_drop) begin
          readout_open = 1'b0;
        end
      end
      previous_valid = res_valid;
      previous_ready = res_ready;
      previous_data = res_data;
      previous_drop = res_drop;
    end
  end

  // Send one frame of block results, lanes L-1 down to 0
  task automatic random_value(output logic [23:0] value);
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      value = 24'h800000;
    end else if (pick == 1) begin
      value = 24'h7fffff;
    end else begin
      value = 24'($signed($urandom_range(0, 2 ** 22)) - (2 ** 21));
    end
  endtask

  task automatic send_result(input int lane, input int block, input int parity);
    logic [23:0] value_i;
    logic [23:0] value_q;
    int gap;
    random_value(value_i);
    random_value(value_q);
    @(negedge clk);
    blk_valid = 1'b1;
    blk_i = value_i;
    blk_q = value_q;
    blk_lane = 5'(lane);
    blk_block = 4'(block);
    blk_parity = 1'(parity);
    while (!blk_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 20) : 0;
    if (gap > 0) begin
      @(negedge clk);
      blk_valid = 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
  endtask

  task automatic send_frame(input int parity, input int repeat_block);
    for (int b = 0; b < BLOCKS; b++) begin
      for (int r = LANES - 1; r >= 0; r--) begin
        send_result(r, b, parity);
        if (b == repeat_block && r == LANES / 2) begin
          send_result(r, b, parity);
        end
      end
      @(negedge clk);
      blk_valid = 1'b0;
      repeat ($urandom_range(0, 40)) begin
        @(negedge clk);
      end
    end
  endtask

  // Drive res_ready: always high, random, or random with a drop
  int ready_mode = 0;
  int drop_at = -1;

  always @(negedge clk) begin
    res_drop = 1'b0;
    if (ready_mode == 0) begin
      res_ready = 1'b1;
    end else begin
      res_ready = ($urandom_range(0, 99) < 60);
      if (ready_mode == 2 && readout_open && beat == drop_at && res_valid) begin
        res_drop = 1'b1;
        res_ready = 1'b0;
        ready_mode = 1;
      end
    end
  end

  // Compare a bank directly with the model
  task automatic check_bank(input int parity);
    logic [63:0] word;
    for (int a = 0; a < CELLS; a++) begin
      if (parity == 0) begin
        word = u_doppler.u_bank0.g_256x64.u_macro.mem[a];
      end else begin
        word = u_doppler.u_bank1.g_256x64.u_macro.mem[a];
      end
      if (word != {model_q[parity][a], model_i[parity][a]}) begin
        $display("ERROR: bank %0d cell %0d holds %h, expected %h", parity, a, word,
                 {model_q[parity][a], model_i[parity][a]});
        errors++;
      end
    end
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Frame 0, then frame 1 while frame 0 finishes and is read out at full rate
    $display("frame 0 (parity 0)");
    send_frame(0, -1);
    $display("frame 1 (parity 1), readout of frame 0 with res_ready high");
    send_frame(1, -1);

    // Frame 2 with a repeated result, readout of frame 1 with random res_ready
    ready_mode = 1;
    $display("frame 2 (parity 0), readout of frame 1 with random res_ready");
    send_frame(0, 5);
    check_bank(1);

    // Frame 3, readout of frame 2 dropped in mid-stream
    ready_mode = 2;
    drop_at = CELLS / 3;
    $display("frame 3 (parity 1), readout of frame 2 dropped at beat %0d", drop_at);
    send_frame(1, -1);
    check_bank(0);

    // Readout of frame 3 to its end
    repeat (4 * CELLS) @(negedge clk);
    check_bank(1);

    // Check the four readouts
    if (readout_index != 3) begin
      $display("ERROR: %0d readouts started, expected 4", readout_index + 1);
      errors++;
    end
    for (int k = 0; k <= readout_index && k < 8; k++) begin
      $display("readout %0d: %0d beats in %0d cycles, bank_done to first res_valid %0d cycles", k,
               readout_beats[k], readout_cycles[k], readout_latency[k]);
    end
    if (readout_beats[0] != CELLS || readout_cycles[0] != CELLS) begin
      $display("ERROR: readout 0 at res_ready high is not one beat per cycle");
      errors++;
    end
    if (readout_beats[1] != CELLS || readout_beats[3] != CELLS || readout_beats[2] != drop_at) begin
      $display("ERROR: wrong beat counts");
      errors++;
    end
    $display("latency: first accept to first write %0d cycles", first_write - first_accept);

    $display("%0d results, worst wait for blk_ready %0d cycles", accepted, worst_wait);
    if (worst_wait > 16) begin
      $display("ERROR: a result waited more than 16 cycles");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS nrc_bank_unit_doppler");
    end else begin
      $display("FAIL nrc_bank_unit_doppler: %0d errors", errors);
    end
    $finish;
  end

endmodule
