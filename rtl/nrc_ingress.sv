// Sample ingress and frame scheduling

module nrc_ingress (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             smp_valid,
  input  logic [7:0]       smp_rx_i,
  input  logic [7:0]       smp_rx_q,
  input  logic [3:0]       smp_tx_i,
  input  logic [3:0]       smp_tx_q,
  input  logic             cfg_valid,
  input  logic             cfg_enable,
  input  logic [79:0]      cfg_delay,
  input  logic [7:0]       cfg_scale,
  input  logic [31:0]      cfg_min_level,
  output logic             bus_valid,
  output logic             bus_sof,
  output logic [7:0]       bus_rx_i,
  output logic [7:0]       bus_rx_q,
  output logic [3:0]       bus_tx_i,
  output logic [3:0]       bus_tx_q,
  output logic [79:0]      slice_delay,
  output logic             frame_open,
  output logic             frame_end,
  output logic             frame_end_parity,
  output logic [1:0][79:0] slot_delay,
  output logic [1:0][7:0]  slot_scale,
  output logic [1:0][31:0] slot_min_level,
  output logic [1:0][15:0] slot_frame
);

  localparam int COUNT_WIDTH = 15;
  localparam logic [COUNT_WIDTH-1:0] HOLD_COUNT = COUNT_WIDTH'(nrc_pkg::HOLDBACK);
  localparam logic [COUNT_WIDTH-1:0] FRAME_COUNT = COUNT_WIDTH'(nrc_pkg::FRAME_SAMPLES - 1);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    HOLD = 2'd1,
    FRAME = 2'd2
  } state_t;

  // Register the pins at the west edge
  logic       in_valid_q;
  logic [7:0] in_rx_i_q;
  logic [7:0] in_rx_q_q;
  logic [3:0] in_tx_i_q;
  logic [3:0] in_tx_q_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_rx_i_q <= smp_rx_i;
    in_rx_q_q <= smp_rx_q;
    in_tx_i_q <= smp_tx_i;
    in_tx_q_q <= smp_tx_q;
  end

  // Register the mirror next to the scheduler
  // The mirror sits in the north strip, so its copy is taken here and the frame-end decision
  // compares and captures the same copy.
  logic        mirror_valid_q;
  logic        mirror_enable_q;
  logic [79:0] mirror_delay_q;
  logic [7:0]  mirror_scale_q;
  logic [31:0] mirror_min_level_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_valid_q <= 1'b0;
    end else begin
      mirror_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    mirror_enable_q <= cfg_enable;
    mirror_delay_q <= cfg_delay;
    mirror_scale_q <= cfg_scale;
    mirror_min_level_q <= cfg_min_level;
  end

  // Scheduler
  // In HOLD the count is the number of valid samples still to pass before the sof. In FRAME it
  // is the number of samples after the current one that still belong to the frame.
  state_t                 state_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   run;
  logic                   delay_changed;
  logic                   count_zero;
  logic                   count_one;
  logic                   sof;
  logic                   last;
  logic                   capture;

  assign run = mirror_valid_q & mirror_enable_q;
  assign delay_changed = (mirror_delay_q != slice_delay);
  assign count_zero = (count_q == '0);
  assign count_one = (count_q == COUNT_WIDTH'(1));
  assign sof = (state_q == HOLD) & run & in_valid_q & count_zero;
  assign last = (state_q == FRAME) & in_valid_q & count_one;
  assign capture = ((state_q == IDLE) & run) | (last & run);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      count_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (run) begin
            state_q <= HOLD;
            count_q <= HOLD_COUNT;
          end
        end
        HOLD: begin
          if (~run) begin
            state_q <= IDLE;
          end else if (sof) begin
            state_q <= FRAME;
            count_q <= FRAME_COUNT;
          end else if (in_valid_q) begin
            count_q <= count_q - COUNT_WIDTH'(1);
          end
        end
        FRAME: begin
          if (last) begin
            if (~run) begin
              state_q <= IDLE;
            end else if (delay_changed) begin
              state_q <= HOLD;
              count_q <= HOLD_COUNT;
            end else begin
              state_q <= HOLD;
              count_q <= '0;
            end
          end else if (in_valid_q) begin
            count_q <= count_q - COUNT_WIDTH'(1);
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Frame configuration
  logic [7:0]  frame_scale_q;
  logic [31:0] frame_min_level_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_delay <= '0;
      frame_scale_q <= '0;
      frame_min_level_q <= '0;
    end else if (capture) begin
      slice_delay <= mirror_delay_q;
      frame_scale_q <= mirror_scale_q;
      frame_min_level_q <= mirror_min_level_q;
    end
  end

  // Number the frames
  logic [15:0] frame_number_q;
  logic        parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number_q <= '0;
      parity_q <= 1'b0;
    end else if (sof) begin
      frame_number_q <= frame_number_q + 16'd1;
      parity_q <= frame_number_q[0];
    end
  end

  // Drive the sample bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_sof <= 1'b0;
      frame_end <= 1'b0;
      frame_end_parity <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      bus_valid <= in_valid_q;
      bus_sof <= sof;
      frame_end <= last;
      frame_end_parity <= parity_q;
      frame_open <= sof | (frame_open & ~frame_end);
    end
  end

  always_ff @(posedge clk) begin
    bus_rx_i <= in_rx_i_q;
    bus_rx_q <= in_rx_q_q;
    bus_tx_i <= in_tx_i_q;
    bus_tx_q <= in_tx_q_q;
  end

  // Write the slot of the frame's parity at its sof
  for (genvar p = 0; p < 2; p++) begin : g_slot
    logic        slot_clk;
    logic [79:0] delay_q;
    logic [7:0]  scale_q;
    logic [31:0] min_level_q;
    logic [15:0] frame_q;

    nrc_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (sof & (frame_number_q[0] == 1'(p))),
      .force_open (rst),
      .test_mode  (test_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        delay_q <= '0;
        scale_q <= '0;
        min_level_q <= '0;
        frame_q <= '0;
      end else begin
        delay_q <= slice_delay;
        scale_q <= frame_scale_q;
        min_level_q <= frame_min_level_q;
        frame_q <= frame_number_q;
      end
    end

    assign slot_delay[p] = delay_q;
    assign slot_scale[p] = scale_q;
    assign slot_min_level[p] = min_level_q;
    assign slot_frame[p] = frame_q;
  end

endmodule
