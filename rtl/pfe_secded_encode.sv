// =============================================================================
// pfe_secded_encode.sv   SEC-DED (64,56) check-bit generator
// =============================================================================

module pfe_secded_encode
  import pfe_pkg::*;
#(
  // Data bits outside the mask do not enter the check bits
  parameter logic [DATA_BITS-1:0] MASK = '1
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
);

  logic [CHECK_BITS-1:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (MASK[i]) begin
        check = check ^ (SECDED_COLUMNS[i] & {CHECK_BITS{data[i]}});
      end
    end
  end

  assign word = {check, data};

endmodule
