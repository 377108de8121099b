// =============================================================================
// pfe_pkg.sv             Shared sizes and field widths
// =============================================================================

package pfe_pkg;

  // Bank count, set from the first synthesis
  parameter int NUM_BANKS      = 4;

  // Sizes
  localparam int NUM_LINKS      = 4;
  localparam int NUM_QUEUES     = 2048;
  localparam int NUM_CONTEXTS   = 128;
  localparam int ROWS_PER_MACRO = 256;

  // Field widths
  localparam int QUEUE_BITS     = 11;
  localparam int PAGE_BITS      = 18;
  localparam int END_BITS       = 19;
  localparam int LENGTH_BITS    = 10;
  localparam int CONTEXT_BITS   = 7;
  localparam int TAG_BITS       = 9;
  localparam int STATUS_BITS    = 7;
  localparam int BANK_BITS      = $clog2(NUM_BANKS);
  localparam int ROW_BITS       = QUEUE_BITS - BANK_BITS;

  // Port words
  localparam int RECORD_BITS    = 40;
  localparam int FLUSH_BITS     = 48;
  localparam int ACK_BITS       = 16;
  localparam int READ_BITS      = 24;
  localparam int CPL_BITS       = 8;

  // Interval length codes
  localparam logic [LENGTH_BITS-1:0] LENGTH_CLEAN     = 10'd0;
  localparam logic [LENGTH_BITS-1:0] LENGTH_ALL_DIRTY = 10'd1023;
  localparam int                     MAX_PAGES        = 1022;

  // Operation kinds on the spine and in the bank queues
  localparam logic [1:0] OP_RECORD  = 2'd0;
  localparam logic [1:0] OP_LOOKUP  = 2'd1;
  localparam logic [1:0] OP_RESTORE = 2'd2;

  // Summary macros and stored words
  localparam int MACROS_PER_PIPE = NUM_QUEUES / (NUM_BANKS * ROWS_PER_MACRO);
  localparam int ADDRESS_BITS    = 8;
  localparam int DATA_BITS       = 56;
  localparam int CHECK_BITS      = 8;
  localparam int WORD_BITS       = DATA_BITS + CHECK_BITS;
  localparam int INTERVAL_BITS   = PAGE_BITS + LENGTH_BITS;
  localparam int QUEUE_DEPTH     = 3;
  localparam int FIFO_DEPTH      = 4;

  // SEC-DED data columns: every weight-three byte, data bit i in element i
  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] SECDED_COLUMNS = {
    8'hE0, 8'hD0, 8'hC8, 8'hC4, 8'hC2, 8'hC1, 8'hB0, 8'hA8,
    8'hA4, 8'hA2, 8'hA1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8C,
    8'h8A, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4C, 8'h4A,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2C, 8'h2A, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1C, 8'h1A,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0E, 8'h0D, 8'h0B, 8'h07
  };

endpackage
