// =============================================================================
// pfe_record_ingress.sv  Record port, parity check and FIFO for one link
// =============================================================================

module pfe_record_ingress
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    open,

  // Record port
  input  logic                    record_valid,
  output logic                    record_ready,
  input  logic [RECORD_BITS-1:0]  record_data,

  // Rule 1 transfer count
  output logic [3:0]              transfer_count,

  // To the crossbar
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [QUEUE_BITS-1:0]   out_queue,
  output logic [PAGE_BITS-1:0]    out_start,
  output logic [END_BITS-1:0]     out_last,
  output logic                    out_parity_ok
);

endmodule
