// Sizes shared by the compressor lane and the top level.
package cmp_pkg;

  // CODER WIDTH
  localparam int ONES_PER_CYCLE = 4;

  // BLOCK SHAPE
  localparam int PIXELS_PER_BEAT = 8;
  localparam int BEATS_PER_BLOCK = 128;
  localparam int PIXELS_PER_BLOCK = 1024;
  localparam int PLANES = 10;
  localparam int WORDS_PER_PLANE = 8;

  // CONFIGURATION
  localparam int SEGMENTS = 16;
  localparam int ENTRY_BITS = 46;
  localparam int THRESHOLD_MAX = 326;     // largest block fits the lane FIFO
  localparam int THRESHOLD_DEFAULT = 160;

  // RICE CODES
  localparam int QUOTIENT_MAX = 7;
  localparam int K_MAX = 9;
  localparam int ESCAPE_BITS = 18;

  // LANE FIFO
  localparam int FIFO_WORDS = 256;

endpackage
