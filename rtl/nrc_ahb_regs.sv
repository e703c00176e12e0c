// AHB-Lite register file and configuration crossing

module nrc_ahb_regs (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        clk,
  input  logic        rst,
  input  logic        hrst_clk,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [79:0] cfg_delay,
  output logic [7:0]  cfg_scale,
  output logic [31:0] cfg_min_level,
  input  logic        sts_frame_open,
  input  logic [15:0] sts_frames,
  input  logic [15:0] sts_overruns,
  input  logic [7:0]  sts_mbist_done,
  input  logic [23:0] sts_mbist_fail,
  input  logic [15:0] sts_readout_cycles,
  input  logic [15:0] sts_readout_cells
);

  localparam logic [31:0] ID_VALUE = 32'h4E52_4301;
  localparam logic [7:0] SCALE_RESET = 8'd64;
  localparam int CONFIG_WIDTH = 1 + 80 + 8 + 32;
  localparam int STATUS_WIDTH = 1 + 1 + 16 + 16 + 8 + 24 + 16 + 16;

  // Word index of each register (offset / 4)
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CTRL = 5'd1;
  localparam logic [4:0] INDEX_CFAR_SCALE = 5'd2;
  localparam logic [4:0] INDEX_MIN_LEVEL = 5'd3;
  localparam logic [4:0] INDEX_STATUS = 5'd4;
  localparam logic [4:0] INDEX_FRAMES = 5'd5;
  localparam logic [4:0] INDEX_OVERRUNS = 5'd6;
  localparam logic [4:0] INDEX_MBIST_DONE = 5'd7;
  localparam logic [4:0] INDEX_MBIST_FAIL = 5'd8;
  localparam logic [4:0] INDEX_READOUT_CYCLES = 5'd9;
  localparam logic [4:0] INDEX_READOUT_CELLS = 5'd10;

  // Reset image of the configuration
  function automatic logic [79:0] delay_reset();
    logic [79:0] value;
    for (int s = 0; s < 8; s++) begin
      value[10*s +: 10] = 10'(s * nrc_pkg::LANES);
    end
    return value;
  endfunction

  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {1'b0, delay_reset(), SCALE_RESET, 32'd0};

  // Handshake between the domains
  logic req_q;
  logic req_sync;
  logic ack_q;
  logic ack_sync;

  // Decode the address phase
  logic [4:0] index;
  logic       index_mapped;
  logic       index_delay;
  logic       take;
  logic       take_error;
  logic       take_delay_write;

  assign index = ahb_haddr[6:2];
  assign index_delay = (index[4:3] == 2'b10);
  assign index_mapped = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[1:0] == 2'b00) & (index <= INDEX_READOUT_CELLS | index_delay);
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign take_error = ~index_mapped | (ahb_hsize != 3'b010);
  assign take_delay_write = ahb_hwrite & index_delay;

  // Data phase and response
  // The response pair {hreadyout, hresp} doubles as the state: 10 ready, 00 waiting for the
  // data of a DELAY write, 01 first error cycle, 11 second error cycle.
  logic       hreadyout_q;
  logic       hresp_q;
  logic       read_q;
  logic       write_q;
  logic [4:0] index_q;
  logic       delay_legal;
  logic       delay_commit;

  // Check a DELAY write in its wait cycle, because hwdata arrives too late for a same-cycle ERROR
  assign delay_legal = (ahb_hwdata <= 32'(nrc_pkg::DELAY_MAX));
  assign delay_commit = ~hreadyout_q & ~hresp_q & delay_legal;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else if (hreadyout_q) begin
      hresp_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      if (take) begin
        if (take_error) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b1;
        end else if (take_delay_write) begin
          hreadyout_q <= 1'b0;
        end else begin
          read_q <= ~ahb_hwrite;
          write_q <= ahb_hwrite;
        end
      end
    end else if (~hresp_q) begin
      if (delay_legal) begin
        hreadyout_q <= 1'b1;
      end else begin
        hresp_q <= 1'b1;
      end
    end else begin
      hreadyout_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hreadyout_q & take) begin
      index_q <= index;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // Register file
  logic            enable_q;
  logic [7:0]      scale_q;
  logic [31:0]     min_level_q;
  logic [7:0][9:0] delay_q;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      enable_q <= 1'b0;
      scale_q <= SCALE_RESET;
      min_level_q <= 32'd0;
      delay_q <= delay_reset();
    end else begin
      if (write_q & (index_q == INDEX_CTRL)) begin
        enable_q <= ahb_hwdata[0];
      end
      if (write_q & (index_q == INDEX_CFAR_SCALE)) begin
        scale_q <= ahb_hwdata[7:0];
      end
      if (write_q & (index_q == INDEX_MIN_LEVEL)) begin
        min_level_q <= ahb_hwdata;
      end
      if (delay_commit) begin
        delay_q[index_q[2:0]] <= ahb_hwdata[9:0];
      end
    end
  end

  // Request side of the crossing
  // The image is loaded only as req rises and is never reset, so it cannot change while the
  // core side may still be capturing a request that an hclk reset cut short.
  logic                    load_image;
  logic                    take_status;
  logic [CONFIG_WIDTH-1:0] image_q;

  nrc_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign load_image = ~hrst & ~req_q & ~ack_sync;
  assign take_status = req_q & ack_sync;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      req_q <= 1'b0;
    end else if (load_image) begin
      req_q <= 1'b1;
    end else if (take_status) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (load_image) begin
      image_q <= {enable_q, delay_q, scale_q, min_level_q};
    end
  end

  // Status returned by the core
  logic                    status_clk;
  logic [STATUS_WIDTH-1:0] status_q;
  logic [STATUS_WIDTH-1:0] snapshot_q;

  nrc_clock_gate u_status_gate (
    .clk        (hclk),
    .enable     (take_status),
    .force_open (hrst),
    .test_mode  (test_mode),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (hrst) begin
      status_q <= '0;
    end else begin
      status_q <= snapshot_q;
    end
  end

  // Count hclk cycles since the last acknowledge
  // The core is taken as responding while transfers keep completing and the last snapshot
  // was taken out of reset. A transfer takes well under 20 hclk cycles, so 64 cycles without
  // one means the core clock has stopped.
  logic [6:0] silence_q;
  logic       core_responding;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      silence_q <= 7'd64;
    end else if (take_status) begin
      silence_q <= 7'd0;
    end else if (!silence_q[6]) begin
      silence_q <= silence_q + 7'd1;
    end
  end

  assign core_responding = ~silence_q[6];

  // Split the status image
  logic        status_core_running;
  logic        status_frame_open;
  logic [15:0] status_frames;
  logic [15:0] status_overruns;
  logic [7:0]  status_mbist_done;
  logic [23:0] status_mbist_fail;
  logic [15:0] status_readout_cycles;
  logic [15:0] status_readout_cells;

  assign {status_core_running, status_frame_open, status_frames, status_overruns, status_mbist_done, status_mbist_fail, status_readout_cycles, status_readout_cells} = status_q;

  // Read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (read_q) begin
      case (index_q)
        INDEX_ID: ahb_hrdata = ID_VALUE;
        INDEX_CTRL: ahb_hrdata = {31'd0, enable_q};
        INDEX_CFAR_SCALE: ahb_hrdata = {24'd0, scale_q};
        INDEX_MIN_LEVEL: ahb_hrdata = min_level_q;
        INDEX_STATUS: ahb_hrdata = {28'd0, core_responding & status_core_running, |status_mbist_fail, &status_mbist_done, status_frame_open};
        INDEX_FRAMES: ahb_hrdata = {16'd0, status_frames};
        INDEX_OVERRUNS: ahb_hrdata = {16'd0, status_overruns};
        INDEX_MBIST_DONE: ahb_hrdata = {24'd0, status_mbist_done};
        INDEX_MBIST_FAIL: ahb_hrdata = {8'd0, status_mbist_fail};
        INDEX_READOUT_CYCLES: ahb_hrdata = {16'd0, status_readout_cycles};
        INDEX_READOUT_CELLS: ahb_hrdata = {16'd0, status_readout_cells};
        default: begin
          if (index_q[4:3] == 2'b10) begin
            ahb_hrdata = {22'd0, delay_q[index_q[2:0]]};
          end
        end
      endcase
    end
  end

  // Acknowledge side of the crossing
  // ack follows req through a core reset, so a reset cannot cut an acknowledge short while the
  // hclk side is sampling the snapshot. Only the mirror and cfg_valid take the core reset.
  // Nothing is captured while the fabric reset, synchronized into clk (hrst_clk), is asserted,
  // because the request may still be unknown until the hclk side has cleared it.
  logic capture;

  nrc_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  assign capture = req_sync & ~ack_q & ~hrst_clk;

  always_ff @(posedge clk) begin
    ack_q <= req_sync;
  end

  // Take the status snapshot with each acknowledge
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_q <= {~rst, sts_frame_open, sts_frames, sts_overruns, sts_mbist_done, sts_mbist_fail, sts_readout_cycles, sts_readout_cells};
    end
  end

  // Mirror the configuration image
  logic                    mirror_clk;
  logic [CONFIG_WIDTH-1:0] mirror_q;
  logic                    valid_q;

  nrc_clock_gate u_mirror_gate (
    .clk        (clk),
    .enable     (capture),
    .force_open (rst),
    .test_mode  (test_mode),
    .gated_clk  (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (rst) begin
      mirror_q <= CONFIG_RESET;
    end else begin
      mirror_q <= image_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (capture) begin
      valid_q <= 1'b1;
    end
  end

  assign cfg_valid = valid_q;
  assign {cfg_enable, cfg_delay, cfg_scale, cfg_min_level} = mirror_q;

endmodule
