// Reference delay line

module nrc_refdelay (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  // Transmit samples from the west edge register
  input  logic        smp_valid,
  input  logic [3:0]  smp_tx_i,
  input  logic [3:0]  smp_tx_q,

  // Start delay
  input  logic [9:0]  cfg_delay,
  input  logic        delay_hold,

  // Reference tx[n - d] for lane 0, two cycles after sample n
  output logic [3:0]  ref_tx_i,
  output logic [3:0]  ref_tx_q,

  // BIST access to the reference SRAM
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata_bit,
  output logic [31:0] bist_rdata_ref
);

  // Delays below BYPASS_DEPTH are taken from the sample history, because the word that holds
  // tx[n - d] is not complete and written before sample n arrives.
  localparam int BYPASS_DEPTH = 8;

  logic [7:0]  sample;
  logic [9:0]  delay_q;
  logic [9:0]  delay_next;
  logic [10:0] write_count_q;
  logic [10:0] write_count_next;
  logic [23:0] pack_q;
  logic        write_request;
  logic [31:0] write_word;
  logic [7:0]  history_q [BYPASS_DEPTH-1];
  logic [7:0]  window [BYPASS_DEPTH];
  logic [10:0] read_count_q;
  logic        bypass_q;
  logic [2:0]  bypass_select_q;
  logic        read_trigger;
  logic [10:0] read_first;
  logic        read_wait_q;
  logic [10:0] read_wait_first_q;
  logic        read_now;
  logic [10:0] read_sample;
  logic [7:0]  read_address;
  logic [7:0]  func_address;
  logic [31:0] read_word;
  logic [31:8] current_word_q;
  logic [7:0]  memory_reference;
  logic [7:0]  reference;
  logic [7:0]  reference_stage_q;
  logic [7:0]  reference_out_q;

  assign sample = {smp_tx_q, smp_tx_i};

  // Freeze the active delay while a frame is open
  assign delay_next = delay_hold ? delay_q : cfg_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_q <= '0;
    end else begin
      delay_q <= delay_next;
    end
  end

  // Count samples
  // Bit 10 only extends the distance checks below past one pass of the memory.
  assign write_count_next = write_count_q + {10'd0, smp_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count_q <= '0;
    end else begin
      write_count_q <= write_count_next;
    end
  end

  // Pack four samples into a word
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      case (write_count_q[1:0])
        2'd0: pack_q[7:0] <= sample;
        2'd1: pack_q[15:8] <= sample;
        2'd2: pack_q[23:16] <= sample;
        default: ;
      endcase
    end
  end

  // Write the word with its fourth sample
  assign write_request = smp_valid & (write_count_q[1:0] == 2'd3);
  assign write_word = {sample, pack_q};

  // Keep the last samples for short delays
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      history_q[0] <= sample;
      for (int k = 1; k < BYPASS_DEPTH - 1; k++) begin
        history_q[k] <= history_q[k-1];
      end
    end
  end

  always_comb begin
    window[0] = sample;
    for (int k = 1; k < BYPASS_DEPTH; k++) begin
      window[k] = history_q[k-1];
    end
  end

  // Track the reference sample m = n - d of the incoming sample n
  // These three registers load together from delay_next, so they always agree with delay_q.
  always_ff @(posedge clk) begin
    read_count_q <= write_count_next - {1'b0, delay_next};
    bypass_q <= (delay_next < 10'(BYPASS_DEPTH));
    bypass_select_q <= delay_next[2:0];
  end

  // Fetch the next word when m enters a word
  // A write takes the port first. The read then goes one cycle later, which the schedule
  // allows because its data is needed four samples after the request. While the delay is
  // steady no trigger can meet a waiting read. In the first cycle of a new delay one can: the
  // waiting read of the old delay takes the port and the new trigger's word is not fetched, so
  // the references of the first samples after the change are wrong. Every delay change is
  // followed by the hold-back of the next frame start, which these samples leave long before.
  assign read_trigger = smp_valid & ~bypass_q & (read_count_q[1:0] == 2'd0);
  assign read_first = read_count_q + 11'd4;
  assign read_now = (read_trigger | read_wait_q) & ~write_request;
  assign read_sample = read_wait_q ? read_wait_first_q : read_first;
  assign read_address = read_sample[9:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait_q <= 1'b0;
    end else begin
      read_wait_q <= (read_trigger | read_wait_q) & write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_trigger) begin
      read_wait_first_q <= read_first;
    end
  end

  // Reference SRAM
  assign func_address = write_request ? write_count_q[9:2] : read_address;

  nrc_sram #(
    .WIDTH (32)
  ) u_sram (
    .clk        (clk),
    .rst        (core_rst),
    .func_ce    (write_request | read_now),
    .func_we    (write_request),
    .func_addr  (func_address),
    .func_wdata (write_word),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_wdata_bit}}),
    .rdata      (read_word)
  );

  assign bist_rdata_ref = read_word;

  // Hold the word being consumed
  // The SRAM output register holds the next word until the next read completes.
  always_ff @(posedge clk) begin
    if (smp_valid & (read_count_q[1:0] == 2'd0)) begin
      current_word_q <= read_word[31:8];
    end
  end

  // Select the reference sample
  always_comb begin
    case (read_count_q[1:0])
      2'd0: memory_reference = read_word[7:0];
      2'd1: memory_reference = current_word_q[15:8];
      2'd2: memory_reference = current_word_q[23:16];
      default: memory_reference = current_word_q[31:24];
    endcase
  end

  assign reference = bypass_q ? window[bypass_select_q] : memory_reference;

  // Match the receive fan-out depth
  always_ff @(posedge clk) begin
    reference_stage_q <= reference;
    reference_out_q <= reference_stage_q;
  end

  assign ref_tx_i = reference_out_q[3:0];
  assign ref_tx_q = reference_out_q[7:4];

  // Check the memory schedule
  // A read of the word starting at sample f is legal only after its fourth sample was written
  // (distance 4) and before sample f + 1027 overwrites it in the next pass.
  logic [10:0] read_distance;

  assign read_distance = write_count_q - read_sample;

  // The checks start at the first reset, since the state before it is arbitrary: a gate-level
  // simulation from a random start otherwise stops at the first clock edge. They are simulation
  // checks, which synthesis skips.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  logic [9:0] delay_before_q;

  always_ff @(posedge clk) begin
    delay_before_q <= delay_q;
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (!rst && reset_seen && !bist_sel && read_now) begin
      assert (read_distance >= 11'd4);
      assert (read_distance <= 11'd1027);
    end
    // A trigger may meet a waiting read only in the first cycle of a new delay (above).
    if (!rst && reset_seen && delay_q == delay_before_q) begin
      assert (!(read_trigger && read_wait_q));
    end
  end
`endif

endmodule
