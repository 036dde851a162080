// FMC shared parameters
package fmc_pkg;

  // Lane and channel sizes
  localparam int SAMPLE_BITS = 12;
  localparam int LANE_CHANNELS = 4;
  localparam int LANE_WORD_BITS = SAMPLE_BITS * LANE_CHANNELS;
  localparam int SUM_BITS = 16;

  // Lane buffer
  localparam int LANE_DEPTH = 16;
  localparam int LANE_PTR_BITS = 5;
  localparam int LANE_HIGH_WATER = 14;

  // Trace storage
  localparam int TRACE_SAMPLES = 1024;
  localparam int HALF_WORDS = 512;
  localparam int GATE_START_BITS = 12;
  localparam int GATE_BLOCK_BITS = 6;
  localparam int MAX_BLOCKS = 32;

  // Predictor
  localparam int ORDER = 2;
  localparam int UPDATE_DELAY = 4;
  localparam int WEIGHT_BITS = 16;
  localparam int WEIGHT_FRACTION = 12;
  localparam int STEP_BITS = 8;

  // Rice coder
  localparam int BLOCK_SAMPLES = 32;
  localparam int RICE_K_BITS = 4;
  localparam int ESCAPE_QUOTIENT = 8;
  localparam int MAX_CODE_BITS = 24;
  localparam int SEGMENT_BLOCKS = 8;
  localparam int FRAME_BITS_WIDTH = 13;

  // Stream and frames
  localparam int STREAM_CREDITS = 4;
  localparam int SEQ_BITS = 16;
  localparam int TAG_BITS = 8;
  localparam int FIRING_BITS = 5;
  localparam int FLAG_BITS = 4;
  localparam logic [7:0] FRAME_SYNC = 8'hA5;

  // Frame FIFO
  localparam int FIFO_WORDS = 512;
  localparam int REGION_WORDS = 128;

endpackage
