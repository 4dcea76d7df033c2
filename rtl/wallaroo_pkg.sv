// Shared sizes of the transform unit
package wallaroo_pkg;

  // tiles and buses
  localparam int NUM_TILES = 8;
  localparam int TILES_PER_SIDE = 4;
  localparam int FEED_WIDTH = 256;
  localparam int RETURN_WIDTH = 128;
  localparam int RAY_WORDS = 32;

  // memories
  localparam int SRAM_DEPTH = 256;
  localparam int SRAM_WIDTH = 128;
  localparam int KEYFRAMES = 512;

  // scan chains at the top: two per tile, then the top's own
  localparam int TOP_CORE_CHAINS = 4;
  localparam int SCAN_CHAINS = 2 * NUM_TILES + TOP_CORE_CHAINS + 1;

  // fma32 pipeline depth, and the issue-to-dependent-issue latency
  localparam int FMA_STAGES = 4;
  localparam int ISSUE_LATENCY = FMA_STAGES + 1;

  // IEEE binary32 constants
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;

endpackage
