// Two-entry register slice

module nrc_link_slice #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             ready_q;
  logic             take_in;
  logic             load_main;
  logic             skid_valid_next;

  assign take_in = in_valid & ready_q;
  assign load_main = ~main_valid_q | out_ready;

  // Fill the skid entry only while the output entry is stuck
  always_comb begin
    skid_valid_next = skid_valid_q;
    if (load_main) begin
      skid_valid_next = 1'b0;
    end else if (take_in) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control flops
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      ready_q <= ~skid_valid_next;
      if (load_main) begin
        main_valid_q <= skid_valid_q | take_in;
      end
    end
  end

  // Load each entry through its own clock gate, which saves a hold multiplexer on every bit
  logic main_clk;
  logic skid_clk;

  nrc_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (load_main & (skid_valid_q | take_in)),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (main_clk)
  );

  nrc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (~load_main & take_in),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= skid_valid_q ? skid_data_q : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
