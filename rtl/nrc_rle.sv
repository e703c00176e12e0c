// Run-length coder

module nrc_rle (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        advance,

  // Decided cells
  input  logic        in_cell,
  input  logic        in_token,
  input  logic        in_drop,
  input  logic        in_detect,
  input  logic [31:0] in_magnitude,
  input  logic [2:0]  in_filter,
  input  logic [10:0] in_range,
  input  logic        in_start,
  input  logic        in_last,

  // Frame of the cells and of the token
  input  logic [3:0]  frame_tag,
  input  logic [15:0] token_frame,

  // Output words
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        frame_done,
  output logic [15:0] sts_frames
);

  logic        run_open_q;
  logic [10:0] run_range_q;
  logic [7:0]  run_length_q;
  logic [31:0] run_peak_q;
  logic [2:0]  run_filter_q;
  logic [15:0] run_count_q;
  logic        word_valid_q;
  logic [63:0] word_q;
  logic        frame_done_q;
  logic [15:0] frames_q;

  logic        close_open;
  logic        extend;
  logic        open_new;
  logic        close_here;
  logic [10:0] next_range;
  logic [7:0]  next_length;
  logic [31:0] next_peak;
  logic [2:0]  next_filter;
  logic [63:0] open_word;
  logic [63:0] here_word;
  logic [63:0] trailer_word;

  // Close the open run at an undetected cell or a segment start
  assign close_open = in_cell & run_open_q & (in_start | ~in_detect);

  // Extend the open run or start a new one, and close it at the profile end
  assign extend = in_cell & in_detect & run_open_q & ~in_start;
  assign open_new = in_cell & in_detect & ~extend;
  assign close_here = in_cell & in_detect & in_last;

  assign next_range = extend ? run_range_q : in_range;
  assign next_length = extend ? run_length_q + 1'b1 : 8'd1;
  assign next_peak = (extend & (run_peak_q >= in_magnitude)) ? run_peak_q : in_magnitude;
  assign next_filter = extend ? run_filter_q : in_filter;

  // Word formats
  assign open_word = {2'b01, frame_tag, run_filter_q, run_range_q, run_length_q, 4'b0, run_peak_q};
  assign here_word = {2'b01, frame_tag, next_filter, next_range, next_length, 4'b0, next_peak};
  assign trailer_word = {2'b10, token_frame[3:0], in_drop, 9'b0, run_count_q, 16'b0, token_frame};

  always_ff @(posedge clk) begin
    if (rst) begin
      run_open_q <= 1'b0;
      run_count_q <= '0;
      word_valid_q <= 1'b0;
      frames_q <= '0;
    end else if (advance) begin
      word_valid_q <= close_open | close_here | in_token;
      if (in_token) begin
        run_open_q <= 1'b0;
        run_count_q <= '0;
        frames_q <= frames_q + 1'b1;
      end else if (in_cell) begin
        run_open_q <= in_detect & ~in_last;
        if (close_open | close_here) begin
          run_count_q <= run_count_q + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (extend | open_new)) begin
      run_range_q <= next_range;
      run_length_q <= next_length;
      run_peak_q <= next_peak;
      run_filter_q <= next_filter;
    end
  end

  // Load the word register on the pipeline advance
  logic word_clk;

  nrc_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (advance),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (in_token) begin
      word_q <= trailer_word;
    end else if (close_open) begin
      word_q <= open_word;
    end else begin
      word_q <= here_word;
    end
  end

  // Release the merge once the token has been coded
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= advance & in_token;
    end
  end

  assign word_valid = word_valid_q;
  assign word_data = word_q;
  assign frame_done = frame_done_q;
  assign sts_frames = frames_q;

endmodule
