package pmc_pkg;

  // filter columns, 4 or 8
  localparam int COLUMNS = 4;

  localparam int TAPS = 8;
  localparam int WINDOW = COLUMNS + TAPS - 1;
  localparam int SAMPLE_BITS = 12;
  localparam int INTER_BITS = 16;
  localparam int WORD_SAMPLES = 16;

  localparam int COMPONENTS = 3;
  localparam int BANKS = 2 * COMPONENTS;
  localparam int BANK_WORDS = 64;
  localparam int BANK_ADDRESS_BITS = 6;
  localparam int LINES = 16;
  localparam int LINE_ROWS = 4;
  localparam int LINE_COLUMNS = 32;

  localparam int TAG_BITS = 4 + 11 + 8;
  localparam int ADDRESS_BITS = 40;
  localparam int AXI_DATA_BITS = 256;

  localparam int OUTPUT_BITS = COLUMNS * SAMPLE_BITS;

  // output rows in flight from stage I to the buffer, plus 2
  localparam int OUTPUT_DEPTH = 12;

  // list-0 products held in each lane, one for each component and tile row
  localparam int HOLD_ENTRIES = COMPONENTS * 8;

  // bursts in flight on the read channel, a power of two
  localparam int BURST_POINTER_BITS = 4;
  localparam int BURSTS = 1 << BURST_POINTER_BITS;

endpackage
