// Bank readout onto the result link

module nrc_readout #(
  parameter int LANES = nrc_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        bank_done,
  input  logic        bank_done_parity,
  output logic        rd_en,
  output logic        rd_bank,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        res_valid,
  output logic        res_frame,
  output logic [63:0] res_data,
  input  logic        res_ready,
  input  logic        res_drop
);

  localparam int CELLS = nrc_pkg::FILTERS * LANES;

  // Six entries cover the four reads in flight, the entry being handed to the output and one spare,
  // because the issue decision is registered and never counts on a transfer in the same cycle.
  localparam int DEPTH = 6;

  logic flush;
  logic fifo_write;
  logic fifo_read;
  logic [2:0] fifo_count;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  assign flush = bank_done | res_drop;

  // Track reads in flight, which land three cycles after rd_en
  logic [2:0] arrive;
  logic [2:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      arrive <= 3'd0;
    end else begin
      arrive <= {arrive[1:0], rd_en};
    end
  end

  assign in_flight = 3'(rd_en) + 3'(arrive[0]) + 3'(arrive[1]) + 3'(arrive[2]);
  assign fifo_write = arrive[2] & ~flush;

  // Issue reads in address order while there is room for their data
  logic       issuing;
  logic [7:0] next_addr;
  logic       room;

  assign room = (4'(fifo_count) + 4'(in_flight)) < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      rd_en <= 1'b0;
    end else if (bank_done) begin
      issuing <= (CELLS > 1);
      rd_en <= 1'b1;
    end else if (res_drop) begin
      issuing <= 1'b0;
      rd_en <= 1'b0;
    end else if (issuing && room) begin
      issuing <= (next_addr != 8'(CELLS - 1));
      rd_en <= 1'b1;
    end else begin
      rd_en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_bank <= 1'b0;
    end else if (bank_done) begin
      rd_bank <= bank_done_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_done) begin
      rd_addr <= 8'd0;
      next_addr <= 8'd1;
    end else if (issuing && room) begin
      rd_addr <= next_addr;
      next_addr <= next_addr + 8'd1;
    end
  end

  // Output FIFO pointers
  assign fifo_read = (fifo_count != 3'd0) & (~res_valid | res_ready) & ~flush;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fifo_count <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_write) - 3'(fifo_read);
      if (fifo_write) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (fifo_read) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // Store each entry behind its own clock gate
  logic [DEPTH-1:0][63:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    nrc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (fifo_write & (write_pointer == 3'(index))),
      .force_open (rst),
      .test_mode  (test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rd_data;
    end

    assign entry[index] = stored;
  end

  // Output register; a restart keeps a beat already offered, a drop withdraws it
  always_ff @(posedge clk) begin
    if (rst || res_drop) begin
      res_valid <= 1'b0;
    end else if (fifo_read) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_frame <= 1'b0;
    end else if (fifo_read) begin
      res_frame <= rd_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      res_data <= entry[read_pointer];
    end
  end

endmodule
