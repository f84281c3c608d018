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

  logic       ready_q;
  logic       fill_accept;
  logic       store_accept;
  logic       store_waiting;
  logic [2:0] store_bank;
  logic       store_go;
  logic       waiting_next;
  logic [2:0] busy;
  logic [2:0] busy_next;
  logic       fill_clk;
  logic       store_clk;

  assign fl_ready     = ready_q;
  assign st_ready     = ready_q;
  assign fill_accept  = fl_valid & ready_q;
  assign store_accept = st_valid & ready_q;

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

  // A fill accepted with the store is on the fill bus first, so the store
  // waits while the fill register is full.
  assign store_go     = store_waiting & !fill_valid;
  assign waiting_next = (store_waiting & !store_go) | store_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_waiting <= 1'b0;
      store_event   <= 1'b0;
    end else begin
      store_waiting <= waiting_next;
      store_event   <= store_accept;
    end
  end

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
      store_valid[b] = store_go & (store_bank == 3'(b)) & (store_mask != 8'h00);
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
    if (store_go) begin
      if (store_mask == 8'hFF) begin
        busy_next = 3'd1;
      end else if (store_mask != 8'h00) begin
        busy_next = 3'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= '0;
      ready_q <= 1'b0;
    end else begin
      busy    <= busy_next;
      ready_q <= !waiting_next & (busy_next == 3'd0);
    end
  end

endmodule
