// Block result holding chain

module nrc_hold_chain #(
  parameter int LANES = nrc_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // Handover from the lanes at block end
  input  logic                   handover,
  input  logic [3:0]             handover_block,
  input  logic                   handover_parity,
  input  logic [LANES-1:0][23:0] acc_i,
  input  logic [LANES-1:0][23:0] acc_q,

  // Results to the Doppler unit, lane LANES-1 first
  output logic                   blk_valid,
  input  logic                   blk_ready,
  output logic [23:0]            blk_i,
  output logic [23:0]            blk_q,
  output logic [4:0]             blk_lane,
  output logic [3:0]             blk_block,
  output logic                   blk_parity
);

  logic                   valid_q;
  logic [4:0]             lane_q;
  logic [3:0]             block_q;
  logic                   parity_q;
  logic                   shift;
  logic                   load;
  logic [LANES-1:0][23:0] hold_i;
  logic [LANES-1:0][23:0] hold_q;

  assign shift = valid_q & blk_ready;
  assign load = handover | shift;

  // Count the results still in the chain
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      lane_q <= '0;
    end else if (handover) begin
      valid_q <= 1'b1;
      lane_q <= 5'(LANES - 1);
    end else if (shift) begin
      valid_q <= (lane_q != 5'd0);
      lane_q <= lane_q - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      block_q <= handover_block;
      parity_q <= handover_parity;
    end
  end

  // Load or shift the holding registers
  // They change only at handover and on a transfer, so each lane's pair sits behind its own
  // clock gate.
  for (genvar r = 0; r < LANES; r++) begin : g_stage
    logic        gated_clk;
    logic [23:0] stage_i_q;
    logic [23:0] stage_q_q;
    logic [23:0] west_i;
    logic [23:0] west_q;

    nrc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .force_open (rst),
      .test_mode  (test_mode),
      .gated_clk  (gated_clk)
    );

    if (r == 0) begin : g_first
      assign west_i = '0;
      assign west_q = '0;
    end else begin : g_next
      assign west_i = hold_i[r-1];
      assign west_q = hold_q[r-1];
    end

    always_ff @(posedge gated_clk) begin
      if (handover) begin
        stage_i_q <= acc_i[r];
        stage_q_q <= acc_q[r];
      end else begin
        stage_i_q <= west_i;
        stage_q_q <= west_q;
      end
    end

    assign hold_i[r] = stage_i_q;
    assign hold_q[r] = stage_q_q;
  end

  assign blk_valid = valid_q;
  assign blk_i = hold_i[LANES-1];
  assign blk_q = hold_q[LANES-1];
  assign blk_lane = lane_q;
  assign blk_block = block_q;
  assign blk_parity = parity_q;

  // Check that the chain drained before the next block ended. The check starts at the first
  // reset, since the state before it is arbitrary: a gate-level simulation from a random start
  // otherwise stops at the first clock edge. It is a simulation check, which synthesis skips.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && handover) begin
      assert (!valid_q);
    end
  end
`endif

endmodule
