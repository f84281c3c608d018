// ============================================================================
// lsu_bank_age_select.sv: oldest requesting queue entry
// ============================================================================

module lsu_bank_age_select #(
  parameter int ENTRIES = 24
) (
  input  logic [ENTRIES-1:0]              request,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              grant
);

  // Bit f of row e is set when entry f is older than entry e.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      grant[e] = request[e] & ~(|(request & older[e]));
    end
  end

endmodule
