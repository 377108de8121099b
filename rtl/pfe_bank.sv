// =============================================================================
// pfe_bank.sv            Summary bank: one pipeline for each link half
// =============================================================================

module pfe_bank
  import pfe_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [NUM_LINKS-1:0]          link_enable,
  output logic                          sweep_done,

  // Operations from the crossbars, indexed by half
  input  logic [1:0]                    op_valid,
  output logic [1:0]                    op_ready,
  input  logic [1:0][1:0]               op_kind,
  input  logic [1:0]                    op_link,
  input  logic [1:0][ROW_BITS-1:0]      op_row,
  input  logic [1:0][PAGE_BITS-1:0]     op_start,
  input  logic [1:0][END_BITS-1:0]      op_last,
  input  logic [1:0]                    op_whole,
  input  logic [1:0][CONTEXT_BITS-1:0]  op_context,
  input  logic [1:0][1:0]               op_force,

  // Lookup outcomes to the return path, indexed by half
  output logic [1:0]                    result_valid,
  input  logic [1:0]                    result_ready,
  output logic [1:0][CONTEXT_BITS-1:0]  result_context,
  output logic [1:0][QUEUE_BITS-1:0]    result_queue,
  output logic [1:0][1:0]               result_read,
  output logic [1:0]                    result_error,
  output logic [1:0]                    result_ecc,

  // ECC events and test hook
  output logic [1:0]                    ecc_corrected,
  output logic [1:0]                    ecc_uncorrected,
  input  logic                          inject_arm,
  input  logic                          inject_double,
  input  logic [5:0]                    inject_bit,
  input  logic [2:0]                    inject_bank,
  input  logic                          inject_half,
  output logic [1:0]                    inject_done
);

endmodule
