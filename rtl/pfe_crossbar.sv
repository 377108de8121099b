// =============================================================================
// pfe_crossbar.sv        Request crossbar of one link half
// =============================================================================

module pfe_crossbar
  import pfe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // Records from the half's two ingress units
  input  logic [1:0]                             in_valid,
  output logic [1:0]                             in_ready,
  input  logic [1:0][QUEUE_BITS-1:0]             in_queue,
  input  logic [1:0][PAGE_BITS-1:0]              in_start,
  input  logic [1:0][END_BITS-1:0]               in_last,
  input  logic [1:0]                             in_parity_ok,
  input  logic [1:0][3:0]                        transfer_count,

  // Lookups and restores from the tracker
  input  logic                                   spine_valid,
  output logic                                   spine_ready,
  input  logic [1:0]                             spine_kind,
  input  logic [CONTEXT_BITS-1:0]                spine_context,
  input  logic [QUEUE_BITS-1:0]                  spine_queue,
  input  logic [PAGE_BITS-1:0]                   spine_start,
  input  logic [END_BITS-1:0]                    spine_last,
  input  logic                                   spine_whole,
  input  logic [1:0]                             spine_force,
  input  logic                                   spine_link,
  input  logic [7:0]                             spine_snapshot,

  // Parity flags of the half's links
  input  logic [1:0]                             parity_clear,
  output logic [1:0]                             parity_flag,
  output logic [1:0]                             parity_event,

  // To the bank queues
  output logic [NUM_BANKS-1:0]                   bank_op_valid,
  input  logic [NUM_BANKS-1:0]                   bank_op_ready,
  output logic [NUM_BANKS-1:0][1:0]              bank_op_kind,
  output logic [NUM_BANKS-1:0]                   bank_op_link,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]     bank_op_row,
  output logic [NUM_BANKS-1:0][PAGE_BITS-1:0]    bank_op_start,
  output logic [NUM_BANKS-1:0][END_BITS-1:0]     bank_op_last,
  output logic [NUM_BANKS-1:0]                   bank_op_whole,
  output logic [NUM_BANKS-1:0][CONTEXT_BITS-1:0] bank_op_context,
  output logic [NUM_BANKS-1:0][1:0]              bank_op_force
);

endmodule
