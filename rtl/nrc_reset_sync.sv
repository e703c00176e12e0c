// Reset synchronizer

module nrc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // Assertion and release both pass three flip-flops, because no scan flip-flop of the
  // library has an asynchronous reset. The pin must stay low for longer than the chain.
  logic meta_q;
  logic hold_q;
  logic out_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_async;
    hold_q <= meta_q;
    out_q <= hold_q;
  end

  assign rst_n_sync = out_q;

endmodule
