package cvb_pkg;

  // each unit uses only some of these constants
  /* verilator lint_off UNUSEDPARAM */

  // disparity units per tile: 12, 16 or 20
  localparam int UNITS = 16;

  localparam int TILES = 4;
  localparam int DISPARITIES = TILES * UNITS;
  localparam int BLOCKS = UNITS / 4;
  localparam int GROUPS = 8;
  localparam int BANKS = 8;

  localparam int WIDTH_MAX = (UNITS == 20) ? 51 : 64;
  localparam int OFFSET_MAX = 257 - DISPARITIES;

  localparam int SCAN_CHAINS = 16;

  /* verilator lint_on UNUSEDPARAM */

endpackage
