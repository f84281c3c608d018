// ============================================================================
// lsu_bank_write.sv: fill and store writes, read-modify-write
// ============================================================================

module lsu_bank_write
  import lsu_pkg::*;
  import lsu_ecc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Operation register, held until the next fill or store
  input  logic                  fill,
  input  logic                  store_full,
  input  logic                  store_partial,
  input  logic [SET_BITS-1:0]   operation_set,
  input  logic [WAY_BITS-1:0]   operation_way,
  input  logic [DATA_BITS-1:0]  operation_data,

  // Error injection
  input  logic                  inject_enable,
  input  logic [6:0]            inject_bit0,
  input  logic [6:0]            inject_bit1,
  input  logic                  inject_double,

  // Merged word of a partial store, from the correction stage
  input  logic [DATA_BITS-1:0]  merged_word,
  input  logic                  merged_uncorrectable,

  // Cycle of a partial store
  output logic                  store_read,
  output logic                  store_merge,
  output logic                  hold_valid,

  // Array write
  output logic                  write_valid,
  output logic                  write_fill,
  output logic [SET_BITS-1:0]   write_set,
  output logic [WAY_BITS-1:0]   write_way,
  output logic [DATA_BITS-1:0]  write_data,
  output logic [CHECK_BITS-1:0] write_check
);

  localparam int CODE_BITS = DATA_BITS + CHECK_BITS;

  // --------------------------------------------------------------------------
  // Read-modify-write sequence
  // --------------------------------------------------------------------------

  // Read in cycle R, data registered in R+1, corrected and merged in R+2,
  // written in R+3.
  logic [2:0] stage_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[1:0], store_partial};
    end
  end

  assign store_read  = store_partial;
  assign store_merge = stage_q[1];
  assign hold_valid  = stage_q[0] | stage_q[1];

  // --------------------------------------------------------------------------
  // Write select
  // --------------------------------------------------------------------------

  logic                 poison;
  logic [DATA_BITS-1:0] word;

  assign write_fill  = fill;
  assign write_valid = fill | store_full | stage_q[2];
  assign write_set   = operation_set;
  assign write_way   = operation_way;
  assign word        = stage_q[2] ? merged_word : operation_data;

  // A partial store that read a double-bit error writes its word with check
  // bits 0 and 1 inverted, so that every later read still finds it
  // uncorrectable.
  assign poison = stage_q[2] & merged_uncorrectable;

  // --------------------------------------------------------------------------
  // Encode and inject
  // --------------------------------------------------------------------------

  logic [CHECK_BITS-1:0] check;
  logic [CODE_BITS-1:0]  flip;

  lsu_ecc_encode u_encode (
    .data  (word),
    .check (check)
  );

  always_comb begin
    for (int b = 0; b < CODE_BITS; b++) begin
      flip[b] = inject_enable
              & ((inject_bit0 == 7'(b)) | (inject_double & (inject_bit1 == 7'(b))));
    end
  end

  assign write_data  = word ^ flip[DATA_BITS-1:0];
  assign write_check = check ^ {{(CHECK_BITS-2){1'b0}}, poison, poison} ^ flip[CODE_BITS-1:DATA_BITS];

endmodule
