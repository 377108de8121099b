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

  logic [1:0] pipe_sweep_done;

  for (genvar h = 0; h < 2; h++) begin : g_half
    pfe_summary_pipe #(
      .BANK (BANK),
      .HALF (h)
    ) u_pipe (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .link_enable     (link_enable[2*h +: 2]),
      .sweep_done      (pipe_sweep_done[h]),
      .op_valid        (op_valid[h]),
      .op_ready        (op_ready[h]),
      .op_kind         (op_kind[h]),
      .op_link         (op_link[h]),
      .op_row          (op_row[h]),
      .op_start        (op_start[h]),
      .op_last         (op_last[h]),
      .op_whole        (op_whole[h]),
      .op_context      (op_context[h]),
      .op_force        (op_force[h]),
      .result_valid    (result_valid[h]),
      .result_ready    (result_ready[h]),
      .result_context  (result_context[h]),
      .result_queue    (result_queue[h]),
      .result_read     (result_read[h]),
      .result_error    (result_error[h]),
      .result_ecc      (result_ecc[h]),
      .ecc_corrected   (ecc_corrected[h]),
      .ecc_uncorrected (ecc_uncorrected[h]),
      .inject_arm      (inject_arm),
      .inject_double   (inject_double),
      .inject_bit      (inject_bit),
      .inject_bank     (inject_bank),
      .inject_half     (inject_half),
      .inject_done     (inject_done[h])
    );
  end

  assign sweep_done = &pipe_sweep_done;

endmodule
