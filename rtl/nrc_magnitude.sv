// Cell magnitude

module nrc_magnitude (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        advance,

  // Cells from the merge
  input  logic        in_cell,
  input  logic        in_token,
  input  logic        in_drop,
  input  logic [31:0] in_i,
  input  logic [31:0] in_q,
  input  logic [2:0]  in_filter,
  input  logic [10:0] in_range,
  input  logic        in_start,
  input  logic        in_last,

  // Cells with max(|I|, |Q|) + min(|I|, |Q|) / 2
  output logic        out_cell,
  output logic        out_token,
  output logic        out_drop,
  output logic [31:0] out_magnitude,
  output logic [2:0]  out_filter,
  output logic [10:0] out_range,
  output logic        out_start,
  output logic        out_last
);

  localparam int STAGES = 3;
  localparam int META_BITS = 3 + 11 + 1 + 1;

  logic [STAGES-1:0]    cell_q;
  logic [STAGES-1:0]    token_q;
  logic [STAGES-1:0]    drop_q;
  logic [META_BITS-1:0] meta_q [STAGES];
  logic [31:0]          abs_i_q;
  logic [31:0]          abs_q_q;
  logic [31:0]          larger_q;
  logic [30:0]          half_smaller_q;
  logic [31:0]          magnitude_q;

  // Move every stage on the pipeline advance
  logic stage_clk;

  nrc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (stage_clk)
  );

  // Carry the item flags and fields alongside the arithmetic
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      cell_q <= '0;
      token_q <= '0;
      drop_q <= '0;
    end else begin
      cell_q <= {cell_q[STAGES-2:0], in_cell};
      token_q <= {token_q[STAGES-2:0], in_token};
      drop_q <= {drop_q[STAGES-2:0], in_drop};
    end
  end

  always_ff @(posedge stage_clk) begin
    meta_q[0] <= {in_filter, in_range, in_start, in_last};
    for (int stage = 1; stage < STAGES; stage++) begin
      meta_q[stage] <= meta_q[stage-1];
    end
  end

  // Take absolute values, then order them, then add
  always_ff @(posedge stage_clk) begin
    abs_i_q <= in_i[31] ? 32'(-in_i) : in_i;
    abs_q_q <= in_q[31] ? 32'(-in_q) : in_q;
    if (abs_i_q >= abs_q_q) begin
      larger_q <= abs_i_q;
      half_smaller_q <= abs_q_q[31:1];
    end else begin
      larger_q <= abs_q_q;
      half_smaller_q <= abs_i_q[31:1];
    end
    magnitude_q <= larger_q + {1'b0, half_smaller_q};
  end

  assign out_cell = cell_q[STAGES-1];
  assign out_token = token_q[STAGES-1];
  assign out_drop = drop_q[STAGES-1];
  assign out_magnitude = magnitude_q;
  assign {out_filter, out_range, out_start, out_last} = meta_q[STAGES-1];

endmodule
