// Receive sample fan-out

module nrc_rx_fanout #(
  parameter int LANES = nrc_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst,

  // Sample from the west edge register
  input  logic                   sample_valid,
  input  logic                   sample_active,
  input  logic                   sample_first,
  input  logic [7:0]             sample_rx_i,
  input  logic [7:0]             sample_rx_q,

  // One copy per lane, two cycles later
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_active,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0][7:0]  lane_rx_i,
  output logic [LANES-1:0][7:0]  lane_rx_q
);

  localparam int GROUPS = 4;
  localparam int GROUP_LANES = (LANES + GROUPS - 1) / GROUPS;

  logic [GROUPS-1:0]      group_valid_q;
  logic [GROUPS-1:0]      group_active_q;
  logic [GROUPS-1:0]      group_first_q;
  logic [GROUPS-1:0][7:0] group_rx_i_q;
  logic [GROUPS-1:0][7:0] group_rx_q_q;

  // Drive one register group per quarter of the array
  // Every copy is kept, because synthesis would otherwise merge registers that share an input
  // and leave one flip-flop driving the whole array.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        group_valid_q[g] <= 1'b0;
        group_active_q[g] <= 1'b0;
      end else begin
        group_valid_q[g] <= sample_valid;
        group_active_q[g] <= sample_active;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      group_first_q[g] <= sample_first;
      group_rx_i_q[g] <= sample_rx_i;
      group_rx_q_q[g] <= sample_rx_q;
    end
  end

  // Drive each lane from its group
  for (genvar r = 0; r < LANES; r++) begin : g_lane
    localparam int GROUP = r / GROUP_LANES;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[r] <= 1'b0;
        lane_active[r] <= 1'b0;
      end else begin
        lane_valid[r] <= group_valid_q[GROUP];
        lane_active[r] <= group_active_q[GROUP];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      lane_first[r] <= group_first_q[GROUP];
      lane_rx_i[r] <= group_rx_i_q[GROUP];
      lane_rx_q[r] <= group_rx_q_q[GROUP];
    end
  end

endmodule
