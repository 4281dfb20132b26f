package dogwood_pkg;

  // two multipliers come nearest the planned 28,000 cells (10,001 with one and 11,752 with two at first synthesis)
  localparam int GRADIENT_MULTIPLIERS = 2;
  localparam int UPDATE_INTERVAL_BLOCKS = 4 / GRADIENT_MULTIPLIERS;
  localparam int PASSES_PER_UPDATE = 4 / GRADIENT_MULTIPLIERS;

  // block structure
  localparam int PARTITIONS = 8;
  localparam int BEATS_PER_BLOCK = 32;
  localparam int HISTORY_SLOTS = 4;
  localparam int ERROR_SLOTS = 2;
  localparam int MAX_ERROR_OFFSET = 128;

  // sample formats
  localparam int BIN_WIDTH = 10;
  localparam int OUT_WIDTH = 11;
  localparam int TAP_WIDTH = 16;
  localparam int TAP_USE_WIDTH = 10;
  localparam int SAMPLE_WIDTH = 11;
  localparam int SYMBOL_WIDTH = 10;
  localparam int FEEDBACK_TAPS = 3;

  // partition stream widths
  localparam int PART_BIN_BITS = 4 * BIN_WIDTH;
  localparam int PART_OUT_BITS = 4 * OUT_WIDTH;

  // top stream widths
  localparam int BINS_BITS = PARTITIONS * PART_BIN_BITS;
  localparam int BUTTERFLY_BITS = PARTITIONS * PART_OUT_BITS;
  localparam int SAMPLES_BITS = 2 * 4 * SAMPLE_WIDTH;
  localparam int SYMBOLS_BITS = 2 * 4 * SYMBOL_WIDTH;

  // scan
  localparam int CHAINS_PER_LEVEL = 4;
  localparam int SCAN_CHAINS = CHAINS_PER_LEVEL * (PARTITIONS + 1);

  // register bus
  localparam int REG_ADDR_BITS = 12;
  localparam int AXI_ADDR_BITS = 16;

endpackage
