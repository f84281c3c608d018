// ============================================================================
// lsu_ecc_pkg.sv: Hsiao (72,64) SEC-DED check matrix
// ============================================================================

package lsu_ecc_pkg;

  localparam int DATA_BITS  = 64;
  localparam int CHECK_BITS = 8;

  // Bit r of a column is row r of the check matrix. Data bits 0 to 55 take
  // the weight-3 columns in lexicographic order of their rows ({0,1,2},
  // {0,1,3}, ... {5,6,7}), and data bits 56 to 63 the weight-5 columns of
  // rows j to j+4 modulo 8, for j = 0 to 7. Every check bit then covers 26
  // data bits. Check bit j has the column 1 << j. The table holds column i
  // in bits 8i+7:8i, so it runs from data bit 63 down to data bit 0.
  localparam logic [DATA_BITS*CHECK_BITS-1:0] COLUMNS = {
    8'h8F, 8'hC7, 8'hE3, 8'hF1, 8'hF8, 8'h7C, 8'h3E, 8'h1F,
    8'hE0, 8'hD0, 8'hB0, 8'h70, 8'hC8, 8'hA8, 8'h68, 8'h98,
    8'h58, 8'h38, 8'hC4, 8'hA4, 8'h64, 8'h94, 8'h54, 8'h34,
    8'h8C, 8'h4C, 8'h2C, 8'h1C, 8'hC2, 8'hA2, 8'h62, 8'h92,
    8'h52, 8'h32, 8'h8A, 8'h4A, 8'h2A, 8'h1A, 8'h86, 8'h46,
    8'h26, 8'h16, 8'h0E, 8'hC1, 8'hA1, 8'h61, 8'h91, 8'h51,
    8'h31, 8'h89, 8'h49, 8'h29, 8'h19, 8'h85, 8'h45, 8'h25,
    8'h15, 8'h0D, 8'h83, 8'h43, 8'h23, 8'h13, 8'h0B, 8'h07
  };

endpackage
