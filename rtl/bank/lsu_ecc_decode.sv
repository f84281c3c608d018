// ============================================================================
// lsu_ecc_decode.sv: SEC-DED syndrome, correction and detection
// ============================================================================

module lsu_ecc_decode
  import lsu_ecc_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic                  correctable,
  output logic                  uncorrectable
);

  logic [CHECK_BITS-1:0] expected;
  logic [DATA_BITS-1:0]  data_flip;
  logic [CHECK_BITS-1:0] check_flip;

  lsu_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  // Error position
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      data_flip[i] = (syndrome == COLUMNS[CHECK_BITS*i +: CHECK_BITS]);
    end
    for (int j = 0; j < CHECK_BITS; j++) begin
      check_flip[j] = (syndrome == CHECK_BITS'(1 << j));
    end
  end

  assign corrected     = data ^ data_flip;
  assign correctable   = (|data_flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & ~correctable;

endmodule
