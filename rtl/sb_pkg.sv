// Chimney-SB shared parameters

package sb_pkg;

  // sizing
  localparam int BANK_ENTRIES = 40;
  localparam int ENTRY_BITS = $clog2(BANK_ENTRIES);
  localparam int BANKS = 4;
  localparam int SLOTS = 4;

  // credit pools
  localparam int STORE_CREDITS = 96;
  localparam int FENCE_CREDITS = 8;
  localparam int ATOMIC_CREDITS = 8;
  localparam int EPOCH_ROWS = 32;
  localparam int EPOCH_BITS = 5;

  // reserve ceilings keep four credits of each pool usable
  localparam int STORE_RESERVE_MAX = STORE_CREDITS - 4;
  localparam int FENCE_RESERVE_MAX = FENCE_CREDITS - 4;
  localparam int ATOMIC_RESERVE_MAX = ATOMIC_CREDITS - 4;

  // payload
  localparam int ADDR_BITS = 48;
  localparam int BANK_ADDR_BITS = ADDR_BITS - 2;
  localparam int DATA_BITS = 128;
  localparam int MASK_BITS = DATA_BITS / 8;
  localparam int COUNT_BITS = 7;

  // top to credit manager
  localparam int ORDER_WINDOW = 4;

  // bank drain
  localparam int ACK_DEPTH = 16;
  localparam int AGE_LIMIT = 32;
  localparam int WATERMARK_BITS = 6;
  localparam int WATERMARK_RESET = 8;

  // test
  localparam int SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 6 * SCAN_CHAINS;

  // operation classes, also the order of the throttle bits
  localparam logic [1:0] CLASS_STORE = 2'd0;
  localparam logic [1:0] CLASS_RELEASE = 2'd1;
  localparam logic [1:0] CLASS_FENCE = 2'd2;
  localparam logic [1:0] CLASS_ATOMIC = 2'd3;

endpackage
