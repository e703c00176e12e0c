// Correlator lane

module nrc_lane (
  input  logic               clk,
  input  logic               rst,

  // Receive sample and block control from the fan-out
  input  logic               sample_valid,
  input  logic               sample_active,
  input  logic               sample_first,
  input  logic signed [7:0]  rx_i,
  input  logic signed [7:0]  rx_q,

  // Tap chain
  input  logic signed [3:0]  tap_in_i,
  input  logic signed [3:0]  tap_in_q,
  output logic signed [3:0]  tap_out_i,
  output logic signed [3:0]  tap_out_q,

  // Block sums, final three cycles after the last sample of a block
  output logic signed [23:0] acc_i,
  output logic signed [23:0] acc_q
);

  logic signed [11:0] product_ii_q;
  logic signed [11:0] product_qq_q;
  logic signed [11:0] product_qi_q;
  logic signed [11:0] product_iq_q;
  logic               product_active_q;
  logic               product_first_q;
  logic signed [12:0] sum_i_q;
  logic signed [12:0] sum_q_q;
  logic               sum_active_q;
  logic               sum_first_q;
  logic signed [23:0] acc_i_q;
  logic signed [23:0] acc_q_q;

  // Shift the tap east with each sample
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      tap_out_i <= tap_in_i;
      tap_out_q <= tap_in_q;
    end
  end

  // Multiply by the conjugate tap
  always_ff @(posedge clk) begin
    product_ii_q <= rx_i * tap_in_i;
    product_qq_q <= rx_q * tap_in_q;
    product_qi_q <= rx_q * tap_in_i;
    product_iq_q <= rx_i * tap_in_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_active_q <= 1'b0;
    end else begin
      product_active_q <= sample_valid & sample_active;
    end
  end

  always_ff @(posedge clk) begin
    product_first_q <= sample_first;
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    sum_i_q <= 13'(product_ii_q) + 13'(product_qq_q);
    sum_q_q <= 13'(product_qi_q) - 13'(product_iq_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_active_q <= 1'b0;
    end else begin
      sum_active_q <= product_active_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_first_q <= product_first_q;
  end

  // Accumulate over the block
  // The first sample of a block loads, so the sums need no clearing.
  always_ff @(posedge clk) begin
    if (sum_active_q) begin
      if (sum_first_q) begin
        acc_i_q <= 24'(sum_i_q);
        acc_q_q <= 24'(sum_q_q);
      end else begin
        acc_i_q <= acc_i_q + 24'(sum_i_q);
        acc_q_q <= acc_q_q + 24'(sum_q_q);
      end
    end
  end

  assign acc_i = acc_i_q;
  assign acc_q = acc_q_q;

endmodule
