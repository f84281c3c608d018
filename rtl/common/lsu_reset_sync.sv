// ============================================================================
// lsu_reset_sync.sv: two-flop synchronizer of a reset input
// ============================================================================

module lsu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  // Both edges of the reset pass through the two flops, because the scan
  // flops of the kit have no reset pin.
  always_ff @(posedge clk) begin
    meta      <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
