// Behavioural model of the 256x32 SRAM macro

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];
  reg        fault;

  // Plant a stuck-at-zero bit when the run asks for a faulty reference memory
  initial begin
    fault = $test$plusargs("sram_fault_ref");
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= (fault && addr_in == 8'hc3) ? (mem[addr_in] & 32'hffef_ffff) : mem[addr_in];
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
