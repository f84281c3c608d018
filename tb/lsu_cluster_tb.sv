// ============================================================================
// lsu_cluster_tb.sv: self-checking top-level testbench of lsu_cluster
// ============================================================================

`timescale 1ns / 1ps

module lsu_cluster_tb;

  // ==========================================================================
  // Sizes, opcodes and fields
  // ==========================================================================

  localparam int MAX_LOADS    = 16384;
  localparam int MAX_FILLS    = 4096;
  localparam int MAX_COMMANDS = 65536;
  localparam int MAX_EXPECT   = 65536;
  localparam int MAX_WRITES   = 16384;
  localparam int LANE_DEPTH   = 4096;
  localparam int WRITE_DEPTH  = 8192;
  localparam int MAX_CYCLES   = 300000;
  localparam int MAX_REPORTS  = 100;

  // A fill written within this many cycles after a load's tag response may
  // replay the load whatever its way, since the way may not yet be in its
  // entry.
  localparam int WAY_UNKNOWN_CYCLES = 2;

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_WAIT         = 8'h01;
  localparam logic [7:0] OP_LOAD         = 8'h02;
  localparam logic [7:0] OP_FILL         = 8'h03;
  localparam logic [7:0] OP_STORE        = 8'h04;
  localparam logic [7:0] OP_AHB          = 8'h05;
  localparam logic [7:0] OP_AHB_SYNC     = 8'h06;
  localparam logic [7:0] OP_DRAIN        = 8'h07;
  localparam logic [7:0] OP_RESET_CORE   = 8'h08;
  localparam logic [7:0] OP_RESET_FABRIC = 8'h09;
  localparam logic [7:0] OP_MARK         = 8'h0A;
  localparam logic [7:0] OP_WINDOW       = 8'h0B;
  localparam logic [7:0] OP_SNAP         = 8'h0C;
  localparam logic [7:0] OP_SETTLE       = 8'h0D;
  localparam logic [7:0] OP_LIMIT        = 8'h0E;

  localparam int FLAG_ONTIME   = 0;
  localparam int FLAG_DEADLINE = 1;
  localparam int FLAG_SLOT     = 2;
  localparam int FLAG_REPORT   = 3;
  localparam int FLAG_ORDER    = 4;

  localparam int STATUS_REPLAY = 1;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_QUEUED   = 1;
  localparam int STATE_ACCEPTED = 2;
  localparam int STATE_RETURNED = 3;
  localparam int STATE_DROPPED  = 4;

  localparam int BLOCK_NONE   = 0;
  localparam int BLOCK_DRAIN  = 1;
  localparam int BLOCK_SETTLE = 2;
  localparam int BLOCK_SYNC   = 3;

  localparam int CHECK_COUNTER = 3;

  // Counters in register order
  localparam int COUNT_LOADS     = 0;
  localparam int COUNT_RESULTS   = 1;
  localparam int COUNT_REPLAYS   = 2;
  localparam int COUNT_CANCELS   = 3;
  localparam int COUNT_MERGED    = 4;
  localparam int COUNT_CORRECTED = 5;
  localparam int COUNT_UNCORRECT = 6;
  localparam int COUNT_STALLS    = 7;
  localparam int COUNT_FILLS     = 8;
  localparam int COUNT_STORES    = 9;
  localparam int COUNT_STORE_SINGLE = 10;
  localparam int TALLIES         = 11;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   period_ns;
  string test_name;
  logic  clk;
  logic  hclk;
  logic  rst_n;
  logic  clock_started;

  initial begin
    clk           = 1'b0;
    hclk          = 1'b0;
    clock_started = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clock_started = 1'b1;
    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #0.37;
        forever #1.25 hclk = !hclk;
      end
    join_none
  end

  logic core_request;
  logic core_done;
  int   core_cycles;
  int   core_offset_ps;
  // Set by a core reset command that keeps offering transfers on every port
  // while rst_n is low, up to the cycle that ends at edge E (interface
  // specification, core reset): the master does not see rst_n before the
  // ports drop ready. Cleared in the first cycle after the reset.
  logic core_through;
  logic ahb_core_toggle;
  logic ahb_core_done;
  int   ahb_core_cycles;

  initial begin
    int cycles;
    rst_n          = 1'b0;
    core_request   = 1'b0;
    core_done      = 1'b0;
    core_cycles    = 0;
    core_offset_ps = 370;
    core_through   = 1'b0;
    ahb_core_done  = 1'b0;
    wait (clock_started);
    repeat (16) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    forever begin
      wait (core_request != core_done || ahb_core_toggle != ahb_core_done);
      if (core_request != core_done)
        cycles = core_cycles;
      else
        cycles = ahb_core_cycles;
      @(posedge clk);
      #(real'(core_offset_ps) / 1000.0);
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #(real'(core_offset_ps) / 1000.0);
      rst_n = 1'b1;
      if (core_request != core_done)
        core_done = core_request;
      else
        ahb_core_done = ahb_core_toggle;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         hresetn;
  logic [2:0]   is_valid;
  logic [2:0]   is_ready;
  logic [63:0]  is_base [3];
  logic [11:0]  is_imm [3];
  logic [7:0]   is_dst [3];
  logic [8:0]   is_rob [3];
  logic [2:0]   is_op [3];

  logic [2:0]   wb_valid;
  logic [63:0]  wb_data [3];
  logic [7:0]   wb_dst [3];
  logic [8:0]   wb_rob [3];
  logic [1:0]   wb_status [3];
  logic [2:0]   wk_valid;
  logic [7:0]   wk_dst [3];
  logic [2:0]   wk_cancel;
  logic [7:0]   wk_cancel_dst [3];

  logic [2:0]   tg_valid;
  logic [143:0] tg_va;
  logic [2:0]   tg_hit;
  logic [2:0]   tg_miss;
  logic [8:0]   tg_way;

  logic         fl_valid;
  logic         fl_ready;
  logic [6:0]   fl_set;
  logic [2:0]   fl_way;
  logic [511:0] fl_data;
  logic         st_valid;
  logic         st_ready;
  logic [2:0]   st_bank;
  logic [6:0]   st_set;
  logic [2:0]   st_way;
  logic [7:0]   st_mask;
  logic [63:0]  st_data;

  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;

  logic [32:0]  scan_out;

  lsu_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .scan_in        (33'd0),
    .scan_out       (scan_out),
    .is0_valid      (is_valid[0]),
    .is0_ready      (is_ready[0]),
    .is0_base       (is_base[0]),
    .is0_imm        (is_imm[0]),
    .is0_dst        (is_dst[0]),
    .is0_rob        (is_rob[0]),
    .is0_op         (is_op[0]),
    .is1_valid      (is_valid[1]),
    .is1_ready      (is_ready[1]),
    .is1_base       (is_base[1]),
    .is1_imm        (is_imm[1]),
    .is1_dst        (is_dst[1]),
    .is1_rob        (is_rob[1]),
    .is1_op         (is_op[1]),
    .is2_valid      (is_valid[2]),
    .is2_ready      (is_ready[2]),
    .is2_base       (is_base[2]),
    .is2_imm        (is_imm[2]),
    .is2_dst        (is_dst[2]),
    .is2_rob        (is_rob[2]),
    .is2_op         (is_op[2]),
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
    .tg0_va         (tg_va[47:0]),
    .tg0_hit        (tg_hit[0]),
    .tg0_miss       (tg_miss[0]),
    .tg0_way        (tg_way[2:0]),
    .tg1_valid      (tg_valid[1]),
    .tg1_va         (tg_va[95:48]),
    .tg1_hit        (tg_hit[1]),
    .tg1_miss       (tg_miss[1]),
    .tg1_way        (tg_way[5:3]),
    .tg2_valid      (tg_valid[2]),
    .tg2_va         (tg_va[143:96]),
    .tg2_hit        (tg_hit[2]),
    .tg2_miss       (tg_miss[2]),
    .tg2_way        (tg_way[8:6]),
    .fl_valid       (fl_valid),
    .fl_ready       (fl_ready),
    .fl_set         (fl_set),
    .fl_way         (fl_way),
    .fl_data        (fl_data),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_bank        (st_bank),
    .st_set         (st_set),
    .st_way         (st_way),
    .st_mask        (st_mask),
    .st_data        (st_data),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp)
  );

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  logic        tag_update;
  logic [6:0]  tag_update_set;
  logic [2:0]  tag_update_way;
  logic [41:0] tag_update_line;

  lsu_tb_tags tags (
    .clk           (clk),
    .request_valid (tg_valid),
    .request_va    (tg_va),
    .update_valid  (tag_update),
    .update_set    (tag_update_set),
    .update_way    (tag_update_way),
    .update_line   (tag_update_line),
    .hit           (tg_hit),
    .miss          (tg_miss),
    .way           (tg_way)
  );

  logic         ahb_push;
  logic [255:0] ahb_push_word;
  logic [31:0]  ahb_push_low;
  logic [31:0]  ahb_push_high;
  logic         ahb_busy;
  int           ahb_failures;
  int           ahb_first_accesses;

  lsu_tb_ahb fabric (
    .hclk              (hclk),
    .clk               (clk),
    .rst_n             (rst_n),
    .push              (ahb_push),
    .push_word         (ahb_push_word),
    .push_low          (ahb_push_low),
    .push_high         (ahb_push_high),
    .busy              (ahb_busy),
    .failures          (ahb_failures),
    .first_accesses    (ahb_first_accesses),
    .core_reset_toggle (ahb_core_toggle),
    .core_reset_cycles (ahb_core_cycles),
    .hresetn           (hresetn),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_rdata         (ahb_rdata),
    .ahb_resp          (ahb_resp)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [255:0] command_memory [MAX_COMMANDS];
  logic [127:0] expect_memory  [MAX_EXPECT];
  logic [511:0] fill_memory    [MAX_FILLS];

  // ==========================================================================
  // Load table
  // ==========================================================================

  int          load_lane        [MAX_LOADS];
  logic [47:0] load_va          [MAX_LOADS];
  logic [63:0] load_base        [MAX_LOADS];
  logic [11:0] load_imm         [MAX_LOADS];
  logic [2:0]  load_op          [MAX_LOADS];
  logic [7:0]  load_dst         [MAX_LOADS];
  logic [8:0]  load_rob         [MAX_LOADS];
  logic [7:0]  load_flags       [MAX_LOADS];
  int          load_deadline    [MAX_LOADS];
  int          load_state       [MAX_LOADS];
  int          load_accept      [MAX_LOADS];
  int          load_first_look  [MAX_LOADS];
  int          load_last_look   [MAX_LOADS];
  logic        load_hit         [MAX_LOADS];
  int          load_way         [MAX_LOADS];
  int          load_response    [MAX_LOADS];
  int          load_result      [MAX_LOADS];
  int          load_result_lane [MAX_LOADS];
  int          load_status      [MAX_LOADS];
  logic        load_cancelled   [MAX_LOADS];
  int          expect_first     [MAX_LOADS];
  int          expect_count     [MAX_LOADS];

  int          rob_owner [512];
  int          in_flight;

  // Loads that must return in program order, as the late entries of one
  // bank allocated in that order
  int          order_load    [MAX_LOADS];
  int          order_count;
  int          order_done;

  // Lane queues: loads waiting to be offered, and accepted loads in order
  int          lane_queue    [3][LANE_DEPTH];
  int          lane_head     [3];
  int          lane_tail     [3];
  int          lane_accepted [3][LANE_DEPTH];
  int          accepted_tail [3];
  int          lookup_next   [3];
  int          lookup_load   [3];
  int          lookup_now    [3];
  int          lookup_before [3];
  int          last_move     [3];

  // Throttle cycles seen at the ports, and whether CTRL.LATE_LIMIT is 0
  int          throttle_cycle [3];
  logic        throttle_off;
  int          throttle_off_from;
  logic        ctrl_written;
  logic [4:0]  ctrl_value;

  // Per-lane history rings, indexed by cycle modulo 16
  int          accept_ring_load   [3][16];
  int          accept_ring_cycle  [3][16];
  logic        cancel_ring_valid  [3][16];
  logic [7:0]  cancel_ring_dst    [3][16];
  int          cancel_ring_cycle  [3][16];
  logic        wake_ring_valid    [3][16];
  logic [7:0]  wake_ring_dst      [3][16];
  int          wake_ring_cycle    [3][16];
  logic        wake_ring_matched  [3][16];

  // ==========================================================================
  // Write tracking
  // ==========================================================================

  int          write_queue [WRITE_DEPTH];
  logic        write_taken [WRITE_DEPTH];
  int          write_head;
  int          write_tail;
  int          offered_fill;
  int          offered_store;

  int          fill_set    [MAX_FILLS];
  int          fill_way    [MAX_FILLS];
  int          fill_cycle  [MAX_FILLS];
  int          fills_seen;

  logic        log_store   [MAX_WRITES];
  logic        log_partial [MAX_WRITES];
  int          log_read    [MAX_WRITES];
  int          log_bank    [MAX_WRITES];
  int          log_set     [MAX_WRITES];
  int          log_way     [MAX_WRITES];
  int          log_accept  [MAX_WRITES];
  int          log_write   [MAX_WRITES];
  int          writes_seen;
  int          writes_done;

  int          versions [8192];
  int          store_write;
  int          store_accept;
  int          store_set;
  int          store_way;

  // ==========================================================================
  // Tallies, figures and control
  // ==========================================================================

  int          tally [TALLIES];
  int          tally_base [TALLIES];

  int          latency_max;
  int          lead_min;
  int          lead_max;
  int          window_start;
  int          window_length;
  int          window_count;
  real         window_start_ns;
  real         window_end_ns;

  int          cover_merged;
  int          cover_replay_miss;
  int          cover_replay_fill;
  int          cover_repeat_lookup;
  int          cover_changed_response;
  int          cover_other_lane;
  int          cover_stall_cycles;
  int          cover_late_results;
  int          cover_corrected;
  int          cover_uncorrectable;
  int          cover_fill_offset [-4:8];
  int          cover_replay_offset [0:8];
  int          cover_due_in_fill_write;
  int          cover_due_in_store_write;
  int          cover_due_in_store_read;
  int          cover_slot_given_away;
  int          cover_miss_slot_given_away;
  int          cover_first_cycle_accepts;
  int          cover_fill_behind_store;
  int          cover_stalled_lane_ahead;
  int          cover_throttle_held_loads;

  int          cycle;
  int          both_ready_cycles;
  logic        fill_offered;
  logic        store_offered;
  int          failures;
  int          core_lows;
  int          core_highs;
  logic        checking;
  logic        dropped;
  int          last_activity;
  int          last_ahb_push;

  int          pc;
  int          cycle_limit;
  int          wait_left;
  int          block_kind;
  int          block_start;
  int          block_timeout;
  logic        finished;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int word_index(int bank, int set, int way);
    return bank * 1024 + set * 8 + way;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic string load_name(int index);
    return $sformatf("load %0d (rob %0d lane %0d va %012h op %0d accepted %0d)",
                     index, load_rob[index], load_lane[index], load_va[index],
                     load_op[index], load_accept[index]);
  endfunction

  function automatic logic [47:0] agu(logic [63:0] base, logic [11:0] imm);
    return base[47:0] + {{36{imm[11]}}, imm};
  endfunction

  task automatic take_wakeup(int lane, int at, logic [7:0] dst, output logic found);
    int slot;
    found = 1'b0;
    if (at >= 0) begin
      slot = at % 16;
      if (wake_ring_valid[lane][slot] && !wake_ring_matched[lane][slot]
          && wake_ring_cycle[lane][slot] == at && wake_ring_dst[lane][slot] == dst) begin
        wake_ring_matched[lane][slot] = 1'b1;
        found = 1'b1;
      end
    end
  endtask

  // Version of one word that a load picked in this cycle reads
  function automatic int version_at(int bank, int set, int way, int pick);
    int version;
    version = versions[word_index(bank, set, way)];
    for (int i = writes_seen - 1; i >= 0 && log_accept[i] >= pick - 12; i--) begin
      if (log_set[i] == set && log_way[i] == way && (!log_store[i] || log_bank[i] == bank)
          && log_write[i] > pick)
        version--;
    end
    return version;
  endfunction

  // ==========================================================================
  // Result check
  // ==========================================================================

  // Loads whose pick on time would meet a write or a partial-store read
  task automatic cover_due(int index);
    int due;
    int set;
    int way;
    int bank;
    due  = load_accept[index] + 5;
    set  = int'(load_va[index][12:6]);
    bank = int'(load_va[index][5:3]);
    way  = load_way[index];
    for (int i = writes_seen - 1; i >= 0 && log_accept[i] >= due - 10; i--) begin
      if (!log_store[i] && log_write[i] == due && (log_set[i] == set || log_way[i] / 2 == way / 2))
        cover_due_in_fill_write++;
      if (log_store[i] && log_bank[i] == bank && log_write[i] == due
          && (log_set[i] == set || log_way[i] / 2 == way / 2))
        cover_due_in_store_write++;
      if (log_store[i] && log_partial[i] && log_bank[i] == bank && log_read[i] == due)
        cover_due_in_store_read++;
    end
  endtask

  task automatic check_result(int index, logic [1:0] status, logic [63:0] data,
                              output int error_kind);
    int          way;
    int          set;
    int          bank;
    int          response;
    int          pick;
    int          version;
    logic        allowed;
    logic        matched;
    logic [127:0] record;
    string       seen;
    string       expected;
    string       writer;

    error_kind = 0;
    set        = int'(load_va[index][12:6]);
    bank       = int'(load_va[index][5:3]);
    seen       = $sformatf("status %0d data %016h", status, data);

    if (load_last_look[index] < 0) begin
      fail($sformatf("%s: result before any tag lookup", load_name(index)));
      return;
    end

    if (!load_hit[index]) begin
      if (status != 2'(STATUS_REPLAY) || data != '0)
        fail($sformatf("%s: tag miss, expected status 1 data 0, seen %s",
                       load_name(index), seen));
      else
        cover_replay_miss++;
      return;
    end

    way      = load_way[index];
    response = load_response[index];

    // A fill written in cycle W after the response replays the load when
    // its result would come after W+4.
    if (status == 2'(STATUS_REPLAY)) begin
      allowed = 1'b0;
      for (int i = fills_seen - 1; i >= 0 && fill_cycle[i] > response; i--) begin
        if (fill_set[i] == set && cycle >= fill_cycle[i] + 5
            && (fill_way[i] == way || fill_cycle[i] - response <= WAY_UNKNOWN_CYCLES)) begin
          if (!allowed && fill_cycle[i] - response <= 8)
            cover_replay_offset[fill_cycle[i] - response]++;
          allowed = 1'b1;
        end
      end
      if (data != '0)
        fail($sformatf("%s: replay with data %016h", load_name(index), data));
      if (!allowed)
        fail($sformatf("%s: hit in way %0d (response cycle %0d) returned replay, no fill replaces it",
                       load_name(index), way, response));
      else
        cover_replay_fill++;
      return;
    end

    if (status == 2'd3) begin
      fail($sformatf("%s: unused status 3", load_name(index)));
      return;
    end

    // The data was read in the cycle after the pick, four cycles before now
    pick = cycle - 5;

    for (int i = fills_seen - 1; i >= 0 && fill_cycle[i] > response - 4; i--) begin
      if (fill_set[i] == set && fill_way[i] == way && fill_cycle[i] - response >= -4
          && fill_cycle[i] - response <= 8)
        cover_fill_offset[fill_cycle[i] - response]++;
      if (fill_set[i] == set && fill_way[i] == way && fill_cycle[i] > response
          && cycle >= fill_cycle[i] + 5)
        fail($sformatf("%s: hit way %0d with response in cycle %0d, fill of that way written in cycle %0d, data result in cycle %0d; expected replay, seen %s",
                       load_name(index), way, response, fill_cycle[i], cycle, seen));
    end

    // Writes and partial-store reads in the pick cycle
    for (int i = writes_seen - 1; i >= 0 && log_accept[i] >= pick - 10; i--) begin
      if (!log_store[i] || log_bank[i] == bank) begin
        writer = "fill";
        if (log_store[i])
          writer = "store";
        if (log_write[i] == pick && log_set[i] == set)
          fail($sformatf("%s: picked in cycle %0d while a %s writes the check row of set %0d",
                         load_name(index), pick, writer, set));
        else if (log_write[i] == pick && log_way[i] / 2 == way / 2)
          fail($sformatf("%s: picked in cycle %0d while a %s writes its data SRAM",
                         load_name(index), pick, writer));
      end
      if (log_store[i] && log_partial[i] && log_bank[i] == bank) begin
        if (log_read[i] == pick)
          fail($sformatf("%s: picked in cycle %0d, the read cycle of a partial store in bank %0d",
                         load_name(index), pick, bank));
        else if (pick > log_read[i] && pick <= log_read[i] + 3 && log_set[i] == set
                 && log_way[i] == way)
          fail($sformatf("%s: picked in cycle %0d while a partial store to its word is in progress",
                         load_name(index), pick));
      end
    end

    version  = version_at(bank, set, way, pick);
    matched  = 1'b0;
    expected = "";
    for (int i = 0; i < expect_count[index]; i++) begin
      record = expect_memory[expect_first[index] + i];
      if (int'(record[71:68]) == way && int'(record[87:72]) == version) begin
        expected = {expected, $sformatf(" [version %0d status %0d data %016h]",
                                        record[87:72], record[65:64], record[63:0])};
        if (record[65:64] == status && record[63:0] == data) begin
          matched    = 1'b1;
          error_kind = int'(record[67:66]);
        end
      end
    end
    if (!matched) begin
      if (expected == "")
        expected = " none in the case file";
      fail($sformatf("%s: way %0d version %0d at pick cycle %0d: expected%s, seen %s",
                     load_name(index), way, version, pick, expected, seen));
    end
  endtask

  // ==========================================================================
  // Reset of the core domain: everything in flight is dropped
  // ==========================================================================

  task automatic drop_all(logic core_reset);
    for (int i = 0; i < 512; i++) begin
      if (rob_owner[i] >= 0) begin
        load_state[rob_owner[i]] = STATE_DROPPED;
        rob_owner[i] = -1;
      end
    end
    in_flight = 0;
    for (int lane = 0; lane < 3; lane++) begin
      lookup_next[lane]   = accepted_tail[lane];
      lookup_load[lane]   = -1;
      lookup_now[lane]    = -1;
      lookup_before[lane] = -1;
      last_move[lane]     = -1;
      throttle_cycle[lane] = -100;
      for (int i = 0; i < 16; i++) begin
        accept_ring_load[lane][i]  = -1;
        cancel_ring_valid[lane][i] = 1'b0;
        wake_ring_valid[lane][i]   = 1'b0;
      end
    end
    if (core_reset) begin
      throttle_off = 1'b0;
      for (int i = 0; i < TALLIES; i++) begin
        tally[i]      = 0;
        tally_base[i] = 0;
      end
      store_accept     = -100;
      store_write      = -100;
    end
  endtask

  // ==========================================================================
  // Initial state
  // ==========================================================================

  initial begin
    int record_load;

    for (int i = 0; i < MAX_COMMANDS; i++)
      command_memory[i] = '0;
    for (int i = 0; i < MAX_EXPECT; i++)
      expect_memory[i] = '1;
    for (int i = 0; i < MAX_FILLS; i++)
      fill_memory[i] = '0;

    wait (clock_started);
    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, command_memory);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_memory);
    $readmemh({"tests/cases/", test_name, ".fill.hex"}, fill_memory);
    if (command_memory[0] == '0) begin
      $display("BENCH FAIL: no commands for test %s", test_name);
      $finish;
    end

    for (int i = 0; i < MAX_LOADS; i++) begin
      load_state[i]       = STATE_IDLE;
      expect_first[i]     = 0;
      expect_count[i]     = 0;
      load_lane[i]        = 0;
      load_va[i]          = '0;
      load_base[i]        = '0;
      load_imm[i]         = '0;
      load_op[i]          = '0;
      load_dst[i]         = '0;
      load_rob[i]         = '0;
      load_flags[i]       = '0;
      load_deadline[i]    = 0;
      load_accept[i]      = 0;
      load_first_look[i]  = -1;
      load_last_look[i]   = -1;
      load_hit[i]         = 1'b0;
      load_way[i]         = 0;
      load_response[i]    = 0;
      load_result[i]      = -1;
      load_result_lane[i] = -1;
      load_status[i]      = 0;
      load_cancelled[i]   = 1'b0;
    end
    for (int i = 0; i < MAX_EXPECT && expect_memory[i][111:88] != '1; i++) begin
      record_load = int'(expect_memory[i][111:88]);
      if (expect_count[record_load] == 0)
        expect_first[record_load] = i;
      expect_count[record_load]++;
    end
  end

  initial begin
    for (int i = 0; i < 512; i++)
      rob_owner[i] = -1;
    for (int lane = 0; lane < 3; lane++) begin
      lane_head[lane]     = 0;
      lane_tail[lane]     = 0;
      accepted_tail[lane] = 0;
      lookup_next[lane]   = 0;
      lookup_load[lane]   = -1;
      lookup_now[lane]    = -1;
      lookup_before[lane] = -1;
      last_move[lane]     = -1;
      throttle_cycle[lane] = -100;
      for (int i = 0; i < 16; i++) begin
        accept_ring_load[lane][i]  = -1;
        accept_ring_cycle[lane][i] = -1;
        cancel_ring_valid[lane][i] = 1'b0;
        cancel_ring_dst[lane][i]   = '0;
        cancel_ring_cycle[lane][i] = -1;
        wake_ring_valid[lane][i]   = 1'b0;
        wake_ring_dst[lane][i]     = '0;
        wake_ring_cycle[lane][i]   = -1;
        wake_ring_matched[lane][i] = 1'b0;
      end
    end
    for (int i = 0; i < 8192; i++)
      versions[i] = 0;
    for (int i = 0; i < TALLIES; i++) begin
      tally[i]      = 0;
      tally_base[i] = 0;
    end
    for (int i = -4; i <= 8; i++)
      cover_fill_offset[i] = 0;
    for (int i = 0; i <= 8; i++)
      cover_replay_offset[i] = 0;
    cover_due_in_fill_write    = 0;
    cover_due_in_store_write   = 0;
    cover_due_in_store_read    = 0;
    cover_slot_given_away      = 0;
    cover_miss_slot_given_away = 0;
    cover_first_cycle_accepts  = 0;
    cover_fill_behind_store    = 0;
    cover_stalled_lane_ahead   = 0;
    cover_throttle_held_loads  = 0;
    in_flight              = 0;
    order_count            = 0;
    order_done             = 0;
    write_head             = 0;
    write_tail             = 0;
    offered_fill           = -1;
    offered_store          = -1;
    fills_seen             = 0;
    writes_seen            = 0;
    writes_done            = 0;
    store_write            = -100;
    store_accept           = -100;
    store_set              = -1;
    store_way              = -1;
    latency_max            = 0;
    lead_min               = 1000;
    lead_max               = 0;
    window_start           = -1;
    window_length          = 0;
    window_count           = 0;
    window_start_ns        = 0.0;
    window_end_ns          = 0.0;
    cover_merged           = 0;
    cover_replay_miss      = 0;
    cover_replay_fill      = 0;
    cover_repeat_lookup    = 0;
    cover_changed_response = 0;
    cover_other_lane       = 0;
    cover_stall_cycles     = 0;
    cover_late_results     = 0;
    cover_corrected        = 0;
    cover_uncorrectable    = 0;
    cycle                  = 0;
    fill_offered           = 1'b0;
    throttle_off           = 1'b0;
    throttle_off_from      = 0;
    ctrl_written           = 1'b0;
    ctrl_value             = '0;
    both_ready_cycles      = 0;
    store_offered          = 1'b0;
    failures               = 0;
    core_lows              = 0;
    core_highs             = 0;
    checking               = 1'b0;
    dropped                = 1'b0;
    last_activity          = 0;
    last_ahb_push          = 0;
    pc                     = 0;
    cycle_limit            = MAX_CYCLES;
    wait_left              = 0;
    block_kind             = BLOCK_NONE;
    block_start            = 0;
    block_timeout          = 0;
    finished               = 1'b0;
    is_valid               = '0;
    fl_valid               = 1'b0;
    st_valid               = 1'b0;
    tag_update             = 1'b0;
    tag_update_set         = '0;
    tag_update_way         = '0;
    tag_update_line        = '0;
    ahb_push               = 1'b0;
    ahb_push_word          = '0;
    ahb_push_low           = '0;
    ahb_push_high          = '0;
    for (int lane = 0; lane < 3; lane++) begin
      is_base[lane] = '0;
      is_imm[lane]  = '0;
      is_dst[lane]  = '0;
      is_rob[lane]  = '0;
      is_op[lane]   = '0;
    end
    fl_set  = '0;
    fl_way  = '0;
    fl_data = '0;
    st_bank = '0;
    st_set  = '0;
    st_way  = '0;
    st_mask = '0;
    st_data = '0;
  end

  // ==========================================================================
  // Final report
  // ==========================================================================

  task automatic report();
    $display("COVER merged_reads %0d", cover_merged);
    $display("COVER replays_after_miss %0d", cover_replay_miss);
    $display("COVER replays_by_fill %0d", cover_replay_fill);
    $display("COVER repeated_lookups %0d", cover_repeat_lookup);
    $display("COVER changed_responses %0d", cover_changed_response);
    $display("COVER results_on_other_lane %0d", cover_other_lane);
    $display("COVER late_results %0d", cover_late_results);
    $display("COVER stall_lane_cycles %0d", cover_stall_cycles);
    $display("COVER corrected_reads %0d", cover_corrected);
    $display("COVER uncorrectable_reads %0d", cover_uncorrectable);
    $display("COVER loads_due_in_fill_write %0d", cover_due_in_fill_write);
    $display("COVER loads_due_in_store_write %0d", cover_due_in_store_write);
    $display("COVER loads_due_in_partial_store_read %0d", cover_due_in_store_read);
    $display("COVER slots_given_to_other_loads %0d", cover_slot_given_away);
    $display("COVER slots_of_missing_loads_given_away %0d", cover_miss_slot_given_away);
    $display("COVER accepts_in_first_cycle_after_reset %0d", cover_first_cycle_accepts);
    $display("COVER fills_behind_stores_to_their_way %0d", cover_fill_behind_store);
    $display("COVER stalled_lanes_ahead_with_throttle_off %0d", cover_stalled_lane_ahead);
    $display("COVER loads_held_by_a_throttle %0d", cover_throttle_held_loads);
    $display("COVER ahb_accesses_in_first_cycle_after_hresetn %0d", ahb_first_accesses);
    for (int i = -4; i <= 8; i++)
      if (cover_fill_offset[i] != 0)
        $display("COVER data_with_fill_minus_response_%0d %0d", i, cover_fill_offset[i]);
    for (int i = 0; i <= 8; i++)
      if (cover_replay_offset[i] != 0)
        $display("COVER replay_with_fill_minus_response_%0d %0d", i, cover_replay_offset[i]);
    if (window_length > 0) begin
      $display("FIGURE workload_window_start_ns %0.1f", window_start_ns);
      $display("FIGURE workload_window_end_ns %0.1f", window_end_ns);
      $display("FIGURE loads_per_cycle %0.3f", real'(window_count) / real'(window_length));
    end
    if (both_ready_cycles > 0)
      $display("NOTE fl_ready and st_ready high together in %0d cycles", both_ready_cycles);
    $display("FIGURE load_to_use_cycles %0d", latency_max);
    $display("FIGURE wakeup_lead_min_cycles %0d", lead_min == 1000 ? 0 : lead_min);
    $display("FIGURE wakeup_lead_max_cycles %0d", lead_max);
    failures += ahb_failures;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", failures, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  always @(posedge clk) begin
    logic        required_low;
    logic        first_high;
    logic [2:0]  ready_now;
    logic        fill_ready_now;
    logic        store_ready_now;
    logic        store_first;
    int          index;
    int          head;
    int          bank;
    int          set;
    int          way;
    int          error_kind;
    int          low;
    int          high;
    int          lead;
    int          accepted;
    logic        data_on_time;
    logic        cancelled;
    logic        fill_accepted;
    logic [255:0] word;
    logic [7:0]  opcode;
    logic        stop;
    logic        ahb_pushed;
    logic        found;
    logic        paired;
    logic        offer;
    int          bank_results [8];
    int          bank_kind    [8];
    logic [44:0] bank_word    [8];

    ahb_push   <= 1'b0;
    tag_update <= 1'b0;

    required_low    = core_lows >= 3 && core_highs < 3;
    first_high      = core_lows >= 3 && core_highs == 3;
    ready_now       = is_ready;
    fill_ready_now  = fl_ready;
    store_ready_now = st_ready;
    store_first     = store_offered & !fill_offered;
    fill_offered    = fl_valid;
    store_offered   = st_valid;

    if (required_low)
      checking = 1'b1;
    if (first_high)
      core_through = 1'b0;

    if (window_start >= 0 && cycle == window_start + window_length - 1)
      window_end_ns = $realtime;

    if (required_low && !dropped) begin
      drop_all(1'b1);
      dropped = 1'b1;
    end
    if (!required_low)
      dropped = 1'b0;

    if (checking) begin

      // ----------------------------------------------------------------------
      // Ready and reset rules
      // ----------------------------------------------------------------------

      if (required_low) begin
        if (ready_now != '0 || fill_ready_now || store_ready_now)
          fail($sformatf("ready high while rst_n is applied: is %03b fl %0b st %0b",
                         ready_now, fill_ready_now, store_ready_now));
        if (wb_valid != '0 || wk_valid != '0 || wk_cancel != '0 || tg_valid != '0)
          fail($sformatf("writeback %03b wakeup %03b cancel %03b lookup %03b while rst_n is applied",
                         wb_valid, wk_valid, wk_cancel, tg_valid));
      end
      // The store port is ready first only for a store offered alone in the
      // last cycle of the reset
      if (first_high && (ready_now != 3'b111 || fill_ready_now == store_first
                         || store_ready_now != store_first))
        fail($sformatf("ready in the first cycle after reset: is %03b fl %0b st %0b, expected is 111 fl %0b st %0b",
                       ready_now, fill_ready_now, store_ready_now, !store_first, store_first));

      // A fill and a store are never accepted in one cycle. Only the first
      // such cycle is reported, to keep the other checks in view.
      if (fill_ready_now && store_ready_now) begin
        if (both_ready_cycles == 0)
          fail("fl_ready and st_ready high in the same cycle");
        both_ready_cycles++;
      end

      // ----------------------------------------------------------------------
      // Acceptances
      // ----------------------------------------------------------------------

      for (int lane = 0; lane < 3; lane++) begin
        if (is_valid[lane] && ready_now[lane]) begin
          index = lane_queue[lane][lane_head[lane] % LANE_DEPTH];
          lane_head[lane]++;
          load_state[index]  = STATE_ACCEPTED;
          load_accept[index] = cycle;
          rob_owner[load_rob[index]] = index;
          in_flight++;
          accept_ring_load[lane][cycle % 16]  = index;
          accept_ring_cycle[lane][cycle % 16] = cycle;
          lane_accepted[lane][accepted_tail[lane] % LANE_DEPTH] = index;
          accepted_tail[lane]++;
          tally[COUNT_LOADS]++;
          last_activity = cycle;
        end else begin
          accept_ring_load[lane][cycle % 16] = -1;
        end
      end

      if (first_high)
        cover_first_cycle_accepts += int'(is_valid[0] && ready_now[0]) + int'(is_valid[1] && ready_now[1])
                                     + int'(is_valid[2] && ready_now[2]) + int'(fl_valid && fill_ready_now)
                                     + int'(st_valid && store_ready_now);

      fill_accepted = 1'b0;
      if (fl_valid && fill_ready_now) begin
        word = command_memory[write_queue[offered_fill % WRITE_DEPTH]];
        write_taken[offered_fill % WRITE_DEPTH] = 1'b1;
        set = int'(word[6:0]);
        way = int'(word[9:7]);
        fill_set[fills_seen]   = set;
        fill_way[fills_seen]   = way;
        fill_cycle[fills_seen] = cycle + 2;
        fills_seen++;
        if (cycle - store_accept <= 8 && set == store_set && way == store_way)
          cover_fill_behind_store++;
        if (cycle > store_accept && cycle + 2 <= store_write)
          fail($sformatf("fill accepted in cycle %0d is written in cycle %0d, not after the store accepted in cycle %0d and written in cycle %0d",
                         cycle, cycle + 2, store_accept, store_write));
        for (int b = 0; b < 8; b++)
          versions[word_index(b, set, way)]++;
        log_store[writes_seen]   = 1'b0;
        log_partial[writes_seen] = 1'b0;
        log_read[writes_seen]    = -100;
        log_bank[writes_seen]    = 0;
        log_set[writes_seen]     = set;
        log_way[writes_seen]     = way;
        log_accept[writes_seen]  = cycle;
        log_write[writes_seen]   = cycle + 2;
        writes_seen++;
        writes_done     = cycle + 2 > writes_done ? cycle + 2 : writes_done;
        tag_update      <= 1'b1;
        tag_update_set  <= word[6:0];
        tag_update_way  <= word[9:7];
        tag_update_line <= word[51:10];
        tally[COUNT_FILLS]++;
        fill_accepted = 1'b1;
        last_activity = cycle;
      end

      if (st_valid && store_ready_now) begin
        word = command_memory[write_queue[offered_store % WRITE_DEPTH]];
        write_taken[offered_store % WRITE_DEPTH] = 1'b1;
        bank = int'(word[2:0]);
        set  = int'(word[9:3]);
        way  = int'(word[12:10]);
        low = cycle + 2 + int'(fill_accepted);
        store_accept = cycle;
        store_set    = set;
        store_way    = way;
        store_write  = word[20:13] != 8'hFF && word[20:13] != '0 ? low + 3 : low;
        if (word[20:13] != '0) begin
          versions[word_index(bank, set, way)]++;
          log_store[writes_seen]   = 1'b1;
          log_partial[writes_seen] = word[20:13] != 8'hFF;
          log_read[writes_seen]    = word[20:13] != 8'hFF ? low : -100;
          log_bank[writes_seen]    = bank;
          log_set[writes_seen]     = set;
          log_way[writes_seen]     = way;
          log_accept[writes_seen]  = cycle;
          log_write[writes_seen]   = store_write;
          writes_seen++;
          writes_done = store_write > writes_done ? store_write : writes_done;
        end
        tally[COUNT_STORES]++;
        if (word[111:110] == 2'd1)
          tally[COUNT_STORE_SINGLE]++;
        if (word[111:110] == 2'd2)
          tally[COUNT_UNCORRECT]++;
        last_activity = cycle;
      end

      while (write_head != write_tail && write_taken[write_head % WRITE_DEPTH])
        write_head++;

      // Fill and store ready around a store's write
      if (cycle > store_accept && cycle <= store_write - 2 && (fill_ready_now || store_ready_now))
        fail($sformatf("fl_ready %0b st_ready %0b in cycle %0d, store accepted in cycle %0d is written in cycle %0d",
                       fill_ready_now, store_ready_now, cycle, store_accept, store_write));
      if (cycle == store_write + 1 && !required_low && !fill_ready_now && !store_ready_now)
        fail($sformatf("fl_ready and st_ready low in cycle %0d, one cycle after the write of the store accepted in cycle %0d",
                       cycle, store_accept));

      // ----------------------------------------------------------------------
      // Tag responses to the lookups of the previous cycle
      // ----------------------------------------------------------------------

      for (int lane = 0; lane < 3; lane++) begin
        index = lookup_before[lane];
        if (index >= 0 && load_state[index] == STATE_ACCEPTED) begin
          if (load_response[index] > 0 && load_hit[index] != (tg_hit[lane] && !tg_miss[lane]))
            cover_changed_response++;
          load_hit[index]      = tg_hit[lane] && !tg_miss[lane];
          load_way[index]      = int'(tg_way[3*lane +: 3]);
          load_response[index] = cycle;
        end
      end

      // ----------------------------------------------------------------------
      // Tag requests: the first lookup of the next load, or a repeat
      // ----------------------------------------------------------------------

      for (int lane = 0; lane < 3; lane++) begin
        lookup_now[lane] = -1;
        if (tg_valid[lane]) begin
          head  = lookup_next[lane] < accepted_tail[lane]
                  ? lane_accepted[lane][lookup_next[lane] % LANE_DEPTH] : -1;
          index = lookup_load[lane];
          if (index >= 0 && load_state[index] == STATE_ACCEPTED
              && tg_va[48*lane +: 48] == load_va[index]
              && !(head >= 0 && load_va[head] == load_va[index])) begin
            load_last_look[index] = cycle;
            lookup_now[lane]      = index;
            cover_repeat_lookup++;
            if (accepted_tail[lane] - lookup_next[lane] > 2)
              fail($sformatf("%s: repeated lookup in cycle %0d with %0d loads held behind it on lane %0d",
                             load_name(index), cycle, accepted_tail[lane] - lookup_next[lane], lane));
          end else if (head >= 0 && tg_va[48*lane +: 48] == load_va[head]) begin
            lookup_next[lane]++;
            lookup_load[lane]     = head;
            lookup_now[lane]      = head;
            load_first_look[head] = cycle;
            load_last_look[head]  = cycle;
            if (cycle < load_accept[head] + 2)
              fail($sformatf("%s: lookup in cycle %0d, before cycle a+2",
                             load_name(head), cycle));
            if (load_flags[head][FLAG_ONTIME] && cycle != load_accept[head] + 2)
              fail($sformatf("%s: lookup in cycle %0d, expected a+2",
                             load_name(head), cycle));
          end else begin
            fail($sformatf("lane %0d lookup of va %012h matches no accepted load (next %s)",
                           lane, tg_va[48*lane +: 48],
                           head >= 0 ? load_name(head) : "none"));
          end
        end
      end

      // ----------------------------------------------------------------------
      // Lane order and throttle holds, from the lookups
      // ----------------------------------------------------------------------

      // A lane whose load repeats its lookup stalled in the cycle before,
      // and one whose load leaves the VA register moved it on. With the
      // throttle off, a lane precedes every lane that moved a load more
      // recently, so no such lane moves on in its bank while it stalls,
      // unless it joins a third lane's load of its word as a pair.
      if (throttle_off && cycle >= throttle_off_from + 3 && core_highs > 6) begin
        for (int n = 0; n < 3; n++) begin
          for (int m = 0; m < 3; m++) begin
            int k;
            k = 3 - n - m;
            if (m != n && lookup_before[n] >= 0 && lookup_before[m] >= 0
                && last_move[n] < last_move[m] && last_move[m] < cycle - 1
                && load_va[lookup_before[n]][5:3] == load_va[lookup_before[m]][5:3]) begin
              cover_stalled_lane_ahead++;
              if (lookup_now[n] == lookup_before[n] && lookup_now[m] != lookup_before[m]
                  && !(lookup_before[k] >= 0
                       && load_va[lookup_before[k]][47:3] == load_va[lookup_before[m]][47:3]))
                fail($sformatf("%s stalled in cycle %0d while %s moved on in its bank; its lane last moved a load in cycle %0d, the other lane in cycle %0d",
                               load_name(lookup_before[n]), cycle - 1, load_name(lookup_before[m]),
                               last_move[n], last_move[m]));
            end
          end
        end
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (lookup_before[lane] >= 0 && lookup_now[lane] != lookup_before[lane])
          last_move[lane] = cycle - 1;
      end

      // Ready low with the skid register empty is a throttle of that lane in
      // cycle t. The load in its VA register in t+2 waits there, so it looks
      // up again in t+3.
      for (int lane = 0; lane < 3; lane++) begin
        if (!ready_now[lane] && !required_low && core_highs > 4
            && accepted_tail[lane] - lookup_next[lane] < 2)
          throttle_cycle[lane] = cycle;
        if (cycle == throttle_cycle[lane] + 3 && lookup_before[lane] >= 0)
          cover_throttle_held_loads++;
        if (cycle == throttle_cycle[lane] + 3 && lookup_before[lane] >= 0
            && lookup_now[lane] != lookup_before[lane])
          fail($sformatf("%s in the VA register of lane %0d in cycle %0d, two cycles after a throttle held the lane, was steered",
                         load_name(lookup_before[lane]), lane, cycle - 1));
      end

      // ----------------------------------------------------------------------
      // Results
      // ----------------------------------------------------------------------

      for (int b = 0; b < 8; b++) begin
        bank_results[b] = 0;
        bank_kind[b]    = 0;
        bank_word[b]    = '0;
      end

      for (int lane = 0; lane < 3; lane++) begin
        wake_ring_valid[lane][cycle % 16]   = wk_valid[lane];
        wake_ring_dst[lane][cycle % 16]     = wk_dst[lane];
        wake_ring_cycle[lane][cycle % 16]   = cycle;
        wake_ring_matched[lane][cycle % 16] = 1'b0;
        cancel_ring_valid[lane][cycle % 16] = wk_cancel[lane];
        cancel_ring_dst[lane][cycle % 16]   = wk_cancel_dst[lane];
        cancel_ring_cycle[lane][cycle % 16] = cycle;
        if (wk_valid[lane] || wk_cancel[lane] || wb_valid[lane])
          last_activity = cycle;
        if (wk_cancel[lane])
          tally[COUNT_CANCELS]++;
      end

      for (int lane = 0; lane < 3; lane++) begin
        if (wb_valid[lane]) begin
          if (window_start >= 0 && cycle >= window_start && cycle < window_start + window_length)
            window_count++;
          index = rob_owner[wb_rob[lane]];
          if (index < 0) begin
            fail($sformatf("lane %0d result for rob %0d, which has no load in flight",
                           lane, wb_rob[lane]));
          end else begin
            rob_owner[wb_rob[lane]]  = -1;
            in_flight--;
            load_state[index]        = STATE_RETURNED;
            load_result[index]       = cycle;
            load_result_lane[index]  = lane;
            load_status[index]       = int'(wb_status[lane]);
            if (lane != load_lane[index])
              cover_other_lane++;
            if (cycle != load_accept[index] + 10)
              cover_late_results++;
            if (wb_dst[lane] != load_dst[index])
              fail($sformatf("%s: result dst %0d, expected %0d",
                             load_name(index), wb_dst[lane], load_dst[index]));
            check_result(index, wb_status[lane], wb_data[lane], error_kind);
            if (load_hit[index])
              cover_due(index);
            if (wb_status[lane] == 2'(STATUS_REPLAY)) begin
              tally[COUNT_REPLAYS]++;
            end else begin
              tally[COUNT_RESULTS]++;
              bank = int'(load_va[index][5:3]);
              if (bank_results[bank] > 0 && bank_word[bank] != load_va[index][47:3])
                fail($sformatf("%s: two results of bank %0d in one cycle for different words",
                               load_name(index), bank));
              bank_results[bank]++;
              bank_word[bank] = load_va[index][47:3];
              if (error_kind > bank_kind[bank])
                bank_kind[bank] = error_kind;
            end
            if (load_flags[index][FLAG_DEADLINE] && cycle - load_accept[index] > load_deadline[index])
              fail($sformatf("%s: result after %0d cycles, deadline %0d",
                             load_name(index), cycle - load_accept[index], load_deadline[index]));
            if (load_flags[index][FLAG_REPORT]
                || load_flags[index][FLAG_DEADLINE] && cycle - load_accept[index] > 10)
              $display("NOTE %s: result on lane %0d after %0d cycles, status %0d",
                       load_name(index), lane, cycle - load_accept[index], wb_status[lane]);

            // Load-to-use of loads without a cancel
            cancelled = 1'b0;
            accepted  = load_accept[index];
            if (cycle > accepted + 10)
              cancelled = load_cancelled[index];
            else if (cycle >= accepted + 8
                     && cancel_ring_cycle[load_lane[index]][(accepted + 8) % 16] == accepted + 8)
              cancelled = cancel_ring_valid[load_lane[index]][(accepted + 8) % 16];
            if (!cancelled && cycle - accepted > latency_max)
              latency_max = cycle - accepted;

            // Wakeup two cycles ahead of data on the same lane
            if (wb_status[lane] != 2'(STATUS_REPLAY)) begin
              lead = 0;
              take_wakeup(lane, cycle - 2, wb_dst[lane], found);
              if (found)
                lead = 2;
              for (int d = 1; d <= 12 && lead == 0; d++) begin
                if (d != 2) begin
                  take_wakeup(lane, cycle - d, wb_dst[lane], found);
                  if (found)
                    lead = d;
                end
              end
              if (lead != 2)
                fail($sformatf("%s: data result on lane %0d without a wakeup two cycles earlier (lead %0d)",
                               load_name(index), lane, lead));
              if (lead > 0 && lead < lead_min)
                lead_min = lead;
              if (lead > lead_max)
                lead_max = lead;
            end
          end
        end
      end

      // Age order of late entries
      while (order_done < order_count
             && (load_state[order_load[order_done]] == STATE_RETURNED
                 || load_state[order_load[order_done]] == STATE_DROPPED))
        order_done++;
      for (int i = order_done; i < order_count; i++) begin
        index = order_load[i];
        if (load_state[index] == STATE_RETURNED && load_result[index] == cycle)
          fail($sformatf("%s: returned before the older %s", load_name(index),
                         load_name(order_load[order_done])));
      end

      for (int b = 0; b < 8; b++) begin
        if (bank_results[b] == 2) begin
          tally[COUNT_MERGED]++;
          cover_merged++;
        end
        if (bank_results[b] > 2)
          fail($sformatf("bank %0d has %0d results in one cycle", b, bank_results[b]));
        if (bank_kind[b] == 1) begin
          tally[COUNT_CORRECTED]++;
          cover_corrected++;
        end
        if (bank_kind[b] == 2) begin
          tally[COUNT_UNCORRECT]++;
          cover_uncorrectable++;
        end
      end

      // ----------------------------------------------------------------------
      // Wakeups without data, and cancels
      // ----------------------------------------------------------------------

      for (int lane = 0; lane < 3; lane++) begin
        int slot;
        slot = (cycle + 16 - 2) % 16;
        if (cycle >= 2 && wake_ring_valid[lane][slot] && !wake_ring_matched[lane][slot]
            && wake_ring_cycle[lane][slot] == cycle - 2) begin
          fail($sformatf("lane %0d wakeup dst %0d in cycle %0d without a data result in cycle %0d",
                         lane, wake_ring_dst[lane][slot], cycle - 2, cycle));
          wake_ring_matched[lane][slot] = 1'b1;
        end

        slot = (cycle + 16 - 2) % 16;
        if (cycle >= 10) begin
          index = accept_ring_cycle[lane][(cycle - 10) % 16] == cycle - 10
                  ? accept_ring_load[lane][(cycle - 10) % 16] : -1;
          if (cancel_ring_cycle[lane][slot] == cycle - 2) begin
            if (index >= 0 && load_state[index] != STATE_DROPPED) begin
              data_on_time = load_result[index] == cycle && load_result_lane[index] == lane
                             && load_status[index] != STATUS_REPLAY;
              load_cancelled[index] = cancel_ring_valid[lane][slot];
              if (cancel_ring_valid[lane][slot] == data_on_time)
                fail($sformatf("%s: cancel %0b in cycle a+8, data on its lane in a+10 %0b",
                               load_name(index), cancel_ring_valid[lane][slot], data_on_time));
              else if (cancel_ring_valid[lane][slot] && cancel_ring_dst[lane][slot] != load_dst[index])
                fail($sformatf("%s: cancel dst %0d, expected %0d", load_name(index),
                               cancel_ring_dst[lane][slot], load_dst[index]));
              if (!(load_result[index] == cycle && load_result_lane[index] == lane)
                  && wb_valid[lane]) begin
                cover_slot_given_away++;
                if (load_response[index] > 0 && !load_hit[index])
                  cover_miss_slot_given_away++;
              end
              if (load_flags[index][FLAG_ONTIME] && !data_on_time)
                fail($sformatf("%s: expected on time, data not on lane %0d in cycle a+10",
                               load_name(index), lane));
              if (load_flags[index][FLAG_SLOT]
                  && !(load_result[index] == cycle && load_result_lane[index] == lane))
                fail($sformatf("%s: expected its result on lane %0d in cycle a+10",
                               load_name(index), lane));
            end else if (index < 0 && cancel_ring_valid[lane][slot]) begin
              fail($sformatf("lane %0d cancel in cycle %0d with no load accepted in cycle %0d",
                             lane, cycle - 2, cycle - 10));
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Stalls
      // ----------------------------------------------------------------------

      if (!required_low) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (!ready_now[lane]) begin
            tally[COUNT_STALLS]++;
            cover_stall_cycles++;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Command interpreter, for the next cycle
    // ------------------------------------------------------------------------

    stop       = finished;
    ahb_pushed = 1'b0;
    while (!stop) begin
      if (wait_left > 0) begin
        wait_left--;
        stop = 1'b1;
      end else if (block_kind != BLOCK_NONE) begin
        case (block_kind)
          BLOCK_DRAIN: begin
            if (in_flight == 0 && write_head == write_tail && cycle > writes_done
                && cycle >= last_activity + 12
                && lane_head[0] == lane_tail[0] && lane_head[1] == lane_tail[1]
                && lane_head[2] == lane_tail[2])
              block_kind = BLOCK_NONE;
          end
          BLOCK_SETTLE: begin
            if (write_head == write_tail && lane_head[0] == lane_tail[0]
                && lane_head[1] == lane_tail[1] && lane_head[2] == lane_tail[2])
              block_kind = BLOCK_NONE;
          end
          BLOCK_SYNC: begin
            if (!ahb_busy && cycle >= last_ahb_push + 3) begin
              block_kind = BLOCK_NONE;
              if (ctrl_written) begin
                throttle_off      = ctrl_value == '0;
                throttle_off_from = cycle + 8;
                ctrl_written      = 1'b0;
              end
            end
          end
          default: block_kind = BLOCK_NONE;
        endcase
        if (block_kind != BLOCK_NONE) begin
          if (cycle - block_start > block_timeout) begin
            fail($sformatf("command %0d (kind %0d) waited %0d cycles: %0d loads in flight, %0d writes queued",
                           pc - 1, block_kind, cycle - block_start, in_flight, write_tail - write_head));
            $display("BENCH FAIL cycle %0d: wait of command %0d timed out, %0d loads in flight, %0d loads not accepted, %0d writes queued",
                     cycle, pc - 1, in_flight,
                     lane_tail[0] - lane_head[0] + lane_tail[1] - lane_head[1] + lane_tail[2] - lane_head[2],
                     write_tail - write_head);
            lead = 0;
            for (int i = 0; i < 512; i++) begin
              if (rob_owner[i] >= 0 && lead < 8) begin
                index = rob_owner[i];
                lead++;
                $display("  in flight: %s lookups %0d..%0d hit %0b way %0d",
                         load_name(index), load_first_look[index], load_last_look[index],
                         load_hit[index], load_way[index]);
              end
            end
            drop_all(1'b0);
            block_kind = BLOCK_NONE;
          end else begin
            stop = 1'b1;
          end
        end
      end else begin
        word   = command_memory[pc];
        opcode = word[255:248];
        if ((opcode == OP_AHB || opcode == OP_RESET_FABRIC) && ahb_pushed) begin
          stop = 1'b1;
        end else begin
          pc++;
          case (opcode)
            OP_END: begin
              finished = 1'b1;
              stop     = 1'b1;
              if (in_flight != 0)
                fail($sformatf("%0d loads in flight at the end", in_flight));
              report();
            end
            OP_WAIT: begin
              wait_left = int'(word[31:0]) - 1;
              stop      = 1'b1;
            end
            OP_LOAD: begin
              index = int'(word[169:146]);
              load_lane[index]     = int'(word[1:0]);
              load_op[index]       = word[4:2];
              load_dst[index]      = word[12:5];
              load_rob[index]      = word[21:13];
              load_imm[index]      = word[33:22];
              load_base[index]     = word[97:34];
              load_va[index]       = word[145:98];
              load_flags[index]    = word[177:170];
              load_deadline[index] = int'(word[193:178]);
              load_state[index]    = STATE_QUEUED;
              if (agu(word[97:34], word[33:22]) != word[145:98])
                fail($sformatf("case file: load %0d address does not match base and immediate", index));
              if (load_flags[index][FLAG_ORDER]) begin
                order_load[order_count] = index;
                order_count++;
              end
              lane_queue[load_lane[index]][lane_tail[load_lane[index]] % LANE_DEPTH] = index;
              lane_tail[load_lane[index]]++;
            end
            OP_FILL, OP_STORE: begin
              write_queue[write_tail % WRITE_DEPTH] = pc - 1;
              write_taken[write_tail % WRITE_DEPTH] = 1'b0;
              write_tail++;
            end
            OP_AHB, OP_RESET_FABRIC: begin
              low  = 0;
              high = 32'h7FFF_FFFF;
              if (opcode == OP_AHB && int'(word[115:112]) == CHECK_COUNTER) begin
                index = int'(word[119:116]);
                low   = tally[index] - tally_base[index];
                high  = low;
                if (index == COUNT_CORRECTED) begin
                  low  += tally[COUNT_STORE_SINGLE] - tally_base[COUNT_STORE_SINGLE];
                  high  = low;
                end
              end
              // A CTRL write counts from a settled sync after it
              if (opcode == OP_AHB && word[0] && word[15:4] == 12'h004) begin
                throttle_off = 1'b0;
                ctrl_written = word[3:1] == 3'd2 && word[127:120] == '0;
                ctrl_value   = word[20:16];
              end
              ahb_push      <= 1'b1;
              ahb_push_word <= word;
              ahb_push_low  <= low;
              ahb_push_high <= high;
              ahb_pushed     = 1'b1;
              last_ahb_push  = cycle;
            end
            OP_AHB_SYNC: begin
              block_kind    = BLOCK_SYNC;
              block_start   = cycle;
              block_timeout = 4000;
            end
            OP_DRAIN: begin
              block_kind    = BLOCK_DRAIN;
              block_start   = cycle;
              block_timeout = int'(word[31:0]);
            end
            OP_SETTLE: begin
              block_kind    = BLOCK_SETTLE;
              block_start   = cycle;
              block_timeout = 20000;
            end
            OP_RESET_CORE: begin
              core_cycles    = int'(word[31:0]);
              core_offset_ps = int'(word[47:32]);
              core_through   = word[48];
              core_request   = !core_request;
            end
            OP_MARK: begin
              $display("PHASE cycle %0d: %s", cycle, word[239:0]);
            end
            OP_WINDOW: begin
              window_start    = cycle + 1;
              window_length   = int'(word[31:0]);
              window_start_ns = $realtime;
            end
            OP_LIMIT: begin
              cycle_limit = int'(word[31:0]);
            end
            OP_SNAP: begin
              for (int i = 0; i < TALLIES; i++)
                tally_base[i] = tally[i];
            end
            default: begin
              fail($sformatf("case file: unknown command %02h at %0d", opcode, pc - 1));
            end
          endcase
        end
      end
    end

    // ------------------------------------------------------------------------
    // Drive the next cycle
    // ------------------------------------------------------------------------

    // Transfers are offered while rst_n is high, and with core_through also
    // in the next cycle while this edge is the first or second at which
    // rst_n is low, so up to the cycle that ends at edge E
    offer = rst_n || (core_through && (core_highs > 0 ? 1 : core_lows + 1) < 3);

    for (int lane = 0; lane < 3; lane++) begin
      head = lane_head[lane] != lane_tail[lane] ? lane_queue[lane][lane_head[lane] % LANE_DEPTH] : -1;
      if (head >= 0 && offer && rob_owner[load_rob[head]] < 0) begin
        is_valid[lane] <= 1'b1;
        is_base[lane]  <= load_base[head];
        is_imm[lane]   <= load_imm[head];
        is_dst[lane]   <= load_dst[head];
        is_rob[lane]   <= load_rob[head];
        is_op[lane]    <= load_op[head];
      end else begin
        is_valid[lane] <= 1'b0;
        is_base[lane]  <= {$urandom, $urandom};
        is_imm[lane]   <= 12'($urandom);
        is_dst[lane]   <= 8'($urandom);
        is_rob[lane]   <= 9'($urandom);
        is_op[lane]    <= 3'($urandom);
      end
    end

    offered_fill  = -1;
    offered_store = -1;
    if (offer && write_head != write_tail) begin
      word   = command_memory[write_queue[write_head % WRITE_DEPTH]];
      paired = word[255:248] == OP_FILL ? word[76] : word[109];
      for (int i = write_head; i < write_tail && i <= write_head + int'(paired); i++) begin
        word = command_memory[write_queue[i % WRITE_DEPTH]];
        if (!write_taken[i % WRITE_DEPTH] && word[255:248] == OP_FILL && offered_fill < 0)
          offered_fill = i;
        if (!write_taken[i % WRITE_DEPTH] && word[255:248] == OP_STORE && offered_store < 0)
          offered_store = i;
      end
    end

    if (offered_fill >= 0) begin
      word = command_memory[write_queue[offered_fill % WRITE_DEPTH]];
      fl_valid <= 1'b1;
      fl_set   <= word[6:0];
      fl_way   <= word[9:7];
      fl_data  <= fill_memory[int'(word[75:52])];
    end else begin
      fl_valid <= 1'b0;
      fl_set   <= 7'($urandom);
      fl_way   <= 3'($urandom);
      fl_data  <= {16{$urandom}};
    end

    if (offered_store >= 0) begin
      word = command_memory[write_queue[offered_store % WRITE_DEPTH]];
      st_valid <= 1'b1;
      st_bank  <= word[2:0];
      st_set   <= word[9:3];
      st_way   <= word[12:10];
      st_mask  <= word[20:13];
      st_data  <= word[84:21];
    end else begin
      st_valid <= 1'b0;
      st_bank  <= 3'($urandom);
      st_set   <= 7'($urandom);
      st_way   <= 3'($urandom);
      st_mask  <= 8'($urandom);
      st_data  <= {$urandom, $urandom};
    end

    // ------------------------------------------------------------------------
    // Reset counting and watchdog
    // ------------------------------------------------------------------------

    for (int lane = 0; lane < 3; lane++) begin
      lookup_before[lane] = lookup_now[lane];
    end

    if (!rst_n) begin
      core_lows  = core_highs > 0 ? 1 : core_lows + 1;
      core_highs = 0;
    end else begin
      core_highs++;
    end

    cycle++;
    if (cycle >= cycle_limit && !finished) begin
      fail($sformatf("watchdog: %0d cycles, command %0d", cycle, pc));
      finished = 1'b1;
      report();
    end
  end

endmodule
