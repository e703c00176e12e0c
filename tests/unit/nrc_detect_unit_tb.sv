// Detection path unit testbench

module nrc_detect_unit_tb;

  localparam int L = nrc_pkg::LANES;
  localparam int PROFILE = 8 * L;
  localparam int CELLS = 8 * PROFILE;
  localparam int GUARD = nrc_pkg::CFAR_GUARD;
  localparam int WINDOW = nrc_pkg::CFAR_WINDOW;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always #1 clk = ~clk;

  // Stimulus controls
  string test_name;
  int    broken = 0;
  int    link_stall_percent = 20;
  int    out_stall_percent = 30;
  bit    out_hold_low = 1'b0;
  int    errors = 0;

  // Slice models driving the result links
  logic [7:0]       res_valid = '0;
  logic [7:0]       res_frame = '0;
  logic [7:0][63:0] res_data = '0;
  logic [7:0]       res_ready;
  logic             res_drop;
  logic [64:0]      link_queue [8][$];

  // Frame schedule
  logic             frame_end = 1'b0;
  logic             frame_end_parity = 1'b0;
  logic [1:0][79:0] slot_delay = '0;
  logic [1:0][7:0]  slot_scale = '0;
  logic [1:0][31:0] slot_min_level = '0;
  logic [1:0][15:0] slot_frame = '0;

  logic out_valid;
  logic [63:0] out_data;
  logic out_ready = 1'b0;

  // Detection path, wired as in the top
  logic [7:0]       link_valid;
  logic [7:0]       link_frame;
  logic [7:0][63:0] link_data;
  logic [7:0]       link_ready;

  for (genvar slice = 0; slice < 8; slice++) begin : g_link
    nrc_link_slice #(
      .WIDTH (65)
    ) u_link_strip (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .in_valid  (res_valid[slice]),
      .in_data   ({res_frame[slice], res_data[slice]}),
      .in_ready  (res_ready[slice]),
      .out_valid (link_valid[slice]),
      .out_data  ({link_frame[slice], link_data[slice]}),
      .out_ready (link_ready[slice])
    );
  end

  logic        advance;
  logic        cell_valid;
  logic        cell_token;
  logic        cell_drop;
  logic [31:0] cell_i;
  logic [31:0] cell_q;
  logic [2:0]  cell_filter;
  logic [10:0] cell_range;
  logic        cell_start;
  logic        cell_last;
  logic [7:0]  frame_scale;
  logic [31:0] frame_min_level;
  logic [3:0]  frame_tag;
  logic [15:0] token_frame;
  logic        frame_done;
  logic [15:0] sts_overruns;
  logic [15:0] sts_readout_cycles;
  logic [15:0] sts_readout_cells;
  logic [15:0] sts_frames;

  nrc_merge u_merge (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .advance            (advance),
    .link_valid         (link_valid),
    .link_frame         (link_frame),
    .link_data          (link_data),
    .link_ready         (link_ready),
    .res_drop           (res_drop),
    .frame_end          (frame_end),
    .frame_end_parity   (frame_end_parity),
    .slot_delay         (slot_delay),
    .slot_scale         (slot_scale),
    .slot_min_level     (slot_min_level),
    .slot_frame         (slot_frame),
    .cell_valid         (cell_valid),
    .cell_token         (cell_token),
    .cell_drop          (cell_drop),
    .cell_i             (cell_i),
    .cell_q             (cell_q),
    .cell_filter        (cell_filter),
    .cell_range         (cell_range),
    .cell_start         (cell_start),
    .cell_last          (cell_last),
    .frame_scale        (frame_scale),
    .frame_min_level    (frame_min_level),
    .frame_tag          (frame_tag),
    .token_frame        (token_frame),
    .frame_done         (frame_done),
    .sts_overruns       (sts_overruns),
    .sts_readout_cycles (sts_readout_cycles),
    .sts_readout_cells  (sts_readout_cells)
  );

  logic        magnitude_cell;
  logic        magnitude_token;
  logic        magnitude_drop;
  logic [31:0] magnitude;
  logic [2:0]  magnitude_filter;
  logic [10:0] magnitude_range;
  logic        magnitude_start;
  logic        magnitude_last;

  nrc_magnitude u_magnitude (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .advance       (advance),
    .in_cell       (cell_valid),
    .in_token      (cell_token),
    .in_drop       (cell_drop),
    .in_i          (cell_i),
    .in_q          (cell_q),
    .in_filter     (cell_filter),
    .in_range      (cell_range),
    .in_start      (cell_start),
    .in_last       (cell_last),
    .out_cell      (magnitude_cell),
    .out_token     (magnitude_token),
    .out_drop      (magnitude_drop),
    .out_magnitude (magnitude),
    .out_filter    (magnitude_filter),
    .out_range     (magnitude_range),
    .out_start     (magnitude_start),
    .out_last      (magnitude_last)
  );

  logic        decided_cell;
  logic        decided_token;
  logic        decided_drop;
  logic        decided_detect;
  logic [31:0] decided_magnitude;
  logic [2:0]  decided_filter;
  logic [10:0] decided_range;
  logic        decided_start;
  logic        decided_last;

  nrc_cfar u_cfar (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .advance         (advance),
    .in_cell         (magnitude_cell),
    .in_token        (magnitude_token),
    .in_drop         (magnitude_drop),
    .in_magnitude    (magnitude),
    .in_filter       (magnitude_filter),
    .in_range        (magnitude_range),
    .in_start        (magnitude_start),
    .in_last         (magnitude_last),
    .frame_scale     (frame_scale),
    .frame_min_level (frame_min_level),
    .out_cell        (decided_cell),
    .out_token       (decided_token),
    .out_drop        (decided_drop),
    .out_detect      (decided_detect),
    .out_magnitude   (decided_magnitude),
    .out_filter      (decided_filter),
    .out_range       (decided_range),
    .out_start       (decided_start),
    .out_last        (decided_last)
  );

  logic        word_valid;
  logic [63:0] word_data;

  nrc_rle u_rle (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .advance      (advance),
    .in_cell      (decided_cell),
    .in_token     (decided_token),
    .in_drop      (decided_drop),
    .in_detect    (decided_detect),
    .in_magnitude (decided_magnitude),
    .in_filter    (decided_filter),
    .in_range     (decided_range),
    .in_start     (decided_start),
    .in_last      (decided_last),
    .frame_tag    (frame_tag),
    .token_frame  (token_frame),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .frame_done   (frame_done),
    .sts_frames   (sts_frames)
  );

  nrc_outlink u_outlink (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .word_data  (word_data),
    .advance    (advance),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  // Drive each link like a slice readout, with random gaps
  always @(posedge clk) begin
    for (int link = 0; link < 8; link++) begin
      if (rst) begin
        res_valid[link] <= 1'b0;
      end else begin
        automatic bit transfer = res_valid[link] & res_ready[link];
        if (transfer) begin
          void'(link_queue[link].pop_front());
        end
        if (res_drop) begin
          link_queue[link].delete();
        end
        if (res_valid[link] & ~transfer & ~res_drop) begin
          res_valid[link] <= 1'b1;
        end else if ((link_queue[link].size() > 0) && ($urandom_range(99) >= link_stall_percent)) begin
          res_valid[link] <= 1'b1;
          {res_frame[link], res_data[link]} <= link_queue[link][0];
        end else begin
          res_valid[link] <= 1'b0;
        end
      end
    end
  end

  // Toggle out_ready in random bursts
  int out_burst = 0;

  always @(posedge clk) begin
    if (out_hold_low) begin
      out_ready <= 1'b0;
    end else if (out_stall_percent == 0) begin
      out_ready <= 1'b1;
    end else if (out_burst == 0) begin
      out_ready <= $urandom_range(99) >= out_stall_percent;
      out_burst <= $urandom_range(6);
    end else begin
      out_burst <= out_burst - 1;
    end
  end

  // Frame contents and the expected words
  logic signed [31:0] frame_i [8][8][L];
  logic signed [31:0] frame_q [8][8][L];
  int                 frame_delay [8];
  int                 frame_scale_value;
  longint             frame_min_value;

  logic [63:0] expected_runs [$];
  int          expected_count [$];
  int          expected_number [$];
  bit          expected_may_drop [$];
  int          expected_total = 0;

  function automatic longint unsigned magnitude_of(logic signed [31:0] i, logic signed [31:0] q);
    longint unsigned abs_i;
    longint unsigned abs_q;
    abs_i = (i < 0) ? longint'(-longint'(i)) : longint'(i);
    abs_q = (q < 0) ? longint'(-longint'(q)) : longint'(q);
    return (abs_i > abs_q) ? abs_i + (abs_q >> 1) : abs_q + (abs_i >> 1);
  endfunction

  // Compute the run words of the current frame directly from the definition
  function automatic void model_frame(int number, bit may_drop);
    longint unsigned mag [PROFILE];
    int              segment [PROFILE];
    int              range_of [PROFILE];
    bit              detect [PROFILE];
    int              count = 0;
    for (int filter = 0; filter < 8; filter++) begin
      int seg = 0;
      for (int slice = 0; slice < 8; slice++) begin
        for (int lane = 0; lane < L; lane++) begin
          int index = slice * L + lane;
          if (lane == 0 && slice > 0 && frame_delay[slice] != frame_delay[slice-1] + L) begin
            seg++;
          end
          mag[index] = magnitude_of(frame_i[filter][slice][lane], frame_q[filter][slice][lane]);
          segment[index] = seg;
          range_of[index] = frame_delay[slice] + lane;
        end
      end
      for (int index = 0; index < PROFILE; index++) begin
        longint unsigned n = 0;
        longint unsigned sum = 0;
        for (int other = 0; other < PROFILE; other++) begin
          int distance = (other > index) ? other - index : index - other;
          if (distance >= GUARD + 1 && distance <= GUARD + WINDOW && segment[other] == segment[index]) begin
            n++;
            sum += mag[other];
          end
        end
        detect[index] = (n > 0) && (mag[index] > longint'(frame_min_value)) && (16 * n * mag[index] > longint'(frame_scale_value) * sum);
      end
      begin
        bit              open = 0;
        int              start = 0;
        int              length = 0;
        longint unsigned peak = 0;
        for (int index = 0; index <= PROFILE; index++) begin
          bit continues = (index < PROFILE) && detect[index] && open && segment[index] == segment[index-1];
          if (open && !continues) begin
            expected_runs.push_back({2'b01, 4'(number), 3'(filter), 11'(start), 8'(length), 4'b0, 32'(peak)});
            count++;
            open = 0;
          end
          if (index < PROFILE && detect[index]) begin
            if (continues) begin
              length++;
              peak = (mag[index] > peak) ? mag[index] : peak;
            end else begin
              open = 1;
              start = range_of[index];
              length = 1;
              peak = mag[index];
            end
          end
        end
      end
    end
    expected_count.push_back(count);
    expected_number.push_back(number);
    expected_may_drop.push_back(may_drop);
    expected_total += count;
  endfunction

  // Fill a frame with noise and targets
  function automatic void generate_frame(bit profile_end_targets);
    for (int filter = 0; filter < 8; filter++) begin
      for (int slice = 0; slice < 8; slice++) begin
        for (int lane = 0; lane < L; lane++) begin
          frame_i[filter][slice][lane] = 32'($signed($urandom_range(2000)) - 1000);
          frame_q[filter][slice][lane] = 32'($signed($urandom_range(2000)) - 1000);
        end
      end
      for (int target = 0; target < 6; target++) begin
        int index = $urandom_range(PROFILE - 1);
        int width = $urandom_range(1, 4);
        int level = $urandom_range(4000, 1 << 20);
        for (int position = index; position < index + width && position < PROFILE; position++) begin
          frame_i[filter][position / L][position % L] = 32'(level + $urandom_range(level / 2));
        end
      end
      if (profile_end_targets) begin
        frame_i[filter][7][L-1] = 32'sd300000;
        frame_i[filter][7][L-2] = -32'sd250000;
        frame_q[filter][3][L-1] = 32'sd200000;
        frame_q[filter][4][0] = 32'sd210000;
      end
      if ($urandom_range(9) == 0) begin
        frame_i[filter][$urandom_range(7)][$urandom_range(L-1)] = 32'h8000_0000;
      end
      if ($urandom_range(9) == 0) begin
        frame_q[filter][$urandom_range(7)][$urandom_range(L-1)] = 32'h7FFF_FFFF;
      end
    end
    frame_scale_value = $urandom_range(40, 160);
    frame_min_value = longint'($urandom_range(3000));
  endfunction

  // Write the frame slot, as the ingress does at a sof
  task automatic write_slot(int number);
    @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      slot_delay[number % 2][10*slice +: 10] <= 10'(frame_delay[slice]);
    end
    slot_scale[number % 2] <= 8'(frame_scale_value);
    slot_min_level[number % 2] <= 32'(frame_min_value);
    slot_frame[number % 2] <= 16'(number);
  endtask

  task automatic pulse_frame_end(int number);
    @(posedge clk);
    frame_end <= 1'b1;
    frame_end_parity <= number[0];
    @(posedge clk);
    frame_end <= 1'b0;
  endtask

  // Queue the finished bank on every link, optionally with one stale beat ahead of it
  task automatic push_bank(int number, bit stale_first);
    for (int link = 0; link < 8; link++) begin
      if (stale_first && link == 3) begin
        link_queue[link].push_back({~number[0], 64'hDEAD_BEEF_0BAD_F00D});
      end
      for (int filter = 0; filter < 8; filter++) begin
        for (int lane = 0; lane < L; lane++) begin
          link_queue[link].push_back({number[0], frame_q[filter][link][lane], frame_i[filter][link][lane]});
        end
      end
    end
    // Corrupt one cell after the expected words were computed
    if (broken == 1) begin
      link_queue[2][5] = {number[0], 32'd0, 32'd9000000};
    end
  endtask

  // Check every output word against the expected runs and trailers
  int trailers_seen = 0;
  int drops_seen = 0;
  int runs_seen = 0;
  int run_base = 0;

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (out_data[63:62] == 2'b01) begin
        if (trailers_seen >= expected_count.size()) begin
          $display("ERROR run word %h with no frame expected", out_data);
          errors++;
        end else if (runs_seen >= expected_count[trailers_seen]) begin
          $display("ERROR extra run word %h in frame %0d", out_data, expected_number[trailers_seen]);
          errors++;
        end else if (out_data !== expected_runs[run_base + runs_seen]) begin
          $display("ERROR frame %0d run %0d: got %h, expected %h", expected_number[trailers_seen], runs_seen,
                   out_data, expected_runs[run_base + runs_seen]);
          errors++;
        end
        runs_seen++;
      end else if (out_data[63:62] == 2'b10) begin
        if (trailers_seen >= expected_count.size()) begin
          $display("ERROR trailer %h with no frame expected", out_data);
          errors++;
        end else begin
          automatic int number = expected_number[trailers_seen];
          automatic bit overrun = out_data[57];
          if (out_data[15:0] != 16'(number) || out_data[61:58] != 4'(number)) begin
            $display("ERROR trailer %h names the wrong frame, expected %0d", out_data, number);
            errors++;
          end
          if (overrun && !expected_may_drop[trailers_seen]) begin
            $display("ERROR frame %0d reported an overrun", number);
            errors++;
          end
          if (!overrun && runs_seen != expected_count[trailers_seen]) begin
            $display("ERROR frame %0d ended after %0d of %0d runs", number, runs_seen, expected_count[trailers_seen]);
            errors++;
          end
          if (out_data[47:32] != 16'(runs_seen) || out_data[56:48] != '0 || out_data[31:16] != '0) begin
            $display("ERROR trailer %h, %0d runs were sent", out_data, runs_seen);
            errors++;
          end
          $display("  trailer of frame %0d: %0d runs%s", number, runs_seen, overrun ? ", overrun" : "");
          drops_seen += overrun;
          run_base += expected_count[trailers_seen];
          runs_seen = 0;
          trailers_seen++;
        end
      end else begin
        $display("ERROR unknown word %h", out_data);
        errors++;
      end
    end
  end

  task automatic wait_trailers(int count);
    int cycles = 0;
    while (trailers_seen < count) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) begin
        $display("ERROR timeout waiting for trailer %0d", count);
        errors++;
        break;
      end
    end
  endtask

  task automatic set_delays(string kind);
    int base = $urandom_range(0, 1016 - 8 * L);
    for (int slice = 0; slice < 8; slice++) begin
      frame_delay[slice] = base + slice * L;
    end
    if (kind == "gap") begin
      frame_delay[3] = frame_delay[3] + 1;
      frame_delay[6] = (frame_delay[5] + 400) % 1000;
      frame_delay[7] = frame_delay[6] + L;
    end else if (kind == "overlap") begin
      frame_delay = '{100, 92, 300, 300, 10, 10 + L, 10 + 2 * L, 1016};
    end
  endtask

  // Run one frame through in full
  task automatic run_frame(int number, string kind, bit profile_end_targets, bit stale_first);
    set_delays(kind);
    generate_frame(profile_end_targets);
    model_frame(number, 1'b0);
    write_slot(number);
    pulse_frame_end(number);
    repeat ($urandom_range(3, 20)) @(posedge clk);
    push_bank(number, stale_first);
    wait_trailers(expected_count.size());
  endtask

  int frame_number = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "adjacent";
    end
    void'($value$plusargs("break=%d", broken));
    $display("detect unit test %s%s", test_name, broken != 0 ? " with a broken input" : "");
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    if (test_name == "adjacent" || test_name == "gap" || test_name == "overlap") begin
      for (int frame = 0; frame < 3; frame++) begin
        $display("  frame %0d with %s gates", frame_number, test_name);
        run_frame(frame_number, test_name, 1'b0, frame == 1);
        frame_number++;
      end
    end else if (test_name == "flat") begin
      // Put every cell exactly on the threshold at scale 16, then just above and below it
      for (int frame = 0; frame < 3; frame++) begin
        $display("  frame %0d with a flat profile at scale %0d", frame_number, 15 + frame);
        set_delays(frame == 1 ? "gap" : "adjacent");
        for (int filter = 0; filter < 8; filter++) begin
          for (int slice = 0; slice < 8; slice++) begin
            for (int lane = 0; lane < L; lane++) begin
              frame_i[filter][slice][lane] = (filter == 3) ? -32'sd2147483647 : 32'sd1000;
              frame_q[filter][slice][lane] = (filter == 5) ? 32'sd2147483647 : -32'sd1000;
            end
          end
        end
        frame_scale_value = 15 + frame;
        frame_min_value = 0;
        model_frame(frame_number, 1'b0);
        write_slot(frame_number);
        pulse_frame_end(frame_number);
        repeat (5) @(posedge clk);
        push_bank(frame_number, 1'b0);
        wait_trailers(expected_count.size());
        frame_number++;
      end
    end else if (test_name == "profile_end") begin
      for (int frame = 0; frame < 2; frame++) begin
        $display("  frame %0d with targets at profile and segment ends", frame_number);
        run_frame(frame_number, frame == 0 ? "adjacent" : "gap", 1'b1, 1'b0);
        frame_number++;
      end
    end else if (test_name == "overrun") begin
      // One normal frame
      $display("  frame %0d in full", frame_number);
      run_frame(frame_number, "adjacent", 1'b0, 1'b0);
      frame_number++;

      // Stall the output in mid-frame and close the next frame at the ingress
      $display("  frame %0d dropped in mid-readout", frame_number);
      set_delays("gap");
      generate_frame(1'b0);
      model_frame(frame_number, 1'b1);
      write_slot(frame_number);
      pulse_frame_end(frame_number);
      push_bank(frame_number, 1'b0);
      repeat (400) @(posedge clk);
      out_hold_low = 1'b1;
      repeat (200) @(posedge clk);
      set_delays("adjacent");
      generate_frame(1'b0);
      write_slot(frame_number + 1);
      pulse_frame_end(frame_number + 1);
      model_frame(frame_number + 1, 1'b0);
      // Overwrite the dropped frame's slot while its cells are still in the pipeline
      begin
        int keep_delay [8] = frame_delay;
        frame_delay = '{0, 0, 0, 0, 0, 0, 0, 0};
        write_slot(frame_number + 2);
        frame_delay = keep_delay;
      end
      repeat (20) @(posedge clk);
      push_bank(frame_number + 1, 1'b0);
      repeat (50) @(posedge clk);
      out_hold_low = 1'b0;
      wait_trailers(expected_count.size());
      frame_number += 2;

      // Two drops in a row while the output is stalled
      $display("  frames %0d and %0d dropped with the output stalled", frame_number, frame_number + 1);
      set_delays("adjacent");
      generate_frame(1'b0);
      model_frame(frame_number, 1'b1);
      write_slot(frame_number);
      pulse_frame_end(frame_number);
      push_bank(frame_number, 1'b0);
      repeat (300) @(posedge clk);
      out_hold_low = 1'b1;
      repeat (300) @(posedge clk);
      set_delays("overlap");
      generate_frame(1'b0);
      model_frame(frame_number + 1, 1'b1);
      write_slot(frame_number + 1);
      pulse_frame_end(frame_number + 1);
      repeat (20) @(posedge clk);
      push_bank(frame_number + 1, 1'b0);
      repeat (300) @(posedge clk);
      set_delays("gap");
      generate_frame(1'b1);
      write_slot(frame_number + 2);
      pulse_frame_end(frame_number + 2);
      model_frame(frame_number + 2, 1'b0);
      repeat (20) @(posedge clk);
      push_bank(frame_number + 2, 1'b0);
      repeat (100) @(posedge clk);
      out_hold_low = 1'b0;
      wait_trailers(expected_count.size());
      frame_number += 3;
      if (drops_seen != 3 || sts_overruns != 16'd3) begin
        $display("ERROR expected 3 overruns, saw %0d trailers with the flag and a count of %0d", drops_seen, sts_overruns);
        errors++;
      end
    end else if (test_name == "throughput") begin
      link_stall_percent = (broken != 0) ? 20 : 0;
      out_stall_percent = 0;
      broken = 0;
      for (int frame = 0; frame < 2; frame++) begin
        $display("  frame %0d with out_ready high", frame_number);
        run_frame(frame_number, "adjacent", 1'b0, 1'b0);
        frame_number++;
        $display("  READOUT_CYCLES %0d READOUT_CELLS %0d", sts_readout_cycles, sts_readout_cells);
        if (sts_readout_cells != 16'(CELLS)) begin
          $display("ERROR READOUT_CELLS %0d, expected %0d", sts_readout_cells, CELLS);
          errors++;
        end
        if (int'(sts_readout_cycles) * 100 > CELLS * 105) begin
          $display("ERROR READOUT_CYCLES %0d is over 1.05 cycles a cell", sts_readout_cycles);
          errors++;
        end
      end
    end else begin
      $display("ERROR unknown test %s", test_name);
      errors++;
    end

    repeat (50) @(posedge clk);
    if (trailers_seen != expected_count.size() || sts_frames != 16'(trailers_seen)) begin
      $display("ERROR %0d trailers seen, %0d expected, FRAMES %0d", trailers_seen, expected_count.size(), sts_frames);
      errors++;
    end
    if (out_valid) begin
      $display("ERROR words left after the last trailer");
      errors++;
    end
    $display("  %0d run words expected over %0d frames", expected_total, expected_count.size());
    if (errors == 0) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
