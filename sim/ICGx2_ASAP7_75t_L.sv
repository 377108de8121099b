// =============================================================================
// ICGx2_ASAP7_75t_L.sv   Behavioural clock gate for RTL simulation
// =============================================================================

// Used only by the project's own Verilator builds, which cannot read the
// kit's primitive-based cell model.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
