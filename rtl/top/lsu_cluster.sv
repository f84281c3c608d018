// ============================================================================
// lsu_cluster.sv: load cluster top level with eight banks
// ============================================================================

module lsu_cluster
  import lsu_pkg::*;
(
  // Clocks, resets and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   scan_en,
  // Chain 32 on hclk holds only top flops, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Issue lanes
  input  logic                   is0_valid,
  output logic                   is0_ready,
  // Base bits 63:48 lie outside the virtual address
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            is0_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]            is0_imm,
  input  logic [DST_BITS-1:0]    is0_dst,
  input  logic [ROB_BITS-1:0]    is0_rob,
  input  logic [OP_BITS-1:0]     is0_op,
  input  logic                   is1_valid,
  output logic                   is1_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            is1_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]            is1_imm,
  input  logic [DST_BITS-1:0]    is1_dst,
  input  logic [ROB_BITS-1:0]    is1_rob,
  input  logic [OP_BITS-1:0]     is1_op,
  input  logic                   is2_valid,
  output logic                   is2_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            is2_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]            is2_imm,
  input  logic [DST_BITS-1:0]    is2_dst,
  input  logic [ROB_BITS-1:0]    is2_rob,
  input  logic [OP_BITS-1:0]     is2_op,

  // Writeback
  output logic                   wb0_valid,
  output logic [63:0]            wb0_data,
  output logic [DST_BITS-1:0]    wb0_dst,
  output logic [ROB_BITS-1:0]    wb0_rob,
  output logic [1:0]             wb0_status,
  output logic                   wb1_valid,
  output logic [63:0]            wb1_data,
  output logic [DST_BITS-1:0]    wb1_dst,
  output logic [ROB_BITS-1:0]    wb1_rob,
  output logic [1:0]             wb1_status,
  output logic                   wb2_valid,
  output logic [63:0]            wb2_data,
  output logic [DST_BITS-1:0]    wb2_dst,
  output logic [ROB_BITS-1:0]    wb2_rob,
  output logic [1:0]             wb2_status,

  // Wakeup
  output logic                   wk0_valid,
  output logic [DST_BITS-1:0]    wk0_dst,
  output logic                   wk0_cancel,
  output logic [DST_BITS-1:0]    wk0_cancel_dst,
  output logic                   wk1_valid,
  output logic [DST_BITS-1:0]    wk1_dst,
  output logic                   wk1_cancel,
  output logic [DST_BITS-1:0]    wk1_cancel_dst,
  output logic                   wk2_valid,
  output logic [DST_BITS-1:0]    wk2_dst,
  output logic                   wk2_cancel,
  output logic [DST_BITS-1:0]    wk2_cancel_dst,

  // Tag and DTLB
  output logic                   tg0_valid,
  output logic [VA_BITS-1:0]     tg0_va,
  input  logic                   tg0_hit,
  input  logic                   tg0_miss,
  input  logic [WAY_BITS-1:0]    tg0_way,
  output logic                   tg1_valid,
  output logic [VA_BITS-1:0]     tg1_va,
  input  logic                   tg1_hit,
  input  logic                   tg1_miss,
  input  logic [WAY_BITS-1:0]    tg1_way,
  output logic                   tg2_valid,
  output logic [VA_BITS-1:0]     tg2_va,
  input  logic                   tg2_hit,
  input  logic                   tg2_miss,
  input  logic [WAY_BITS-1:0]    tg2_way,

  // Fill
  input  logic                   fl_valid,
  output logic                   fl_ready,
  input  logic [SET_BITS-1:0]    fl_set,
  input  logic [WAY_BITS-1:0]    fl_way,
  input  logic [511:0]           fl_data,

  // Store
  input  logic                   st_valid,
  output logic                   st_ready,
  input  logic [2:0]             st_bank,
  input  logic [SET_BITS-1:0]    st_set,
  input  logic [WAY_BITS-1:0]    st_way,
  input  logic [7:0]             st_mask,
  input  logic [63:0]            st_data,

  // AHB-Lite slave
  input  logic                   ahb_sel,
  input  logic [11:0]            ahb_addr,
  input  logic [1:0]             ahb_trans,
  input  logic                   ahb_write,
  input  logic [2:0]             ahb_size,
  input  logic [31:0]            ahb_wdata,
  input  logic                   ahb_ready,
  output logic                   ahb_readyout,
  output logic [31:0]            ahb_rdata,
  output logic                   ahb_resp
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                                core_rst_n_sync;
  logic                                core_rst;
  logic                                core_run;
  logic [BANKS-1:0]                    bank_rst_n;
  logic                                fabric_rst_n_sync;
  logic                                fabric_run;
  logic                                fabric_up;

  // Lanes
  logic [LANES-1:0]                    is_valid;
  logic [LANES-1:0]                    is_ready;
  logic [LANES-1:0][VA_BITS-1:0]       is_base;
  logic [LANES-1:0][11:0]              is_imm;
  logic [LANES-1:0][DST_BITS-1:0]      is_dst;
  logic [LANES-1:0][ROB_BITS-1:0]      is_rob;
  logic [LANES-1:0][OP_BITS-1:0]       is_op;
  logic [LANES-1:0]                    accept;
  logic [LANES-1:0]                    hold_ready;
  logic [LANES-1:0]                    hold_va;
  logic [LANES-1:0]                    hold_va_next;
  logic [LANES-1:0]                    stall;
  logic [LANES-1:0]                    va_live;
  logic [LANES-1:0]                    va_fresh;
  logic [LANES-1:0][BANKS-1:0]         va_bank;
  logic [LANES-1:0][VA_BITS-1:0]       va;
  logic [LANES-1:0][VA_BITS-1:0]       agu_va;
  logic [LANES-1:0][DST_BITS-1:0]      va_dst;
  logic [LANES-1:0][ROB_BITS-1:0]      va_rob;
  logic [LANES-1:0][OP_BITS-1:0]       va_op;
  logic [LANES-1:0]                    tg_valid;
  logic [LANES-1:0][VA_BITS-1:0]       tg_va;
  logic [LANES-1:0]                    tg_hit;
  logic [LANES-1:0]                    tg_miss;
  logic [LANES-1:0][WAY_BITS-1:0]      tg_way;
  logic [LANES-1:0]                    tag_hit;
  logic [LANES-1:0][WAY_BITS-1:0]      tag_way;

  // Steering and slot control
  logic [LANES-1:0]                    lane_alloc;
  logic [LANES-1:0]                    lane_on_track;
  logic [BANKS-1:0]                    bank_alloc;
  logic [BANKS-1:0]                    buffer_take;
  logic [BANKS-1:0]                    divert;
  logic [LANES-1:0]                    result_valid;
  logic [LANES-1:0]                    result_replay;
  logic [LANES-1:0]                    wk_valid;
  logic [LANES-1:0][DST_BITS-1:0]      wk_dst;
  logic [LANES-1:0]                    wk_cancel;
  logic [LANES-1:0][DST_BITS-1:0]      wk_cancel_dst;
  logic [LANES-1:0]                    wb_valid;
  logic [LANES-1:0][63:0]              wb_data;
  logic [LANES-1:0][DST_BITS-1:0]      wb_dst;
  logic [LANES-1:0][ROB_BITS-1:0]      wb_rob;
  logic [LANES-1:0][1:0]               wb_status;

  // Bank buses
  logic [BANKS-1:0][1:0]               al_valid;
  logic [BANKS-1:0]                    al_late;
  logic [BANKS-1:0][LINE_BITS-1:0]     al_line;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0]  al_payload0;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0]  al_payload1;
  logic [BANKS-1:0]                    al_tag_valid;
  logic [BANKS-1:0]                    al_tag_hit;
  logic [BANKS-1:0][WAY_BITS-1:0]      al_tag_way;
  logic [BANKS-1:0][1:0]               tw_valid;
  logic [BANKS-1:0][1:0]               tw_hit;
  logic [BANKS-1:0][WAY_BITS-1:0]      tw_way0;
  logic [BANKS-1:0][WAY_BITS-1:0]      tw_way1;
  logic [BANKS-1:0][1:0]               gr_valid;
  logic [BANKS-1:0][1:0]               gr_lane0;
  logic [BANKS-1:0][1:0]               gr_lane1;
  logic [BANKS-1:0][1:0]               pk_free;
  logic [BANKS-1:0][1:0]               pk_late;
  logic [BANKS-1:0]                    pk_pair;
  logic [BANKS-1:0][1:0]               rt_valid;
  logic [BANKS-1:0][1:0][1:0]          rt_lane;
  logic [BANKS-1:0][1:0][DST_BITS-1:0] rt_dst;
  logic [BANKS-1:0][1:0][ROB_BITS-1:0] rt_rob;
  logic [BANKS-1:0][1:0]               rt_replay;
  logic [BANKS-1:0][1:0][63:0]         rd_data;
  logic [BANKS-1:0][1:0][1:0]          rd_status;
  logic [BANKS-1:0]                    ev_merged;
  logic [BANKS-1:0]                    ev_corrected;
  logic [BANKS-1:0]                    ev_uncorrectable;
  logic [BANKS-1:0]                    el_valid;
  logic [BANKS-1:0][SET_BITS-1:0]      el_set;
  logic [BANKS-1:0][WAY_BITS-1:0]      el_way;
  logic [BANKS-1:0][7:0]               el_syndrome;
  logic [BANKS-1:0]                    el_uncorrectable;
  logic [BANKS-1:0]                    el_store;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][BANK_CHAINS-1:0]   bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Fill and store
  logic                                fill_valid;
  logic [SET_BITS-1:0]                 fill_set;
  logic [WAY_BITS-1:0]                 fill_way;
  logic [BANKS-1:0][63:0]              fill_data;
  logic [BANKS-1:0]                    store_valid;
  logic [SET_BITS-1:0]                 store_set;
  logic [WAY_BITS-1:0]                 store_way;
  logic [7:0]                          store_mask;
  logic [63:0]                         store_data;
  logic                                fill_event;
  logic                                store_event;
  logic [LANES-1:0]                    accepted;

  // Registers and handshake
  logic                                request;
  logic [9:0]                          held_addr;
  logic                                held_write;
  logic [18:0]                         held_wdata;
  logic                                acknowledge;
  logic                                core_pending;
  logic [31:0]                         core_rdata;
  logic [4:0]                          late_limit;
  logic                                inject_enable;
  logic [2:0]                          inject_bank;
  logic [6:0]                          inject_bit0;
  logic [6:0]                          inject_bit1;
  logic                                inject_double;
  logic [BANKS-1:0]                    cf_inject_en;
  logic [LANES-1:0]                    event_result;
  logic [LANES-1:0]                    event_replay;
  logic [LANES-1:0]                    event_stall;

  // ==========================================================================
  // Resets
  // ==========================================================================

  lsu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;

  // Registered copies for the banks and the stall count, one cycle behind
  // the top logic
  always_ff @(posedge clk) begin
    core_run   <= core_rst_n_sync;
    bank_rst_n <= {BANKS{core_rst_n_sync}};
  end

  lsu_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (fabric_rst_n_sync)
  );

  // The slave takes its reset state from the synchronizer, and a third
  // stage holds off address phases for one more cycle after the release.
  always_ff @(posedge hclk) begin
    fabric_run <= fabric_rst_n_sync;
  end

  // The core side's own view of hresetn, for the register handshake
  lsu_sync u_fabric_up_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (fabric_up)
  );

  // ==========================================================================
  // Issue lanes
  // ==========================================================================

  assign is_valid = {is2_valid, is1_valid, is0_valid};
  assign is_base  = {is2_base[VA_BITS-1:0], is1_base[VA_BITS-1:0], is0_base[VA_BITS-1:0]};
  assign is_imm   = {is2_imm, is1_imm, is0_imm};
  assign is_dst   = {is2_dst, is1_dst, is0_dst};
  assign is_rob   = {is2_rob, is1_rob, is0_rob};
  assign is_op    = {is2_op, is1_op, is0_op};
  assign tg_hit   = {tg2_hit, tg1_hit, tg0_hit};
  assign tg_miss  = {tg2_miss, tg1_miss, tg0_miss};
  assign tg_way   = {tg2_way, tg1_way, tg0_way};

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    lsu_lane u_lane (
      .clk          (clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .is_valid     (is_valid[n]),
      .is_ready     (is_ready[n]),
      .is_base      (is_base[n]),
      .is_imm       (is_imm[n]),
      .is_dst       (is_dst[n]),
      .is_rob       (is_rob[n]),
      .is_op        (is_op[n]),
      .accept       (accept[n]),
      .hold_ready   (hold_ready[n]),
      .hold_va_next (hold_va_next[n]),
      .stall        (stall[n]),
      .va_live      (va_live[n]),
      .va_fresh     (va_fresh[n]),
      .va_bank      (va_bank[n]),
      .va           (va[n]),
      .agu_va       (agu_va[n]),
      .va_dst       (va_dst[n]),
      .va_rob       (va_rob[n]),
      .va_op        (va_op[n]),
      .tg_valid     (tg_valid[n]),
      .tg_va        (tg_va[n]),
      .tg_hit       (tg_hit[n]),
      .tg_miss      (tg_miss[n]),
      .tg_way       (tg_way[n]),
      .tag_hit      (tag_hit[n]),
      .tag_way      (tag_way[n])
    );
  end

  assign is0_ready = is_ready[0];
  assign is1_ready = is_ready[1];
  assign is2_ready = is_ready[2];
  assign tg0_valid = tg_valid[0];
  assign tg1_valid = tg_valid[1];
  assign tg2_valid = tg_valid[2];
  assign tg0_va    = tg_va[0];
  assign tg1_va    = tg_va[1];
  assign tg2_va    = tg_va[2];

  // ==========================================================================
  // Steering and slot control
  // ==========================================================================

  lsu_steer u_steer (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .late_limit    (late_limit),
    .va_live       (va_live),
    .va_fresh      (va_fresh),
    .va_bank       (va_bank),
    .va            (va),
    .agu_va        (agu_va),
    .va_dst        (va_dst),
    .va_rob        (va_rob),
    .va_op         (va_op),
    .tag_hit       (tag_hit),
    .tag_way       (tag_way),
    .stall         (stall),
    .divert        (divert),
    .hold_va       (hold_va),
    .lane_alloc    (lane_alloc),
    .lane_on_track (lane_on_track),
    .bank_alloc    (bank_alloc),
    .buffer_take   (buffer_take),
    .fill_valid    (fill_valid),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .al_valid      (al_valid),
    .al_late       (al_late),
    .al_line       (al_line),
    .al_payload0   (al_payload0),
    .al_payload1   (al_payload1),
    .al_tag_valid  (al_tag_valid),
    .al_tag_hit    (al_tag_hit),
    .al_tag_way    (al_tag_way),
    .tw_valid      (tw_valid),
    .tw_hit        (tw_hit),
    .tw_way0       (tw_way0),
    .tw_way1       (tw_way1),
    .pk_free       (pk_free)
  );

  lsu_slot_control u_slot_control (
    .clk           (clk),
    .rst           (core_rst),
    .late_limit    (late_limit),
    .lane_alloc    (lane_alloc),
    .lane_on_track (lane_on_track),
    .bank_alloc    (bank_alloc),
    .buffer_take   (buffer_take),
    .divert        (divert),
    .hold_ready    (hold_ready),
    .hold_va       (hold_va),
    .hold_va_next  (hold_va_next),
    .accept        (accept),
    .accept_dst    (is_dst),
    .accepted      (accepted),
    .result_valid  (result_valid),
    .result_replay (result_replay),
    .wk_cancel     (wk_cancel),
    .wk_cancel_dst (wk_cancel_dst),
    .pk_late       (pk_late),
    .pk_pair       (pk_pair),
    .gr_valid      (gr_valid),
    .gr_lane0      (gr_lane0),
    .gr_lane1      (gr_lane1)
  );

  // ==========================================================================
  // Return crossbar
  // ==========================================================================

  lsu_return u_return (
    .clk           (clk),
    .rst           (core_rst),
    .rt_valid      (rt_valid),
    .rt_lane       (rt_lane),
    .rt_dst        (rt_dst),
    .rt_rob        (rt_rob),
    .rt_replay     (rt_replay),
    .rd_data       (rd_data),
    .rd_status     (rd_status),
    .result_valid  (result_valid),
    .result_replay (result_replay),
    .wk_valid      (wk_valid),
    .wk_dst        (wk_dst),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_dst        (wb_dst),
    .wb_rob        (wb_rob),
    .wb_status     (wb_status)
  );

  assign wb0_valid      = wb_valid[0];
  assign wb0_data       = wb_data[0];
  assign wb0_dst        = wb_dst[0];
  assign wb0_rob        = wb_rob[0];
  assign wb0_status     = wb_status[0];
  assign wb1_valid      = wb_valid[1];
  assign wb1_data       = wb_data[1];
  assign wb1_dst        = wb_dst[1];
  assign wb1_rob        = wb_rob[1];
  assign wb1_status     = wb_status[1];
  assign wb2_valid      = wb_valid[2];
  assign wb2_data       = wb_data[2];
  assign wb2_dst        = wb_dst[2];
  assign wb2_rob        = wb_rob[2];
  assign wb2_status     = wb_status[2];
  assign wk0_valid      = wk_valid[0];
  assign wk0_dst        = wk_dst[0];
  assign wk0_cancel     = wk_cancel[0];
  assign wk0_cancel_dst = wk_cancel_dst[0];
  assign wk1_valid      = wk_valid[1];
  assign wk1_dst        = wk_dst[1];
  assign wk1_cancel     = wk_cancel[1];
  assign wk1_cancel_dst = wk_cancel_dst[1];
  assign wk2_valid      = wk_valid[2];
  assign wk2_dst        = wk_dst[2];
  assign wk2_cancel     = wk_cancel[2];
  assign wk2_cancel_dst = wk_cancel_dst[2];

  // ==========================================================================
  // Fill and store stations
  // ==========================================================================

  lsu_write_station u_write_station (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .fl_valid     (fl_valid),
    .fl_ready     (fl_ready),
    .fl_set       (fl_set),
    .fl_way       (fl_way),
    .fl_data      (fl_data),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_bank      (st_bank),
    .st_set       (st_set),
    .st_way       (st_way),
    .st_mask      (st_mask),
    .st_data      (st_data),
    .fill_valid   (fill_valid),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .fill_data    (fill_data),
    .store_valid  (store_valid),
    .store_set    (store_set),
    .store_way    (store_way),
    .store_mask   (store_mask),
    .store_data   (store_data),
    .fill_event   (fill_event),
    .store_event  (store_event)
  );

  // ==========================================================================
  // AHB slave and registers
  // ==========================================================================

  lsu_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .rst               (!fabric_rst_n_sync),
    .run               (fabric_run),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_rdata         (ahb_rdata),
    .ahb_resp          (ahb_resp),
    .request           (request),
    .held_addr         (held_addr),
    .held_write        (held_write),
    .held_wdata        (held_wdata),
    .acknowledge       (acknowledge),
    .core_pending      (core_pending),
    .core_rdata        (core_rdata)
  );

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      event_result[n] = wb_valid[n] & (wb_status[n] != STATUS_REPLAY);
      event_replay[n] = wb_valid[n] & (wb_status[n] == STATUS_REPLAY);
      event_stall[n]  = core_run & !is_ready[n];
    end
  end

  lsu_regs u_regs (
    .clk                 (clk),
    .rst                 (core_rst),
    .request             (request),
    .fabric_up           (fabric_up),
    .held_addr           (held_addr),
    .held_write          (held_write),
    .held_wdata          (held_wdata),
    .acknowledge         (acknowledge),
    .pending             (core_pending),
    .rdata               (core_rdata),
    .late_limit          (late_limit),
    .inject_enable       (inject_enable),
    .inject_bank         (inject_bank),
    .inject_bit0         (inject_bit0),
    .inject_bit1         (inject_bit1),
    .inject_double       (inject_double),
    .event_load          (accepted),
    .event_result        (event_result),
    .event_replay        (event_replay),
    .event_cancel        (wk_cancel),
    .event_stall         (event_stall),
    .event_merged        (ev_merged),
    .event_corrected     (ev_corrected),
    .event_uncorrectable (ev_uncorrectable),
    .event_fill          (fill_event),
    .event_store         (store_event),
    .el_valid            (el_valid),
    .el_set              (el_set),
    .el_way              (el_way),
    .el_syndrome         (el_syndrome),
    .el_uncorrectable    (el_uncorrectable),
    .el_store            (el_store)
  );

  // Error injection only in the selected bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cf_inject_en[b] = inject_enable & (inject_bank == 3'(b));
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  lsu_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .al_valid         (al_valid[0]),
    .al_late          (al_late[0]),
    .al_line          (al_line[0]),
    .al_payload0      (al_payload0[0]),
    .al_payload1      (al_payload1[0]),
    .al_tag_valid     (al_tag_valid[0]),
    .al_tag_hit       (al_tag_hit[0]),
    .al_tag_way       (al_tag_way[0]),
    .tw_valid         (tw_valid[0]),
    .tw_hit           (tw_hit[0]),
    .tw_way0          (tw_way0[0]),
    .tw_way1          (tw_way1[0]),
    .gr_valid         (gr_valid[0]),
    .gr_lane0         (gr_lane0[0]),
    .gr_lane1         (gr_lane1[0]),
    .pk_free          (pk_free[0]),
    .pk_late          (pk_late[0]),
    .pk_pair          (pk_pair[0]),
    .rt_valid         (rt_valid[0]),
    .rt_lane0         (rt_lane[0][0]),
    .rt_lane1         (rt_lane[0][1]),
    .rt_dst0          (rt_dst[0][0]),
    .rt_dst1          (rt_dst[0][1]),
    .rt_rob0          (rt_rob[0][0]),
    .rt_rob1          (rt_rob[0][1]),
    .rt_replay        (rt_replay[0]),
    .rd_data0         (rd_data[0][0]),
    .rd_data1         (rd_data[0][1]),
    .rd_status0       (rd_status[0][0]),
    .rd_status1       (rd_status[0][1]),
    .fl_valid         (fill_valid),
    .fl_set           (fill_set),
    .fl_way           (fill_way),
    .fl_data          (fill_data[0]),
    .st_valid         (store_valid[0]),
    .st_set           (store_set),
    .st_way           (store_way),
    .st_mask          (store_mask),
    .st_data          (store_data),
    .cf_inject_en     (cf_inject_en[0]),
    .cf_inject_bit0   (inject_bit0),
    .cf_inject_bit1   (inject_bit1),
    .cf_inject_double (inject_double),
    .ev_merged        (ev_merged[0]),
    .ev_corrected     (ev_corrected[0]),
    .ev_uncorrectable (ev_uncorrectable[0]),
    .el_valid         (el_valid[0]),
    .el_set           (el_set[0]),
    .el_way           (el_way[0]),
    .el_syndrome      (el_syndrome[0]),
    .el_uncorrectable (el_uncorrectable[0]),
    .el_store         (el_store[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (bank_scan_out[0])
  );

  lsu_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .al_valid         (al_valid[1]),
    .al_late          (al_late[1]),
    .al_line          (al_line[1]),
    .al_payload0      (al_payload0[1]),
    .al_payload1      (al_payload1[1]),
    .al_tag_valid     (al_tag_valid[1]),
    .al_tag_hit       (al_tag_hit[1]),
    .al_tag_way       (al_tag_way[1]),
    .tw_valid         (tw_valid[1]),
    .tw_hit           (tw_hit[1]),
    .tw_way0          (tw_way0[1]),
    .tw_way1          (tw_way1[1]),
    .gr_valid         (gr_valid[1]),
    .gr_lane0         (gr_lane0[1]),
    .gr_lane1         (gr_lane1[1]),
    .pk_free          (pk_free[1]),
    .pk_late          (pk_late[1]),
    .pk_pair          (pk_pair[1]),
    .rt_valid         (rt_valid[1]),
    .rt_lane0         (rt_lane[1][0]),
    .rt_lane1         (rt_lane[1][1]),
    .rt_dst0          (rt_dst[1][0]),
    .rt_dst1          (rt_dst[1][1]),
    .rt_rob0          (rt_rob[1][0]),
    .rt_rob1          (rt_rob[1][1]),
    .rt_replay        (rt_replay[1]),
    .rd_data0         (rd_data[1][0]),
    .rd_data1         (rd_data[1][1]),
    .rd_status0       (rd_status[1][0]),
    .rd_status1       (rd_status[1][1]),
    .fl_valid         (fill_valid),
    .fl_set           (fill_set),
    .fl_way           (fill_way),
    .fl_data          (fill_data[1]),
    .st_valid         (store_valid[1]),
    .st_set           (store_set),
    .st_way           (store_way),
    .st_mask          (store_mask),
    .st_data          (store_data),
    .cf_inject_en     (cf_inject_en[1]),
    .cf_inject_bit0   (inject_bit0),
    .cf_inject_bit1   (inject_bit1),
    .cf_inject_double (inject_double),
    .ev_merged        (ev_merged[1]),
    .ev_corrected     (ev_corrected[1]),
    .ev_uncorrectable (ev_uncorrectable[1]),
    .el_valid         (el_valid[1]),
    .el_set           (el_set[1]),
    .el_way           (el_way[1]),
    .el_syndrome      (el_syndrome[1]),
    .el_uncorrectable (el_uncorrectable[1]),
    .el_store         (el_store[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (bank_scan_out[1])
  );

  lsu_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .al_valid         (al_valid[2]),
    .al_late          (al_late[2]),
    .al_line          (al_line[2]),
    .al_payload0      (al_payload0[2]),
    .al_payload1      (al_payload1[2]),
    .al_tag_valid     (al_tag_valid[2]),
    .al_tag_hit       (al_tag_hit[2]),
    .al_tag_way       (al_tag_way[2]),
    .tw_valid         (tw_valid[2]),
    .tw_hit           (tw_hit[2]),
    .tw_way0          (tw_way0[2]),
    .tw_way1          (tw_way1[2]),
    .gr_valid         (gr_valid[2]),
    .gr_lane0         (gr_lane0[2]),
    .gr_lane1         (gr_lane1[2]),
    .pk_free          (pk_free[2]),
    .pk_late          (pk_late[2]),
    .pk_pair          (pk_pair[2]),
    .rt_valid         (rt_valid[2]),
    .rt_lane0         (rt_lane[2][0]),
    .rt_lane1         (rt_lane[2][1]),
    .rt_dst0          (rt_dst[2][0]),
    .rt_dst1          (rt_dst[2][1]),
    .rt_rob0          (rt_rob[2][0]),
    .rt_rob1          (rt_rob[2][1]),
    .rt_replay        (rt_replay[2]),
    .rd_data0         (rd_data[2][0]),
    .rd_data1         (rd_data[2][1]),
    .rd_status0       (rd_status[2][0]),
    .rd_status1       (rd_status[2][1]),
    .fl_valid         (fill_valid),
    .fl_set           (fill_set),
    .fl_way           (fill_way),
    .fl_data          (fill_data[2]),
    .st_valid         (store_valid[2]),
    .st_set           (store_set),
    .st_way           (store_way),
    .st_mask          (store_mask),
    .st_data          (store_data),
    .cf_inject_en     (cf_inject_en[2]),
    .cf_inject_bit0   (inject_bit0),
    .cf_inject_bit1   (inject_bit1),
    .cf_inject_double (inject_double),
    .ev_merged        (ev_merged[2]),
    .ev_corrected     (ev_corrected[2]),
    .ev_uncorrectable (ev_uncorrectable[2]),
    .el_valid         (el_valid[2]),
    .el_set           (el_set[2]),
    .el_way           (el_way[2]),
    .el_syndrome      (el_syndrome[2]),
    .el_uncorrectable (el_uncorrectable[2]),
    .el_store         (el_store[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (bank_scan_out[2])
  );

  lsu_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .al_valid         (al_valid[3]),
    .al_late          (al_late[3]),
    .al_line          (al_line[3]),
    .al_payload0      (al_payload0[3]),
    .al_payload1      (al_payload1[3]),
    .al_tag_valid     (al_tag_valid[3]),
    .al_tag_hit       (al_tag_hit[3]),
    .al_tag_way       (al_tag_way[3]),
    .tw_valid         (tw_valid[3]),
    .tw_hit           (tw_hit[3]),
    .tw_way0          (tw_way0[3]),
    .tw_way1          (tw_way1[3]),
    .gr_valid         (gr_valid[3]),
    .gr_lane0         (gr_lane0[3]),
    .gr_lane1         (gr_lane1[3]),
    .pk_free          (pk_free[3]),
    .pk_late          (pk_late[3]),
    .pk_pair          (pk_pair[3]),
    .rt_valid         (rt_valid[3]),
    .rt_lane0         (rt_lane[3][0]),
    .rt_lane1         (rt_lane[3][1]),
    .rt_dst0          (rt_dst[3][0]),
    .rt_dst1          (rt_dst[3][1]),
    .rt_rob0          (rt_rob[3][0]),
    .rt_rob1          (rt_rob[3][1]),
    .rt_replay        (rt_replay[3]),
    .rd_data0         (rd_data[3][0]),
    .rd_data1         (rd_data[3][1]),
    .rd_status0       (rd_status[3][0]),
    .rd_status1       (rd_status[3][1]),
    .fl_valid         (fill_valid),
    .fl_set           (fill_set),
    .fl_way           (fill_way),
    .fl_data          (fill_data[3]),
    .st_valid         (store_valid[3]),
    .st_set           (store_set),
    .st_way           (store_way),
    .st_mask          (store_mask),
    .st_data          (store_data),
    .cf_inject_en     (cf_inject_en[3]),
    .cf_inject_bit0   (inject_bit0),
    .cf_inject_bit1   (inject_bit1),
    .cf_inject_double (inject_double),
    .ev_merged        (ev_merged[3]),
    .ev_corrected     (ev_corrected[3]),
    .ev_uncorrectable (ev_uncorrectable[3]),
    .el_valid         (el_valid[3]),
    .el_set           (el_set[3]),
    .el_way           (el_way[3]),
    .el_syndrome      (el_syndrome[3]),
    .el_uncorrectable (el_uncorrectable[3]),
    .el_store         (el_store[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (bank_scan_out[3])
  );

  lsu_bank u_bank4 (
    .clk              (clk),
    .rst_n            (bank_rst_n[4]),
    .al_valid         (al_valid[4]),
    .al_late          (al_late[4]),
    .al_line          (al_line[4]),
    .al_payload0      (al_payload0[4]),
    .al_payload1      (al_payload1[4]),
    .al_tag_valid     (al_tag_valid[4]),
    .al_tag_hit       (al_tag_hit[4]),
    .al_tag_way       (al_tag_way[4]),
    .tw_valid         (tw_valid[4]),
    .tw_hit           (tw_hit[4]),
    .tw_way0          (tw_way0[4]),
    .tw_way1          (tw_way1[4]),
    .gr_valid         (gr_valid[4]),
    .gr_lane0         (gr_lane0[4]),
    .gr_lane1         (gr_lane1[4]),
    .pk_free          (pk_free[4]),
    .pk_late          (pk_late[4]),
    .pk_pair          (pk_pair[4]),
    .rt_valid         (rt_valid[4]),
    .rt_lane0         (rt_lane[4][0]),
    .rt_lane1         (rt_lane[4][1]),
    .rt_dst0          (rt_dst[4][0]),
    .rt_dst1          (rt_dst[4][1]),
    .rt_rob0          (rt_rob[4][0]),
    .rt_rob1          (rt_rob[4][1]),
    .rt_replay        (rt_replay[4]),
    .rd_data0         (rd_data[4][0]),
    .rd_data1         (rd_data[4][1]),
    .rd_status0       (rd_status[4][0]),
    .rd_status1       (rd_status[4][1]),
    .fl_valid         (fill_valid),
    .fl_set           (fill_set),
    .fl_way           (fill_way),
    .fl_data          (fill_data[4]),
    .st_valid         (store_valid[4]),
    .st_set           (store_set),
    .st_way           (store_way),
    .st_mask          (store_mask),
    .st_data          (store_data),
    .cf_inject_en     (cf_inject_en[4]),
    .cf_inject_bit0   (inject_bit0),
    .cf_inject_bit1   (inject_bit1),
    .cf_inject_double (inject_double),
    .ev_merged        (ev_merged[4]),
    .ev_corrected     (ev_corrected[4]),
    .ev_uncorrectable (ev_uncorrectable[4]),
    .el_valid         (el_valid[4]),
    .el_set           (el_set[4]),
    .el_way           (el_way[4]),
    .el_syndrome      (el_syndrome[4]),
    .el_uncorrectable (el_uncorrectable[4]),
    .el_store         (el_store[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (bank_scan_out[4])
  );

  lsu_bank u_bank5 (
    .clk              (clk),
    .rst_n            (bank_rst_n[5]),
    .al_valid         (al_valid[5]),
    .al_late          (al_late[5]),
    .al_line          (al_line[5]),
    .al_payload0      (al_payload0[5]),
    .al_payload1      (al_payload1[5]),
    .al_tag_valid     (al_tag_valid[5]),
    .al_tag_hit       (al_tag_hit[5]),
    .al_tag_way       (al_tag_way[5]),
    .tw_valid         (tw_valid[5]),
    .tw_hit           (tw_hit[5]),
    .tw_way0          (tw_way0[5]),
    .tw_way1          (tw_way1[5]),
    .gr_valid         (gr_valid[5]),
    .gr_lane0         (gr_lane0[5]),
    .gr_lane1         (gr_lane1[5]),
    .pk_free          (pk_free[5]),
    .pk_late          (pk_late[5]),
    .pk_pair          (pk_pair[5]),
    .rt_valid         (rt_valid[5]),
    .rt_lane0         (rt_lane[5][0]),
    .rt_lane1         (rt_lane[5][1]),
    .rt_dst0          (rt_dst[5][0]),
    .rt_dst1          (rt_dst[5][1]),
    .rt_rob0          (rt_rob[5][0]),
    .rt_rob1          (rt_rob[5][1]),
    .rt_replay        (rt_replay[5]),
    .rd_data0         (rd_data[5][0]),
    .rd_data1         (rd_data[5][1]),
    .rd_status0       (rd_status[5][0]),
    .rd_status1       (rd_status[5][1]),
    .fl_valid         (fill_valid),
    .fl_set           (fill_set),
    .fl_way           (fill_way),
    .fl_data          (fill_data[5]),
    .st_valid         (store_valid[5]),
    .st_set           (store_set),
    .st_way           (store_way),
    .st_mask          (store_mask),
    .st_data          (store_data),
    .cf_inject_en     (cf_inject_en[5]),
    .cf_inject_bit0   (inject_bit0),
    .cf_inject_bit1   (inject_bit1),
    .cf_inject_double (inject_double),
    .ev_merged        (ev_merged[5]),
    .ev_corrected     (ev_corrected[5]),
    .ev_uncorrectable (ev_uncorrectable[5]),
    .el_valid         (el_valid[5]),
    .el_set           (el_set[5]),
    .el_way           (el_way[5]),
    .el_syndrome      (el_syndrome[5]),
    .el_uncorrectable (el_uncorrectable[5]),
    .el_store         (el_store[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (bank_scan_out[5])
  );

  lsu_bank u_bank6 (
    .clk              (clk),
    .rst_n            (bank_rst_n[6]),
    .al_valid         (al_valid[6]),
    .al_late          (al_late[6]),
    .al_line          (al_line[6]),
    .al_payload0      (al_payload0[6]),
    .al_payload1      (al_payload1[6]),
    .al_tag_valid     (al_tag_valid[6]),
    .al_tag_hit       (al_tag_hit[6]),
    .al_tag_way       (al_tag_way[6]),
    .tw_valid         (tw_valid[6]),
    .tw_hit           (tw_hit[6]),
    .tw_way0          (tw_way0[6]),
    .tw_way1          (tw_way1[6]),
    .gr_valid         (gr_valid[6]),
    .gr_lane0         (gr_lane0[6]),
    .gr_lane1         (gr_lane1[6]),
    .pk_free          (pk_free[6]),
    .pk_late          (pk_late[6]),
    .pk_pair          (pk_pair[6]),
    .rt_valid         (rt_valid[6]),
    .rt_lane0         (rt_lane[6][0]),
    .rt_lane1         (rt_lane[6][1]),
    .rt_dst0          (rt_dst[6][0]),
    .rt_dst1          (rt_dst[6][1]),
    .rt_rob0          (rt_rob[6][0]),
    .rt_rob1          (rt_rob[6][1]),
    .rt_replay        (rt_replay[6]),
    .rd_data0         (rd_data[6][0]),
    .rd_data1         (rd_data[6][1]),
    .rd_status0       (rd_status[6][0]),
    .rd_status1       (rd_status[6][1]),
    .fl_valid         (fill_valid),
    .fl_set           (fill_set),
    .fl_way           (fill_way),
    .fl_data          (fill_data[6]),
    .st_valid         (store_valid[6]),
    .st_set           (store_set),
    .st_way           (store_way),
    .st_mask          (store_mask),
    .st_data          (store_data),
    .cf_inject_en     (cf_inject_en[6]),
    .cf_inject_bit0   (inject_bit0),
    .cf_inject_bit1   (inject_bit1),
    .cf_inject_double (inject_double),
    .ev_merged        (ev_merged[6]),
    .ev_corrected     (ev_corrected[6]),
    .ev_uncorrectable (ev_uncorrectable[6]),
    .el_valid         (el_valid[6]),
    .el_set           (el_set[6]),
    .el_way           (el_way[6]),
    .el_syndrome      (el_syndrome[6]),
    .el_uncorrectable (el_uncorrectable[6]),
    .el_store         (el_store[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (bank_scan_out[6])
  );

  lsu_bank u_bank7 (
    .clk              (clk),
    .rst_n            (bank_rst_n[7]),
    .al_valid         (al_valid[7]),
    .al_late          (al_late[7]),
    .al_line          (al_line[7]),
    .al_payload0      (al_payload0[7]),
    .al_payload1      (al_payload1[7]),
    .al_tag_valid     (al_tag_valid[7]),
    .al_tag_hit       (al_tag_hit[7]),
    .al_tag_way       (al_tag_way[7]),
    .tw_valid         (tw_valid[7]),
    .tw_hit           (tw_hit[7]),
    .tw_way0          (tw_way0[7]),
    .tw_way1          (tw_way1[7]),
    .gr_valid         (gr_valid[7]),
    .gr_lane0         (gr_lane0[7]),
    .gr_lane1         (gr_lane1[7]),
    .pk_free          (pk_free[7]),
    .pk_late          (pk_late[7]),
    .pk_pair          (pk_pair[7]),
    .rt_valid         (rt_valid[7]),
    .rt_lane0         (rt_lane[7][0]),
    .rt_lane1         (rt_lane[7][1]),
    .rt_dst0          (rt_dst[7][0]),
    .rt_dst1          (rt_dst[7][1]),
    .rt_rob0          (rt_rob[7][0]),
    .rt_rob1          (rt_rob[7][1]),
    .rt_replay        (rt_replay[7]),
    .rd_data0         (rd_data[7][0]),
    .rd_data1         (rd_data[7][1]),
    .rd_status0       (rd_status[7][0]),
    .rd_status1       (rd_status[7][1]),
    .fl_valid         (fill_valid),
    .fl_set           (fill_set),
    .fl_way           (fill_way),
    .fl_data          (fill_data[7]),
    .st_valid         (store_valid[7]),
    .st_set           (store_set),
    .st_way           (store_way),
    .st_mask          (store_mask),
    .st_data          (store_data),
    .cf_inject_en     (cf_inject_en[7]),
    .cf_inject_bit0   (inject_bit0),
    .cf_inject_bit1   (inject_bit1),
    .cf_inject_double (inject_double),
    .ev_merged        (ev_merged[7]),
    .ev_corrected     (ev_corrected[7]),
    .ev_uncorrectable (ev_uncorrectable[7]),
    .el_valid         (el_valid[7]),
    .el_set           (el_set[7]),
    .el_way           (el_way[7]),
    .el_syndrome      (el_syndrome[7]),
    .el_uncorrectable (el_uncorrectable[7]),
    .el_store         (el_store[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (bank_scan_out[7])
  );

  // The flow stitches the chains after synthesis
  assign scan_out = '0;

endmodule
