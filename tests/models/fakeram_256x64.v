// Behavioural model of the 256x64 SRAM macro

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  reg        fault;

  // Plant a stuck-at-one bit when the run asks for a faulty bank memory
  initial begin
    fault = $test$plusargs("sram_fault_bank");
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= (fault && addr_in == 8'h5a) ? (mem[addr_in] | 64'h0000_0100_0000_0000) : mem[addr_in];
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
