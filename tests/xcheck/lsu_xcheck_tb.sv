// ============================================================================
// lsu_xcheck_tb.sv: four-state reset check of the control outputs
// ============================================================================

`timescale 1ns / 1ps

module lsu_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_HALF    = 0.625;
  localparam real HCLK_HALF   = 1.25;
  localparam real HCLK_OFFSET = 0.41;

  // Both resets are held longer than the specification's minimum of eight
  // clk edges and four hclk edges.
  localparam int CORE_RESET_EDGES   = 16;
  localparam int FABRIC_RESET_EDGES = 8;

  // The core side is checked from the sixth clk edge in reset, by which the
  // banks have taken their reset state two edges after the top (edge E is
  // the third). The fabric side is checked from the fourth hclk edge.
  localparam int CORE_CHECK_EDGE   = 6;
  localparam int FABRIC_CHECK_EDGE = 4;
  localparam int CORE_RUN_CYCLES   = 48;
  localparam int FABRIC_RUN_CYCLES = 24;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Data inputs are driven to zero, or left unknown with +idle_unknown.
  logic [511:0] idle_data;

  initial begin
    idle_data = '0;
    if ($test$plusargs("idle_unknown")) begin
      idle_data = 'x;
    end
  end

  logic [32:0] scan_out;
  logic [2:0]  is_ready;
  logic [2:0]  wb_valid;
  logic [2:0]  wk_valid;
  logic [2:0]  wk_cancel;
  logic [2:0]  tg_valid;
  logic        fl_ready;
  logic        st_ready;
  logic        ahb_readyout;
  logic        ahb_resp;

  logic [2:0][63:0] wb_data;
  logic [2:0][7:0]  wb_dst;
  logic [2:0][8:0]  wb_rob;
  logic [2:0][1:0]  wb_status;
  logic [2:0][7:0]  wk_dst;
  logic [2:0][7:0]  wk_cancel_dst;
  logic [2:0][47:0] tg_va;
  logic [31:0]      ahb_rdata;

  // ==========================================================================
  // Design
  // ==========================================================================

  lsu_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .scan_in        (33'd0),
    .scan_out       (scan_out),

    .is0_valid      (1'b0),
    .is0_ready      (is_ready[0]),
    .is0_base       (idle_data[63:0]),
    .is0_imm        (idle_data[11:0]),
    .is0_dst        (idle_data[7:0]),
    .is0_rob        (idle_data[8:0]),
    .is0_op         (idle_data[2:0]),
    .is1_valid      (1'b0),
    .is1_ready      (is_ready[1]),
    .is1_base       (idle_data[63:0]),
    .is1_imm        (idle_data[11:0]),
    .is1_dst        (idle_data[7:0]),
    .is1_rob        (idle_data[8:0]),
    .is1_op         (idle_data[2:0]),
    .is2_valid      (1'b0),
    .is2_ready      (is_ready[2]),
    .is2_base       (idle_data[63:0]),
    .is2_imm        (idle_data[11:0]),
    .is2_dst        (idle_data[7:0]),
    .is2_rob        (idle_data[8:0]),
    .is2_op         (idle_data[2:0]),

    .wb0_valid      (wb_valid[0]),
    .wb0_data       (wb_data[0]),
    .wb0_dst        (wb_dst[0]),
    .wb0_rob        (wb_rob[0]),
    .wb0_status     (wb_status[0]),
    .wb1_valid      (wb_valid[1]),
    .wb1_data       (wb_data[1]),
    .wb1_dst        (wb_dst[1]),
    .wb1_rob        (wb_rob[1]),
    .wb1_status     (wb_status[1]),
    .wb2_valid      (wb_valid[2]),
    .wb2_data       (wb_data[2]),
    .wb2_dst        (wb_dst[2]),
    .wb2_rob        (wb_rob[2]),
    .wb2_status     (wb_status[2]),

    .wk0_valid      (wk_valid[0]),
    .wk0_dst        (wk_dst[0]),
    .wk0_cancel     (wk_cancel[0]),
    .wk0_cancel_dst (wk_cancel_dst[0]),
    .wk1_valid      (wk_valid[1]),
    .wk1_dst        (wk_dst[1]),
    .wk1_cancel     (wk_cancel[1]),
    .wk1_cancel_dst (wk_cancel_dst[1]),
    .wk2_valid      (wk_valid[2]),
    .wk2_dst        (wk_dst[2]),
    .wk2_cancel     (wk_cancel[2]),
    .wk2_cancel_dst (wk_cancel_dst[2]),

    .tg0_valid      (tg_valid[0]),
    .tg0_va         (tg_va[0]),
    .tg0_hit        (idle_data[0]),
    .tg0_miss       (idle_data[0]),
    .tg0_way        (idle_data[2:0]),
    .tg1_valid      (tg_valid[1]),
    .tg1_va         (tg_va[1]),
    .tg1_hit        (idle_data[0]),
    .tg1_miss       (idle_data[0]),
    .tg1_way        (idle_data[2:0]),
    .tg2_valid      (tg_valid[2]),
    .tg2_va         (tg_va[2]),
    .tg2_hit        (idle_data[0]),
    .tg2_miss       (idle_data[0]),
    .tg2_way        (idle_data[2:0]),

    .fl_valid       (1'b0),
    .fl_ready       (fl_ready),
    .fl_set         (idle_data[6:0]),
    .fl_way         (idle_data[2:0]),
    .fl_data        (idle_data),

    .st_valid       (1'b0),
    .st_ready       (st_ready),
    .st_bank        (idle_data[2:0]),
    .st_set         (idle_data[6:0]),
    .st_way         (idle_data[2:0]),
    .st_mask        (idle_data[7:0]),
    .st_data        (idle_data[63:0]),

    // IDLE transfers with HREADY high
    .ahb_sel        (1'b0),
    .ahb_addr       (idle_data[11:0]),
    .ahb_trans      (2'b00),
    .ahb_write      (idle_data[0]),
    .ahb_size       (idle_data[2:0]),
    .ahb_wdata      (idle_data[31:0]),
    .ahb_ready      (1'b1),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp)
  );

  // ==========================================================================
  // Checked outputs
  // ==========================================================================

  // Top ports, the bank ports that the top uses in every cycle, and last
  // the AHB ports
  localparam int CORE_GROUPS = 14;
  localparam int GROUPS      = CORE_GROUPS + 1;

  string      group_name [GROUPS];
  logic [7:0] core_value [CORE_GROUPS];

  initial begin
    group_name[0]  = "is_ready";
    group_name[1]  = "wb_valid";
    group_name[2]  = "wk_valid";
    group_name[3]  = "wk_cancel";
    group_name[4]  = "tg_valid";
    group_name[5]  = "fl_ready";
    group_name[6]  = "st_ready";
    group_name[7]  = "bank rt_valid[0]";
    group_name[8]  = "bank rt_valid[1]";
    group_name[9]  = "bank pk_free, pk_late";
    group_name[10] = "bank pk_pair";
    group_name[11] = "bank ev_merged";
    group_name[12] = "bank ev_corrected, ev_uncorrectable";
    group_name[13] = "bank el_valid";
    group_name[14] = "ahb_readyout, ahb_resp (hclk)";
  end

  logic [7:0] rt_valid0;
  logic [7:0] rt_valid1;
  logic [7:0] pk_count;
  logic [7:0] ev_errors;

  // A reduction XOR turns any unknown bit of a group into an unknown bit,
  // so each bank gives one bit to its group.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign rt_valid0[b] = dut.rt_valid[b][0];
    assign rt_valid1[b] = dut.rt_valid[b][1];
    assign pk_count[b]  = ^{dut.pk_free[b], dut.pk_late[b]};
    assign ev_errors[b] = ^{dut.ev_corrected[b], dut.ev_uncorrectable[b]};
  end

  always_comb begin
    core_value[0]  = {5'd0, is_ready};
    core_value[1]  = {5'd0, wb_valid};
    core_value[2]  = {5'd0, wk_valid};
    core_value[3]  = {5'd0, wk_cancel};
    core_value[4]  = {5'd0, tg_valid};
    core_value[5]  = {7'd0, fl_ready};
    core_value[6]  = {7'd0, st_ready};
    core_value[7]  = rt_valid0;
    core_value[8]  = rt_valid1;
    core_value[9]  = pk_count;
    core_value[10] = dut.pk_pair;
    core_value[11] = dut.ev_merged;
    core_value[12] = ev_errors;
    core_value[13] = dut.el_valid;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int   core_edge      = 0;
  int   fabric_edge    = 0;
  int   core_checks    = 0;
  int   fabric_checks  = 0;
  int   core_running   = 0;
  int   fabric_running = 0;
  logic core_done      = 1'b0;
  logic fabric_done    = 1'b0;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
    if (core_edge == CORE_RESET_EDGES - 1) begin
      rst_n <= 1'b1;
    end
    if (core_edge == CORE_RESET_EDGES + CORE_RUN_CYCLES - 1) begin
      core_done <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    fabric_edge <= fabric_edge + 1;
    if (fabric_edge == FABRIC_RESET_EDGES - 1) begin
      hresetn <= 1'b1;
    end
    if (fabric_edge == FABRIC_RESET_EDGES + FABRIC_RUN_CYCLES - 1) begin
      fabric_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Unknown samples of each group, and of them those outside reset
  int unknown       [GROUPS];
  int unknown_after [GROUPS];
  int first_edge    [GROUPS];
  int last_edge     [GROUPS];

  initial begin
    for (int s = 0; s < GROUPS; s++) begin
      unknown[s]       = 0;
      unknown_after[s] = 0;
    end
  end

  // A reduction XOR is unknown when any bit is X or Z. Icarus 13 can give 1
  // from $isunknown for a concatenation of known bits, so it is not used.
  function automatic logic is_unknown(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void record(input int s, input int edge_number, input logic running);
    if (unknown[s] == 0) begin
      first_edge[s] = edge_number;
    end
    last_edge[s] = edge_number;
    unknown[s]++;
    unknown_after[s] += running;
  endfunction

  // Outputs are sampled in the middle of each cycle.
  always @(negedge clk) begin
    if (core_edge >= CORE_CHECK_EDGE && !core_done) begin
      core_checks++;
      core_running += rst_n;
      for (int s = 0; s < CORE_GROUPS; s++) begin
        if (is_unknown(core_value[s])) begin
          record(s, core_edge, rst_n);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_edge >= FABRIC_CHECK_EDGE && !fabric_done) begin
      fabric_checks++;
      fabric_running += hresetn;
      if (is_unknown({6'd0, ahb_readyout, ahb_resp})) begin
        record(CORE_GROUPS, fabric_edge, hresetn);
      end
    end
  end

  initial begin
    int failures;

    wait (core_done && fabric_done);
    $display("XCHECK %0d clk cycles checked, %0d of them with rst_n high", core_checks, core_running);
    $display("XCHECK %0d hclk cycles checked, %0d of them with hresetn high", fabric_checks, fabric_running);

    failures = 0;
    for (int s = 0; s < GROUPS; s++) begin
      if (unknown[s] != 0) begin
        failures += unknown[s];
        $display("XCHECK unknown %s in %0d cycles (%0d with its reset input high), edges %0d to %0d",
                 group_name[s], unknown[s], unknown_after[s], first_edge[s], last_edge[s]);
      end
    end

    if (failures != 0 || core_running == 0 || fabric_running == 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
