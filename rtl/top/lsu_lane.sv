// ============================================================================
// lsu_lane.sv: issue lane, AGU, VA and tag registers
// ============================================================================

module lsu_lane
  import lsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Issue port
  input  logic                is_valid,
  output logic                is_ready,
  input  logic [VA_BITS-1:0]  is_base,
  input  logic [11:0]         is_imm,
  input  logic [DST_BITS-1:0] is_dst,
  input  logic [ROB_BITS-1:0] is_rob,
  input  logic [OP_BITS-1:0]  is_op,
  output logic                accept,

  // Steering
  input  logic                hold_ready,
  input  logic                hold_va_next,
  input  logic                stall,
  output logic                va_live,
  output logic                va_fresh,
  output logic [BANKS-1:0]    va_bank,
  output logic [VA_BITS-1:0]  va,
  output logic [VA_BITS-1:0]  agu_va,
  output logic [DST_BITS-1:0] va_dst,
  output logic [ROB_BITS-1:0] va_rob,
  output logic [OP_BITS-1:0]  va_op,

  // Tag and DTLB port
  output logic                tg_valid,
  output logic [VA_BITS-1:0]  tg_va,
  input  logic                tg_hit,
  input  logic                tg_miss,
  input  logic [WAY_BITS-1:0] tg_way,
  output logic                tag_hit,
  output logic [WAY_BITS-1:0] tag_way
);

  typedef struct packed {
    logic [VA_BITS-1:0]  base;
    logic [11:0]         imm;
    logic [DST_BITS-1:0] dst;
    logic [ROB_BITS-1:0] rob;
    logic [OP_BITS-1:0]  op;
  } issue_t;

  issue_t             port_load;
  issue_t             skid_load;
  issue_t             issue_load;
  logic               ready_q;
  logic               va_valid;
  logic               skid_valid;
  logic               skid_next;
  logic               issue_valid;
  logic               issue_fresh;
  logic               issue_take;
  logic               tag_hit_q;
  logic               tag_miss_q;
  logic               skid_clk;
  logic               issue_clk;
  logic               va_clk;

  assign port_load.base = is_base;
  assign port_load.imm  = is_imm;
  assign port_load.dst  = is_dst;
  assign port_load.rob  = is_rob;
  assign port_load.op   = is_op;
  assign accept         = is_valid & ready_q;
  assign is_ready       = ready_q;

  // Stage moves
  assign issue_take = !issue_valid | !stall;
  assign skid_next  = (skid_valid | accept) & !issue_take;

  // Ready register
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_next & !hold_ready;
    end
  end

  // Skid buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  lsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept & !issue_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_load <= port_load;
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_fresh <= 1'b0;
    end else if (issue_take) begin
      issue_valid <= skid_valid | accept;
      issue_fresh <= !skid_valid & accept;
    end else begin
      issue_fresh <= 1'b0;
    end
  end

  lsu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_take & (skid_valid | accept)),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_load <= skid_valid ? skid_load : port_load;
  end

  // Address generation
  assign agu_va = issue_load.base + {{(VA_BITS-12){issue_load.imm[11]}}, issue_load.imm};

  // VA register, which holds a stalled load while it repeats its lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      va_valid <= 1'b0;
      va_fresh <= 1'b0;
    end else if (!stall) begin
      va_valid <= issue_valid;
      va_fresh <= issue_fresh;
    end else begin
      va_fresh <= 1'b0;
    end
  end

  // Steering request, low while a throttle holds the VA register. It is
  // registered here so that the hold adds no gate to the steering cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      va_live <= 1'b0;
    end else begin
      va_live <= (stall ? va_valid : issue_valid) & !hold_va_next;
    end
  end

  lsu_clock_gate u_va_gate (
    .clk         (clk),
    .enable      (!stall & issue_valid),
    .test_enable (scan_en),
    .gated_clk   (va_clk)
  );

  // The bank is decoded here for the steering
  always_ff @(posedge va_clk) begin
    va     <= agu_va;
    va_dst <= issue_load.dst;
    va_rob <= issue_load.rob;
    va_op  <= issue_load.op;
    for (int b = 0; b < BANKS; b++) begin
      va_bank[b] <= agu_va[5:3] == 3'(b);
    end
  end

  assign tg_valid = va_valid;
  assign tg_va    = va;

  // Tag response register at the west edge
  always_ff @(posedge clk) begin
    tag_hit_q  <= tg_hit;
    tag_miss_q <= tg_miss;
    tag_way    <= tg_way;
  end

  // Both bits high or both low is a miss
  assign tag_hit = tag_hit_q & !tag_miss_q;

endmodule
