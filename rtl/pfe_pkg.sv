// =============================================================================
// pfe_pkg.sv             Shared sizes and field widths
// =============================================================================

package pfe_pkg;

  // Bank count, set from the first synthesis
  parameter int NUM_BANKS      = 8;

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

endpackage
