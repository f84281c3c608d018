// ============================================================================
// lsu_write_station.sv: fill and store registers and write order
// ============================================================================

module lsu_write_station
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Fill port
  input  logic                       fl_valid,
  output logic                       fl_ready,
  input  logic [SET_BITS-1:0]        fl_set,
  input  logic [WAY_BITS-1:0]        fl_way,
  input  logic [64*BANKS-1:0]        fl_data,

  // Store port
  input  logic                       st_valid,
  output logic                       st_ready,
  input  logic [2:0]                 st_bank,
  input  logic [SET_BITS-1:0]        st_set,
  input  logic [WAY_BITS-1:0]        st_way,
  input  logic [7:0]                 st_mask,
  input  logic [63:0]                st_data,

  // Fill bus to every bank
  output logic                       fill_valid,
  output logic [SET_BITS-1:0]        fill_set,
  output logic [WAY_BITS-1:0]        fill_way,
  output logic [BANKS-1:0][63:0]     fill_data,

  // Store bus, valid only at the addressed bank
  output logic [BANKS-1:0]           store_valid,
  output logic [SET_BITS-1:0]        store_set,
  output logic [WAY_BITS-1:0]        store_way,
  output logic [7:0]                 store_mask,
  output logic [63:0]                store_data,

  // Events, one cycle after acceptance
  output logic                       fill_event,
  output logic                       store_event
);

  logic       fill_ready_q;
  logic       store_ready_q;
  logic       store_turn;
  logic       fill_kept;
  logic       store_kept;
  logic       idle_next;
  logic       fill_accept;
  logic       store_accept;
  logic       store_waiting;
  logic [2:0] store_bank;
  logic [2:0] busy;
  logic [2:0] busy_next;
  logic       fill_clk;
  logic       store_clk;

  assign fl_ready     = fill_ready_q;
  assign st_ready     = store_ready_q;
  assign fill_accept  = fl_valid & fill_ready_q;
  assign store_accept = st_valid & store_ready_q;

  // ==========================================================================
  // Fill register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_accept;
    end
  end

  lsu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_set  <= fl_set;
    fill_way  <= fl_way;
    fill_data <= fl_data;
  end

  assign fill_event = fill_valid;

  // ==========================================================================
  // Store register
  // ==========================================================================

  // A store never shares its acceptance cycle with a fill, so it is on the
  // store bus in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_waiting <= 1'b0;
    end else begin
      store_waiting <= store_accept;
    end
  end

  assign store_event = store_waiting;

  lsu_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_accept),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_bank <= st_bank;
    store_set  <= st_set;
    store_way  <= st_way;
    store_mask <= st_mask;
    store_data <= st_data;
  end

  // A store with mask 0 writes nothing and is not sent
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      store_valid[b] = store_waiting & (store_bank == 3'(b)) & (store_mask != 8'h00);
    end
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // A full store is written one cycle after the bus and a partial store
  // four cycles after it, three cycles after its read. Nothing is accepted
  // until the cycle after that write.
  always_comb begin
    busy_next = (busy != 3'd0) ? busy - 3'd1 : 3'd0;
    if (store_waiting) begin
      if (store_mask == 8'hFF) begin
        busy_next = 3'd1;
      end else if (store_mask != 8'h00) begin
        busy_next = 3'd4;
      end
    end
  end

  // ==========================================================================
  // Port selection
  // ==========================================================================

  // Only one port is ready in a cycle, so two writes are never accepted
  // together. The fill port is ready unless a store was kept waiting alone,
  // which keeps a fill and a store offered together in the order fill
  // first, and lets a store in between two fills.
  assign fill_kept  = fl_valid & !fill_ready_q;
  assign store_kept = st_valid & !store_ready_q;
  assign idle_next  = !store_accept & (busy_next == 3'd0);
  assign store_turn = store_kept & !fill_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= '0;
      fill_ready_q  <= 1'b0;
      store_ready_q <= 1'b0;
    end else begin
      busy          <= busy_next;
      fill_ready_q  <= idle_next & !store_turn;
      store_ready_q <= idle_next & store_turn;
    end
  end

endmodule
