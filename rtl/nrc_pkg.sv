// Correlator constants

package nrc_pkg;

  // Array size
  localparam int LANES = 12;
  localparam int SLICES = 8;

  // Frame structure
  localparam int BLOCK_SAMPLES = 1024;
  localparam int FRAME_BLOCKS = 16;
  localparam int FRAME_SAMPLES = BLOCK_SAMPLES * FRAME_BLOCKS;
  localparam int FILTERS = 8;

  // Start delay and frame hold-back, in valid samples
  localparam int DELAY_MAX = 1023;
  localparam int HOLDBACK = 1088;

  // Sample bus latency through a slice, in cycles
  localparam int PASS_LATENCY = 2;

  // Threshold window, in cells on each side
  localparam int CFAR_GUARD = 2;
  localparam int CFAR_WINDOW = 8;

endpackage
