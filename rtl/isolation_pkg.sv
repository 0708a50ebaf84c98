// Sizes, settings layout and event schedule shared by every unit
package isolation_pkg;

  // Event and towers
  localparam int ROWS = 48;
  localparam int COLS = 24;
  localparam int TOWER_BITS = 16;
  localparam int ROW_DATA_BITS = COLS * TOWER_BITS;
  localparam int ET_BITS = 10;
  localparam int ROW_ET_BITS = COLS * ET_BITS;
  localparam int ROW_BITS = 6;
  localparam int COL_BITS = 5;
  localparam int HAD_LSB = 10;
  localparam int FLAGS_LSB = 13;
  localparam int FIRST_SEED_ROW = 3;
  localparam int LAST_SEED_ROW = 44;
  localparam int FIRST_SEED_COL = 3;
  localparam int LAST_SEED_COL = 20;

  // Arithmetic widths
  localparam int CORE_BITS = 14;
  localparam int ANNULUS_BITS = 16;
  localparam int MEDIAN_BITS = 8;
  localparam int AREA_BITS = 8;
  localparam int THRESHOLD_BITS = 8;
  localparam int SHIFT_BITS = 4;
  localparam int EDGE_BITS = 14;
  localparam int EDGE_COUNT = 7;
  localparam int ETA_BINS = 16;
  localparam int ET_BINS = 8;
  localparam int HIST_BINS = 32;
  localparam int HIST_COUNT_BITS = 11;

  // Candidate word
  localparam int CAND_BITS = 32;
  localparam int CAND_ET_LSB = 0;
  localparam int CAND_ROW_LSB = 14;
  localparam int CAND_COL_LSB = 20;
  localparam int CAND_ISO_BIT = 25;
  localparam int CAND_HAD_LSB = 26;
  localparam int CAND_FLAGS_LSB = 29;
  localparam int OUTPUT_CANDS = 8;

  // Ring chain layout, bit 0 next to ring_out
  localparam int CHAIN_BITS = 2424;
  localparam int STATUS_LSB = 0;
  localparam int STATUS_BITS = 8;
  localparam int MASK_LSB = 8;
  localparam int MASK_BITS = ROWS * COLS;
  localparam int SEED_THRESHOLD_LSB = 1160;
  localparam int SHIFT_LSB = 1170;
  localparam int EDGE_LSB = 1174;
  localparam int AREA_LSB = 1272;
  localparam int THRESHOLD_LSB = 1400;

  // Schedule in cycles after T, the cycle of the 48th row at the pins
  localparam int DONE_AT = 2;
  localparam int WRITE_AT = 3;
  localparam int READ_AT = 4;
  localparam int CAPTURE_AT = 6;
  localparam int DISPATCH_AT = 7;
  localparam int TABLE_COPY_AT = 8;
  localparam int MEDIAN_AT = 9;
  localparam int LANE_ROW0_AT = 9;
  localparam int COLLECT_AT = 63;
  localparam int SORTED_AT = 67;
  localparam int WORD0_AT = 68;

  // Settings copy
  localparam int APPLY_WAIT_LIMIT = 256;

endpackage
