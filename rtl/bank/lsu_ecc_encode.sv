// ============================================================================
// lsu_ecc_encode.sv: SEC-DED check bits of a 64-bit word
// ============================================================================

module lsu_ecc_encode
  import lsu_ecc_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      check = check ^ (COLUMNS[CHECK_BITS*i +: CHECK_BITS] & {CHECK_BITS{data[i]}});
    end
  end

endmodule
