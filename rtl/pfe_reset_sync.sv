// =============================================================================
// pfe_reset_sync.sv      Reset synchronizer, active-high output
// =============================================================================

module pfe_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_async,
  output logic reset_sync
);

  logic stage1;
  logic stage2;

  // Both edges of the reset pass the same two flops, because ASAP7 scan
  // flops have no asynchronous clear. The minimum reset lengths make sure
  // that a pulse is never shorter than a period of the slower clock.
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_async;
    stage2 <= stage1;
  end

  // Test mode takes the reset straight from the pin, so that scan capture
  // controls it.
  assign reset_sync = test_mode ? ~reset_n_async : stage2;

endmodule
