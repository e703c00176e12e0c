// Clock gate

module nrc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic test_mode,
  output logic gated_clk
);

  // Open the gate during reset, so that the registers behind it take the synchronous reset.
  logic open;

  assign open = enable | force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
