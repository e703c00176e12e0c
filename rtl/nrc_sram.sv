// Single-port SRAM wrapper with BIST access

module nrc_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  // Functional port
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,

  // BIST port
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_wdata,

  // Read data, three cycles after the request
  output logic [WIDTH-1:0] rdata
);

  logic             ce_q;
  logic             we_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] wdata_q;
  logic             read_q;
  logic [WIDTH-1:0] macro_rdata;
  logic [WIDTH-1:0] rdata_q;

  // Register the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= bist_sel ? bist_ce : func_ce;
      we_q <= bist_sel ? bist_we : func_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_sel ? bist_addr : func_addr;
    wdata_q <= bist_sel ? bist_wdata : func_wdata;
  end

  // Capture read data only after a read, since the macro output is unknown otherwise
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

  // Macro
  if (WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (ce_q),
      .we_in   (we_q),
      .addr_in (addr_q),
      .wd_in   (wdata_q),
      .rd_out  (macro_rdata)
    );
  end else begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (ce_q),
      .we_in   (we_q),
      .addr_in (addr_q),
      .wd_in   (wdata_q),
      .rd_out  (macro_rdata)
    );
  end

endmodule
