// Correlator array constants

package corr_pkg;

  // Array size
  localparam int TILES = 8;
  localparam int LANES = 16;

  // Lags per pass; the accepted range is 96, 112 or 128
  localparam int LAGS = 96;
  localparam int LAG_GROUPS = LAGS / 4;

  // Segment geometry in samples
  localparam int SEGMENT_STEP = 3072;
  localparam int SEGMENT_LENGTH = 4096;
  localparam int BUFFER_LENGTH = 8192;

  // Accumulator widths
  localparam int SHORT_WIDTH = 19;
  localparam int LAG_WIDTH = 32;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS = 48;

  // Stored marker of a blanked sample
  localparam logic [3:0] BLANK_CODE = 4'b1000;

endpackage
