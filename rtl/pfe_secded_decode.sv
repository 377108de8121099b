// =============================================================================
// pfe_secded_decode.sv   SEC-DED (64,56) syndrome and correction
// =============================================================================

module pfe_secded_decode
  import pfe_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  data_hit;
  logic [CHECK_BITS-1:0] check_hit;

  // Syndrome
  always_comb begin
    syndrome = word[WORD_BITS-1:DATA_BITS];
    for (int i = 0; i < DATA_BITS; i++) begin
      syndrome = syndrome ^ (SECDED_COLUMNS[i] & {CHECK_BITS{word[i]}});
    end
  end

  // Column match and correction
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      data_hit[i] = (syndrome == SECDED_COLUMNS[i]);
    end
    for (int j = 0; j < CHECK_BITS; j++) begin
      check_hit[j] = (syndrome == CHECK_BITS'(1 << j));
    end
  end

  assign data          = word[DATA_BITS-1:0] ^ data_hit;
  assign corrected     = |{data_hit, check_hit};
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
