// Two-stage synchronizer

module nrc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage may go metastable, so it is kept off the scan chains.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
