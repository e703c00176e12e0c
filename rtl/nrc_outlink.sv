// Output link

module nrc_outlink #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Words from the run-length coder
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        advance,

  // Output port
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [63:0]             fifo_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic                    advance_q;
  logic                    fifo_write;
  logic                    fifo_read;
  logic                    stage_ready;

  assign fifo_write = advance_q & word_valid;
  assign fifo_read = (count_q != '0) & stage_ready;

  // Track the FIFO fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (fifo_read) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (fifo_write & ~fifo_read) begin
        count_q <= count_q + 1'b1;
      end else if (~fifo_write & fifo_read) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    nrc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (fifo_write & (write_pointer_q == POINTER_BITS'(entry))),
      .force_open (rst),
      .test_mode  (test_mode),
      .gated_clk  (entry_clk)
    );

    logic [63:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= word_data;
    end

    assign fifo_q[entry] = entry_q;
  end

  // Advance the detection pipeline only with room for one more word in flight. The enable
  // takes effect a cycle after the count it was derived from, so a count of DEPTH - 2 is the
  // highest that still leaves a free entry for the write of that cycle and the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= count_q <= (POINTER_BITS + 1)'(DEPTH - 2);
    end
  end

  assign advance = advance_q;

  // Drive the port from a register slice, the only logic that sees out_ready
  nrc_link_slice #(
    .WIDTH (64)
  ) u_output_stage (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (count_q != '0),
    .in_data   (fifo_q[read_pointer_q]),
    .in_ready  (stage_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
