// =============================================================================
// pfe_reset_copy.sv      One unit's copy of the synchronous core reset
// =============================================================================

module pfe_reset_copy (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in,
  output logic reset,
  output logic reset_next
);

  logic delayed;
  logic held;

  // The core reset is already synchronous to clk, so these two flops are a
  // delay that keeps each unit's reset net within the unit, not a
  // synchronizer.
  always_ff @(posedge clk) begin
    delayed <= reset_in;
    held    <= delayed;
  end

  // Test mode takes the reset straight from the core reset, so that scan
  // capture controls it.
  assign reset = test_mode ? reset_in : held;

  // The reset as it will stand after the next edge. Port registers clear on
  // it, so that no port can transfer in the first cycle of the reset.
  assign reset_next = test_mode ? reset_in : delayed;

endmodule
