// ============================================================================
// lsu_bank_tb.sv: self-checking testbench of one bank partition
// ============================================================================

`timescale 1ns / 1ps

module lsu_bank_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int QUEUE_ENTRIES = 26;
  localparam int SETS          = 128;
  localparam int WAYS          = 8;
  localparam int WORDS         = SETS * WAYS;
  localparam int TAGS          = 256;
  localparam int HISTORY       = 16;
  localparam int MAX_CYCLES    = 20000;
  localparam int MAX_REPORTS   = 20;

  localparam logic [1:0] STATUS_DATA          = 2'd0;
  localparam logic [1:0] STATUS_REPLAY        = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // Error state of a stored word
  localparam int ERROR_NONE   = 0;
  localparam int ERROR_SINGLE = 1;
  localparam int ERROR_DOUBLE = 2;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real   period_ns;
  string test_name;
  int    seed;
  logic  clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "loads";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n;
  logic [1:0]  al_valid;
  logic        al_late;
  logic [41:0] al_line;
  logic [24:0] al_payload0;
  logic [24:0] al_payload1;
  logic        al_tag_valid;
  logic        al_tag_hit;
  logic [2:0]  al_tag_way;
  logic [1:0]  tw_valid;
  logic [1:0]  tw_hit;
  logic [2:0]  tw_way0;
  logic [2:0]  tw_way1;
  logic [1:0]  gr_valid;
  logic [1:0]  gr_lane0;
  logic [1:0]  gr_lane1;
  logic [1:0]  pk_free;
  logic [1:0]  pk_late;
  logic        pk_pair;
  logic [1:0]  rt_valid;
  logic [1:0]  rt_lane0;
  logic [1:0]  rt_lane1;
  logic [7:0]  rt_dst0;
  logic [7:0]  rt_dst1;
  logic [8:0]  rt_rob0;
  logic [8:0]  rt_rob1;
  logic [1:0]  rt_replay;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;
  logic [1:0]  rd_status0;
  logic [1:0]  rd_status1;
  logic        fl_valid;
  logic [6:0]  fl_set;
  logic [2:0]  fl_way;
  logic [63:0] fl_data;
  logic        st_valid;
  logic [6:0]  st_set;
  logic [2:0]  st_way;
  logic [7:0]  st_mask;
  logic [63:0] st_data;
  logic        cf_inject_en;
  logic [6:0]  cf_inject_bit0;
  logic [6:0]  cf_inject_bit1;
  logic        cf_inject_double;
  logic        ev_merged;
  logic        ev_corrected;
  logic        ev_uncorrectable;
  logic        el_valid;
  logic [6:0]  el_set;
  logic [2:0]  el_way;
  logic [7:0]  el_syndrome;
  logic        el_uncorrectable;
  logic        el_store;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  lsu_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .al_valid         (al_valid),
    .al_late          (al_late),
    .al_line          (al_line),
    .al_payload0      (al_payload0),
    .al_payload1      (al_payload1),
    .al_tag_valid     (al_tag_valid),
    .al_tag_hit       (al_tag_hit),
    .al_tag_way       (al_tag_way),
    .tw_valid         (tw_valid),
    .tw_hit           (tw_hit),
    .tw_way0          (tw_way0),
    .tw_way1          (tw_way1),
    .gr_valid         (gr_valid),
    .gr_lane0         (gr_lane0),
    .gr_lane1         (gr_lane1),
    .pk_free          (pk_free),
    .pk_late          (pk_late),
    .pk_pair          (pk_pair),
    .rt_valid         (rt_valid),
    .rt_lane0         (rt_lane0),
    .rt_lane1         (rt_lane1),
    .rt_dst0          (rt_dst0),
    .rt_dst1          (rt_dst1),
    .rt_rob0          (rt_rob0),
    .rt_rob1          (rt_rob1),
    .rt_replay        (rt_replay),
    .rd_data0         (rd_data0),
    .rd_data1         (rd_data1),
    .rd_status0       (rd_status0),
    .rd_status1       (rd_status1),
    .fl_valid         (fl_valid),
    .fl_set           (fl_set),
    .fl_way           (fl_way),
    .fl_data          (fl_data),
    .st_valid         (st_valid),
    .st_set           (st_set),
    .st_way           (st_way),
    .st_mask          (st_mask),
    .st_data          (st_data),
    .cf_inject_en     (cf_inject_en),
    .cf_inject_bit0   (cf_inject_bit0),
    .cf_inject_bit1   (cf_inject_bit1),
    .cf_inject_double (cf_inject_double),
    .ev_merged        (ev_merged),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .el_valid         (el_valid),
    .el_set           (el_set),
    .el_way           (el_way),
    .el_syndrome      (el_syndrome),
    .el_uncorrectable (el_uncorrectable),
    .el_store         (el_store),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Array contents: data is the word as written, raw the word as it reads
  // before correction, syndrome the expected syndrome (-1 when only its
  // parity is known)
  typedef struct {
    logic [63:0] data;
    logic [63:0] raw;
    int          error;
    int          syndrome;
  } word_t;

  word_t word_now      [WORDS];
  word_t word_before   [WORDS];
  int    word_written  [WORDS];
  bit    word_known    [WORDS];

  // Loads in flight, by destination tag
  typedef struct {
    bit          busy;
    bit          late;
    bit          hit;
    bit          must_be_on_time;
    int          allocated;
    int          set;
    int          way;
    logic [8:0]  rob;
    logic [2:0]  op;
    logic [2:0]  offset;
    logic [1:0]  lane;
  } load_t;

  load_t load [TAGS];
  int    loads_in_flight;

  // Writes, reads and holds by cycle, for the pick rules
  typedef struct {
    bit         write;
    int         write_set;
    int         write_way;
    bit         store_read;
    bit         hold;
    int         hold_set;
    int         hold_way;
    bit         on_time;
    logic [1:0] grant;
    logic [1:0] grant_lane0;
    logic [1:0] grant_lane1;
  } cycle_t;

  cycle_t at [HISTORY];

  // Result data due on rd_ two cycles after rt_
  typedef struct {
    bit          due;
    logic [7:0]  dst;
    logic [1:0]  status;
    logic [63:0] data;
  } result_t;

  result_t result_due [HISTORY][2];

  // Error log entries expected, in order of the array access
  typedef struct {
    int          access;
    int          set;
    int          way;
    bit          uncorrectable;
    bit          store;
    int          syndrome;
  } event_t;

  event_t events_expected [$];

  // Tallies
  int cycle;
  int failures;
  int credits;
  int entries_allocated;
  int entries_freed;
  int results;
  int replays;
  int late_results;
  int merged_expected_min;
  int merged_expected_max;
  int merged_seen;
  int corrected_expected;
  int corrected_seen;
  int uncorrectable_expected;
  int uncorrectable_seen;

  // ==========================================================================
  // Stimulus staged for the next cycle
  // ==========================================================================

  bit          next_alloc;
  bit          next_pair;
  bit          next_late;
  logic [41:0] next_line;
  logic [24:0] next_payload0;
  logic [24:0] next_payload1;
  bit          next_tag_hit;
  logic [2:0]  next_tag_way;

  bit          next_fill;
  bit          next_store;
  int          next_set;
  int          next_way;
  logic [7:0]  next_mask;
  logic [63:0] next_data;

  // Tag results due on tw_, by cycle
  logic [1:0] tag_due_valid [HISTORY];
  logic [1:0] tag_due_hit   [HISTORY];
  logic [2:0] tag_due_way0  [HISTORY];
  logic [2:0] tag_due_way1  [HISTORY];

  bit  granting;
  int  reset_low;
  int  reset_high;
  int  last_grant;
  int  next_write_cycle;
  int  late_reported;
  bit  pair_reported;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int slot(int c);
    return ((c % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic int word_index(int set, int way);
    return set * WAYS + way;
  endfunction

  // A line address per set and way, as the tag block would hold it
  function automatic logic [41:0] line_of(int set, int way);
    logic [31:0] tag;
    tag = 32'h9E37_79B9 * 32'(set + 1) ^ 32'(way << 20);
    return {3'(way), tag, 7'(set)};
  endfunction

  // Naturally aligned item holding the first byte, then extension
  function automatic logic [63:0] align(logic [63:0] word, logic [2:0] op, logic [2:0] offset);
    int          size;
    int          start;
    logic [63:0] value;
    logic        top;

    size  = 1 << op[1:0];
    start = int'(offset) & ~(size - 1);
    value = word >> (8 * start);
    if (size < 8) begin
      top   = value[8 * size - 1];
      value = value & ((64'd1 << (8 * size)) - 64'd1);
      if (op[2] && top)
        value = value | ~((64'd1 << (8 * size)) - 64'd1);
    end
    return value;
  endfunction

  function automatic int ones(logic [7:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++)
      count += int'(value[b]);
    return count;
  endfunction

  // Word state seen by a load picked in a given cycle
  function automatic word_t word_at_pick(int set, int way, int pick);
    int index;
    index = word_index(set, way);
    if (!word_known[index])
      fail($sformatf("load of set %0d way %0d, which no write has defined", set, way));
    if (pick > word_written[index])
      return word_now[index];
    return word_before[index];
  endfunction

  // A hit load cannot be picked in a cycle with a write to its data SRAM or
  // its check row, with a partial store's read, or inside a partial store
  // of its own word.
  function automatic bit blocked(int pick, int set, int way);
    cycle_t c;
    c = at[slot(pick)];
    if (c.store_read)
      return 1'b1;
    if (c.write && (c.write_set == set || c.write_way / 2 == way / 2))
      return 1'b1;
    if (c.hold && c.hold_set == set && c.hold_way == way)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic void expect_event(int access, int set, int way, word_t word, bit store);
    event_t entry;
    int     position;

    entry.access        = access;
    entry.set           = set;
    entry.way           = way;
    entry.uncorrectable = (word.error == ERROR_DOUBLE);
    entry.store         = store;
    entry.syndrome      = word.syndrome;
    position = events_expected.size();
    while (position > 0 && events_expected[position - 1].access > access)
      position--;
    events_expected.insert(position, entry);
    if (word.error == ERROR_DOUBLE)
      uncorrectable_expected++;
    else
      corrected_expected++;
  endfunction

  // ==========================================================================
  // Result checks
  // ==========================================================================

  function automatic void check_result_data();
    logic [63:0] data;
    logic [1:0]  status;
    result_t     due;

    for (int i = 0; i < 2; i++) begin
      due    = result_due[slot(cycle)][i];
      data   = (i == 0) ? rd_data0 : rd_data1;
      status = (i == 0) ? rd_status0 : rd_status1;
      if (due.due) begin
        if (status !== due.status)
          fail($sformatf("rd_status%0d of dst %0d is %0d, expected %0d", i, due.dst, status, due.status));
        if (data !== due.data)
          fail($sformatf("rd_data%0d of dst %0d is %h, expected %h", i, due.dst, data, due.data));
      end
      result_due[slot(cycle)][i].due = 1'b0;
    end
  endfunction

  function automatic void check_result_tags();
    int          pick;
    int          data_results;
    int          first_word;
    bit          error_logged;
    logic [7:0]  dst;
    logic [8:0]  rob;
    logic [1:0]  lane;
    bit          replay;
    load_t       entry;
    word_t       word;
    cycle_t      grant;
    result_t     due;

    pick         = cycle - 2;
    grant        = at[slot(cycle - 3)];
    data_results = 0;
    first_word   = -1;
    error_logged = 1'b0;

    for (int i = 0; i < 2; i++) begin
      if (rt_valid[i]) begin
        dst    = (i == 0) ? rt_dst0 : rt_dst1;
        rob    = (i == 0) ? rt_rob0 : rt_rob1;
        lane   = (i == 0) ? rt_lane0 : rt_lane1;
        replay = rt_replay[i];
        entry  = load[dst];

        if (!entry.busy) begin
          fail($sformatf("rt_valid[%0d] with dst %0d, which has no load in flight", i, dst));
          continue;
        end
        if (rob !== entry.rob)
          fail($sformatf("rt_rob%0d of dst %0d is %0d, expected %0d", i, dst, rob, entry.rob));
        if (replay !== !entry.hit)
          fail($sformatf("rt_replay[%0d] of dst %0d is %0d, tag hit %0d", i, dst, replay, entry.hit));

        // Slot and lane
        if (!entry.late && cycle == entry.allocated + 5) begin
          if (lane !== entry.lane)
            fail($sformatf("rt_lane%0d of on-time dst %0d is %0d, expected %0d", i, dst, lane, entry.lane));
        end else begin
          late_results++;
          if (!entry.late)
            fail($sformatf("on-time dst %0d returned in cycle %0d, allocated in %0d", dst, cycle, entry.allocated));
          if (grant.grant == 2'b00)
            fail($sformatf("late dst %0d picked in cycle %0d without a grant", dst, pick));
          else if (!(grant.grant[0] && lane === grant.grant_lane0)
                && !(grant.grant[1] && lane === grant.grant_lane1))
            fail($sformatf("rt_lane%0d of late dst %0d is %0d, not a granted lane", i, dst, lane));
        end

        // Expected data
        due.due = 1'b1;
        due.dst = dst;
        if (!entry.hit) begin
          replays++;
          due.status = STATUS_REPLAY;
          due.data   = '0;
        end else begin
          if (blocked(pick, entry.set, entry.way))
            fail($sformatf("dst %0d picked in cycle %0d, in which its word is written or held", dst, pick));
          word       = word_at_pick(entry.set, entry.way, pick);
          due.status = (word.error == ERROR_DOUBLE) ? STATUS_UNCORRECTABLE : STATUS_DATA;
          due.data   = align((word.error == ERROR_DOUBLE) ? word.raw : word.data, entry.op, entry.offset);
          data_results++;
          if (first_word >= 0 && first_word != word_index(entry.set, entry.way))
            fail("two data results of one cycle from different words");
          first_word = word_index(entry.set, entry.way);
          if (word.error != ERROR_NONE && !error_logged) begin
            expect_event(pick, entry.set, entry.way, word, 1'b0);
            error_logged = 1'b1;
          end
        end
        result_due[slot(cycle + 2)][i] = due;

        load[dst].busy = 1'b0;
        loads_in_flight--;
        results++;
      end
    end

    if (rt_valid == 2'b11) begin
      merged_expected_max++;
      if (data_results == 2)
        merged_expected_min++;
    end
  endfunction

  // An on-time load that is not picked in cycle c+3 becomes late, which is
  // allowed only when a write or a partial store holds it.
  function automatic void check_on_time_slots();
    for (int t = 0; t < TAGS; t++) begin
      if (load[t].busy && !load[t].late && cycle == load[t].allocated + 5) begin
        if (load[t].hit && blocked(cycle - 2, load[t].set, load[t].way))
          load[t].late = 1'b1;
        else if (!load[t].must_be_on_time)
          load[t].late = 1'b1;
        else begin
          fail($sformatf("on-time dst %0d, tag hit %0d, missed its slot in cycle %0d", t, load[t].hit, cycle));
          load[t].late = 1'b1;
        end
      end
    end
  endfunction

  function automatic void check_events();
    event_t entry;

    if (ev_merged)
      merged_seen++;
    if (ev_corrected)
      corrected_seen++;
    if (ev_uncorrectable)
      uncorrectable_seen++;

    if (el_valid) begin
      if (events_expected.size() == 0) begin
        fail($sformatf("error log of set %0d way %0d with no error expected", el_set, el_way));
      end else begin
        entry = events_expected.pop_front();
        if (el_set !== 7'(entry.set) || el_way !== 3'(entry.way))
          fail($sformatf("error log of set %0d way %0d, expected set %0d way %0d", el_set, el_way, entry.set, entry.way));
        if (el_uncorrectable !== entry.uncorrectable)
          fail($sformatf("el_uncorrectable is %0d, expected %0d", el_uncorrectable, entry.uncorrectable));
        if (el_store !== entry.store)
          fail($sformatf("el_store is %0d, expected %0d", el_store, entry.store));
        if (entry.syndrome >= 0 && el_syndrome !== 8'(entry.syndrome))
          fail($sformatf("el_syndrome is %h, expected %h", el_syndrome, 8'(entry.syndrome)));
        if (entry.uncorrectable && (el_syndrome == 0 || ones(el_syndrome) % 2 != 0))
          fail($sformatf("el_syndrome %h of a double-bit error is not of even weight", el_syndrome));
        if (!entry.uncorrectable && ones(el_syndrome) % 2 != 1)
          fail($sformatf("el_syndrome %h of a single-bit error is not of odd weight", el_syndrome));
      end
    end
  endfunction

  // The bank takes its reset state at the second edge at which rst_n is
  // low, and acts on its inputs from the second cycle with rst_n high.
  function automatic bit resetting();
    return reset_low >= 0 && cycle >= reset_low + 2 && (reset_high < 0 || cycle <= reset_high + 1);
  endfunction

  // Every valid output is low while the bank is in reset
  function automatic void check_reset_outputs();
    if (!resetting())
      return;
    if (rt_valid !== 2'b00 || el_valid !== 1'b0 || ev_merged !== 1'b0
        || ev_corrected !== 1'b0 || ev_uncorrectable !== 1'b0)
      fail("a valid output is high in reset");
    if (pk_free !== 2'd0 || pk_late !== 2'd0 || pk_pair !== 1'b0)
      fail("pick status reports entries in reset");
  endfunction

  // Loads, results and error logs in flight are dropped by a reset, and
  // every entry is free again.
  function automatic void drop_in_flight();
    for (int t = 0; t < TAGS; t++)
      load[t].busy = 1'b0;
    for (int c = 0; c < HISTORY; c++) begin
      result_due[c][0].due = 1'b0;
      result_due[c][1].due = 1'b0;
      tag_due_valid[c]     = 2'b00;
    end
    events_expected.delete();
    loads_in_flight   = 0;
    credits           = QUEUE_ENTRIES;
    entries_allocated = 0;
    entries_freed     = 0;
    late_reported     = 0;
    pair_reported     = 1'b0;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // Inputs change at the falling edge, and outputs are read there. Fields
  // without their valid bit are driven with random values.
  task automatic drive();
    int          lane;
    cycle_t      record;
    bit          pair_free;

    al_valid         = 2'b00;
    al_late          = 1'($urandom);
    al_line          = {10'($urandom), 32'($urandom)};
    al_payload0      = 25'($urandom);
    al_payload1      = 25'($urandom);
    al_tag_valid     = 1'($urandom);
    al_tag_hit       = 1'($urandom);
    al_tag_way       = 3'($urandom);
    tw_valid         = 2'b00;
    tw_hit           = 2'($urandom);
    tw_way0          = 3'($urandom);
    tw_way1          = 3'($urandom);
    gr_valid         = 2'b00;
    gr_lane0         = 2'($urandom);
    gr_lane1         = 2'($urandom);
    fl_valid         = 1'b0;
    fl_set           = 7'($urandom);
    fl_way           = 3'($urandom);
    fl_data          = {$urandom, $urandom};
    st_valid         = 1'b0;
    st_set           = 7'($urandom);
    st_way           = 3'($urandom);
    st_mask          = 8'($urandom);
    st_data          = {$urandom, $urandom};
    scan_en          = 1'b0;
    scan_in          = '0;
    if (!cf_inject_en) begin
      cf_inject_bit0   = 7'($urandom);
      cf_inject_bit1   = 7'($urandom);
      cf_inject_double = 1'($urandom);
    end

    record = '{default: 0};

    // Tag results of on-time allocations
    if (tag_due_valid[slot(cycle)] != 2'b00) begin
      tw_valid = tag_due_valid[slot(cycle)];
      tw_hit   = tag_due_hit[slot(cycle)];
      if (tw_valid[0])
        tw_way0 = tag_due_way0[slot(cycle)];
      if (tw_valid[1])
        tw_way1 = tag_due_way1[slot(cycle)];
      tag_due_valid[slot(cycle)] = 2'b00;
    end

    // Allocation
    if (next_alloc) begin
      al_valid    = next_pair ? 2'b11 : 2'b01;
      al_late     = next_late;
      al_line     = next_line;
      al_payload0 = next_payload0;
      if (next_pair)
        al_payload1 = next_payload1;
      if (next_late) begin
        al_tag_valid = 1'b1;
        al_tag_hit   = next_tag_hit;
        al_tag_way   = next_tag_way;
      end
      record.on_time = !next_late;
    end

    // Grants go to a cycle with no on-time pick, once the late count has
    // had time to show the last grant's pick.
    if (granting && rst_n && !resetting() && late_reported > 0
        && !at[slot(cycle - 2)].on_time && cycle >= last_grant + 3) begin
      pair_free = pair_reported && late_reported >= 2;
      lane      = $urandom_range(2);
      gr_valid  = pair_free ? 2'b11 : 2'b01;
      gr_lane0  = 2'(lane);
      gr_lane1  = 2'((lane + 1 + $urandom_range(1)) % 3);
      record.grant       = gr_valid;
      record.grant_lane0 = gr_lane0;
      record.grant_lane1 = gr_lane1;
      last_grant = cycle;
    end

    // Fill or store
    if (next_fill) begin
      fl_valid = 1'b1;
      fl_set   = 7'(next_set);
      fl_way   = 3'(next_way);
      fl_data  = next_data;
    end
    if (next_store) begin
      st_valid = 1'b1;
      st_set   = 7'(next_set);
      st_way   = 3'(next_way);
      st_mask  = next_mask;
      st_data  = next_data;
    end

    at[slot(cycle)].on_time     = record.on_time;
    at[slot(cycle)].grant       = record.grant;
    at[slot(cycle)].grant_lane0 = record.grant_lane0;
    at[slot(cycle)].grant_lane1 = record.grant_lane1;

    next_alloc = 1'b0;
    next_fill  = 1'b0;
    next_store = 1'b0;
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    at[slot(cycle + 8)] = '{default: 0};
    if (reset_low >= 0 && cycle == reset_low + 2)
      drop_in_flight();

    // Outputs of this cycle, none judged before the first reset has acted
    if (cycle >= 2 && !resetting()) begin
      check_result_data();
      check_result_tags();
      check_on_time_slots();
      check_events();
      credits       += int'(pk_free);
      entries_freed += int'(pk_free);
      late_reported  = int'(pk_late);
      pair_reported  = pk_pair;
    end
    check_reset_outputs();

    // Inputs of this cycle
    drive();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // ==========================================================================
  // Loads
  // ==========================================================================

  function automatic int free_tag();
    int start;
    start = $urandom_range(TAGS - 1);
    for (int k = 0; k < TAGS; k++)
      if (!load[(start + k) % TAGS].busy)
        return (start + k) % TAGS;
    return -1;
  endfunction

  function automatic logic [24:0] payload_of(int dst);
    return {load[dst].lane, load[dst].offset, load[dst].op, load[dst].rob, 8'(dst)};
  endfunction

  function automatic int new_load(int set, int way, bit hit, int lane, bit late);
    int dst;
    dst = free_tag();
    load[dst].busy            = 1'b1;
    load[dst].late            = late;
    load[dst].hit             = hit;
    load[dst].must_be_on_time = !late;
    load[dst].allocated       = cycle + 1;
    load[dst].set             = set;
    load[dst].way             = way;
    load[dst].rob             = 9'($urandom);
    load[dst].op              = 3'($urandom);
    load[dst].offset          = 3'($urandom);
    load[dst].lane            = 2'(lane);
    loads_in_flight++;
    return dst;
  endfunction

  // Stage one load for the next cycle: on time with its tag result two
  // cycles later, or late with its tag result.
  function automatic bit stage_single(int set, int way, bit hit, bit late);
    int dst;
    int due;

    if (credits < 1 || loads_in_flight >= TAGS - 2)
      return 1'b0;
    dst = new_load(set, way, hit, $urandom_range(2), late);
    credits--;
    entries_allocated++;

    next_alloc    = 1'b1;
    next_pair     = 1'b0;
    next_late     = late;
    next_line     = line_of(set, way);
    next_payload0 = payload_of(dst);
    next_tag_hit  = hit;
    next_tag_way  = hit ? 3'(way) : 3'($urandom);
    if (!late) begin
      due = slot(cycle + 3);
      tag_due_valid[due] = 2'b01;
      tag_due_hit[due]   = {1'b0, hit};
      tag_due_way0[due]  = hit ? 3'(way) : 3'($urandom);
    end
    return 1'b1;
  endfunction

  // Stage an on-time pair of two lanes to one word. A hit and a miss are
  // still picked together in their slot.
  function automatic bit stage_pair(int set, int way, bit hit0, bit hit1);
    int lower;
    int upper;
    int dst0;
    int dst1;
    int due;

    if (credits < 2 || loads_in_flight >= TAGS - 2)
      return 1'b0;
    lower = $urandom_range(1);
    upper = lower + 1 + $urandom_range(1 - lower);
    dst0  = new_load(set, way, hit0, lower, 1'b0);
    dst1  = new_load(set, way, hit1, upper, 1'b0);
    credits -= 2;
    entries_allocated += 2;

    next_alloc    = 1'b1;
    next_pair     = 1'b1;
    next_late     = 1'b0;
    next_line     = line_of(set, way);
    next_payload0 = payload_of(dst0);
    next_payload1 = payload_of(dst1);
    due = slot(cycle + 3);
    tag_due_valid[due] = 2'b11;
    tag_due_hit[due]   = {hit1, hit0};
    tag_due_way0[due]  = hit0 ? 3'(way) : 3'($urandom);
    tag_due_way1[due]  = hit1 ? 3'(way) : 3'($urandom);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Fills and stores
  // ==========================================================================

  // Codeword bits inverted by the injection inputs
  function automatic word_t inject(logic [63:0] data);
    word_t word;
    int    bits [$];
    int    syndrome;

    word.data     = data;
    word.raw      = data;
    word.error    = ERROR_NONE;
    word.syndrome = 0;
    if (cf_inject_en) begin
      if (int'(cf_inject_bit0) < 72)
        bits.push_back(int'(cf_inject_bit0));
      if (cf_inject_double && int'(cf_inject_bit1) < 72 && cf_inject_bit1 != cf_inject_bit0)
        bits.push_back(int'(cf_inject_bit1));
    end
    syndrome = 0;
    foreach (bits[k]) begin
      if (bits[k] < 64) begin
        word.raw[bits[k]] = !word.raw[bits[k]];
        syndrome = -1;
      end else if (syndrome >= 0) begin
        syndrome = syndrome ^ (1 << (bits[k] - 64));
      end
    end
    word.error    = (bits.size() == 0) ? ERROR_NONE : (bits.size() == 1) ? ERROR_SINGLE : ERROR_DOUBLE;
    word.syndrome = syndrome;
    return word;
  endfunction

  function automatic void record_write(int set, int way, word_t word, int write_cycle);
    int index;
    index = word_index(set, way);
    word_before[index]  = word_now[index];
    word_now[index]     = word;
    word_written[index] = write_cycle;
    word_known[index]   = 1'b1;
    at[slot(write_cycle)].write     = 1'b1;
    at[slot(write_cycle)].write_set = set;
    at[slot(write_cycle)].write_way = way;
  endfunction

  // A second write to one word waits until every load that could have seen
  // the first has reported, so the reference keeps two versions only.
  function automatic bit word_free(int set, int way);
    return cycle + 1 >= word_written[word_index(set, way)] + 3;
  endfunction

  function automatic bit stage_fill(int set, int way, logic [63:0] data);
    if (cycle + 1 < next_write_cycle || !word_free(set, way))
      return 1'b0;
    next_fill = 1'b1;
    next_set  = set;
    next_way  = way;
    next_data = data;
    record_write(set, way, inject(data), cycle + 2);
    next_write_cycle = cycle + 2;
    return 1'b1;
  endfunction

  // A partial store reads in R = t+1 and writes in R+3, with its word held
  // from R to R+3. It reads errors as a load does, and logs them as a store.
  function automatic bit stage_store(int set, int way, logic [7:0] mask, logic [63:0] data);
    int          index;
    int          port;
    word_t       old_word;
    word_t       word;
    logic [63:0] merged;

    if (cycle + 1 < next_write_cycle || !word_free(set, way))
      return 1'b0;
    port       = cycle + 1;
    index      = word_index(set, way);
    next_store = 1'b1;
    next_set   = set;
    next_way   = way;
    next_mask  = mask;
    next_data  = data;

    if (mask == 8'hFF) begin
      record_write(set, way, inject(data), port + 1);
      next_write_cycle = port + 1;
    end else if (mask == 8'h00) begin
      next_write_cycle = port + 1;
    end else begin
      old_word = word_now[index];
      if (!word_known[index])
        fail($sformatf("partial store to set %0d way %0d, which no write has defined", set, way));
      if (old_word.error != ERROR_NONE)
        expect_event(port + 1, set, way, old_word, 1'b1);
      merged = (old_word.error == ERROR_DOUBLE) ? old_word.raw : old_word.data;
      for (int k = 0; k < 8; k++)
        if (mask[k])
          merged[8 * k +: 8] = data[8 * k +: 8];
      word.data     = merged;
      word.raw      = merged;
      word.error    = (old_word.error == ERROR_DOUBLE) ? ERROR_DOUBLE : ERROR_NONE;
      word.syndrome = (old_word.error == ERROR_DOUBLE) ? 32'h03 : 0;
      record_write(set, way, word, port + 4);
      at[slot(port + 1)].store_read = 1'b1;
      for (int r = 1; r <= 4; r++) begin
        at[slot(port + r)].hold     = 1'b1;
        at[slot(port + r)].hold_set = set;
        at[slot(port + r)].hold_way = way;
      end
      next_write_cycle = port + 4;
    end
    return 1'b1;
  endfunction

  task automatic fill(int set, int way, logic [63:0] data);
    while (!stage_fill(set, way, data))
      tick();
    tick();
  endtask

  task automatic store(int set, int way, logic [7:0] mask, logic [63:0] data);
    while (!stage_store(set, way, mask, data))
      tick();
    tick();
  endtask

  task automatic single(int set, int way, bit hit, bit late);
    while (!stage_single(set, way, hit, late))
      tick();
    tick();
  endtask

  task automatic pair(int set, int way, bit hit0, bit hit1);
    while (!stage_pair(set, way, hit0, hit1))
      tick();
    tick();
  endtask

  // Waits until every load has returned and every entry is free
  task automatic drain();
    int waited;
    waited = 0;
    granting = 1'b1;
    while ((loads_in_flight > 0 || credits < QUEUE_ENTRIES) && waited < 400) begin
      tick();
      waited++;
    end
    idle(6);
    if (loads_in_flight > 0)
      fail($sformatf("%0d loads never returned", loads_in_flight));
    if (credits != QUEUE_ENTRIES)
      fail($sformatf("pk_free returned %0d of %0d entries", entries_freed, entries_allocated));
  endtask

  task automatic fill_sets(int first, int count);
    for (int s = first; s < first + count; s++)
      for (int w = 0; w < WAYS; w++)
        fill(s, w, {$urandom, $urandom});
    idle(3);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // On-time singles and pairs, misses, late loads with single and double
  // grants, every size and offset
  task automatic test_loads();
    int set;
    int way;
    int earlier_results;

    fill_sets(10, 4);
    granting = 1'b1;

    // On-time singles, some slots left empty
    for (int n = 0; n < 300; n++) begin
      set = 10 + $urandom_range(3);
      way = $urandom_range(WAYS - 1);
      if ($urandom_range(3) == 0)
        tick();
      else
        single(set, way, $urandom_range(5) != 0, 1'b0);
    end
    drain();

    // Pairs: both hit, hit and miss either way round, both miss
    for (int n = 0; n < 120; n++) begin
      set = 10 + $urandom_range(3);
      way = $urandom_range(WAYS - 1);
      case ($urandom_range(3))
        0:       pair(set, way, 1'b1, 1'b1);
        1:       pair(set, way, 1'b1, 1'b0);
        2:       pair(set, way, 1'b0, 1'b1);
        default: pair(set, way, 1'b0, 1'b0);
      endcase
      if ($urandom_range(2) == 0)
        tick();
    end
    drain();

    // Late loads wait for grants
    granting = 1'b0;
    earlier_results = results;
    for (int n = 0; n < 6; n++)
      single(11, n % 3, n != 4, 1'b1);
    idle(8);
    if (results != earlier_results)
      fail("late loads returned without a grant");
    if (pk_late !== 2'd3)
      fail($sformatf("pk_late is %0d with six late entries waiting", pk_late));
    drain();

    // Late loads to one line, reported as a pair for two grants
    for (int round = 0; round < 20; round++) begin
      granting = 1'b0;
      set = 12 + $urandom_range(1);
      way = $urandom_range(WAYS - 1);
      single(set, way, 1'b1, 1'b1);
      single(set, way, 1'b1, 1'b1);
      single(set, (way + 1) % WAYS, 1'($urandom_range(1)), 1'b1);
      idle(6);
      if (!pk_pair)
        fail("pk_pair low with two late entries of one line waiting");
      drain();
    end

    // On-time and late loads together
    granting = 1'b1;
    for (int n = 0; n < 600; n++) begin
      set = 10 + $urandom_range(3);
      way = $urandom_range(WAYS - 1);
      case ($urandom_range(5))
        0:       tick();
        1:       single(set, way, $urandom_range(3) != 0, 1'b1);
        2:       pair(set, way, $urandom_range(3) != 0, $urandom_range(3) != 0);
        default: single(set, way, $urandom_range(5) != 0, 1'b0);
      endcase
    end
    drain();
  endtask

  // Fills, full, partial and empty stores, with loads of every way of the
  // stored set after each
  task automatic test_stores();
    int          set;
    int          way;
    logic [7:0]  mask;

    fill_sets(20, 4);
    granting = 1'b1;

    for (int n = 0; n < 120; n++) begin
      set = 20 + $urandom_range(3);
      way = $urandom_range(WAYS - 1);
      case ($urandom_range(5))
        0:       mask = 8'hFF;
        1:       mask = 8'h00;
        default: mask = 8'($urandom_range(254, 1));
      endcase
      store(set, way, mask, {$urandom, $urandom});

      // A second store right behind, to another way of the set
      if ($urandom_range(1) == 0)
        store(set, (way + 1 + $urandom_range(6)) % WAYS, 8'($urandom_range(254, 1)), {$urandom, $urandom});
      idle(4);
      for (int w = 0; w < WAYS; w++)
        single(set, w, 1'b1, 1'b0);
      drain();
    end

    // Loads of the stored word while the store is in progress
    for (int n = 0; n < 60; n++) begin
      set = 20 + $urandom_range(3);
      way = $urandom_range(WAYS - 1);
      while (!stage_store(set, way, 8'($urandom_range(254, 1)), {$urandom, $urandom}))
        tick();
      for (int k = 0; k < 7; k++) begin
        if ($urandom_range(1) == 0)
          void'(stage_single(set, (k < 4) ? way : $urandom_range(WAYS - 1), 1'b1, 1'b0));
        tick();
      end
      drain();
    end
  endtask

  // Errors injected by fills and stores, found by loads and partial stores
  task automatic test_ecc();
    int set;
    int way;

    fill_sets(30, 2);
    granting = 1'b1;

    for (int n = 0; n < 80; n++) begin
      set = 30 + $urandom_range(1);
      way = $urandom_range(WAYS - 1);

      // Inject one or two codeword bits, or a bit number above 71
      cf_inject_en     = 1'b1;
      cf_inject_double = 1'($urandom_range(2) == 0);
      cf_inject_bit0   = 7'($urandom_range(79));
      cf_inject_bit1   = ($urandom_range(4) == 0) ? cf_inject_bit0 : 7'($urandom_range(79));
      idle(2);
      if ($urandom_range(1) == 0)
        fill(set, way, {$urandom, $urandom});
      else
        store(set, way, 8'hFF, {$urandom, $urandom});
      idle(3);
      cf_inject_en = 1'b0;

      // Loads of the word, alone and merged
      single(set, way, 1'b1, 1'b0);
      pair(set, way, 1'b1, 1'b1);
      drain();

      // A partial store over the error, but over a double error only where
      // both bits are check bits, so that the data it merges is known
      if (word_now[word_index(set, way)].error != ERROR_DOUBLE
          || word_now[word_index(set, way)].syndrome >= 0) begin
        store(set, way, 8'($urandom_range(254, 1)), {$urandom, $urandom});
        idle(6);
        single(set, way, 1'b1, 1'b0);
        drain();
      end

      // Clean the word for the next round
      store(set, way, 8'hFF, {$urandom, $urandom});
      idle(3);
    end
  endtask

  // Loads, stores and late loads at random, with every pick rule in play
  task automatic test_mixed();
    int set;
    int way;

    fill_sets(40, 3);
    granting = 1'b1;

    for (int n = 0; n < 4000; n++) begin
      set = 40 + $urandom_range(2);
      way = $urandom_range(WAYS - 1);
      case ($urandom_range(9))
        0, 1, 2: void'(stage_single(set, way, $urandom_range(7) != 0, 1'b0));
        3:       void'(stage_pair(set, way, $urandom_range(5) != 0, $urandom_range(5) != 0));
        4:       void'(stage_single(set, way, $urandom_range(5) != 0, 1'b1));
        default: ;
      endcase
      if ($urandom_range(3) == 0) begin
        set = 40 + $urandom_range(2);
        way = $urandom_range(WAYS - 1);
        case ($urandom_range(5))
          0:       void'(stage_store(set, way, 8'hFF, {$urandom, $urandom}));
          1:       void'(stage_store(set, way, 8'h00, {$urandom, $urandom}));
          default: void'(stage_store(set, way, 8'($urandom_range(254, 1)), {$urandom, $urandom}));
        endcase
      end
      tick();
    end
    drain();
  endtask

  // A reset in mid-traffic drops the loads in flight and keeps the arrays.
  // In the first cycle in which the bank acts again it takes a load and a
  // partial store.
  task automatic test_reset();
    int set;
    int way;
    int other;

    fill_sets(50, 2);
    granting = 1'b1;

    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 40; n++) begin
        set = 50 + $urandom_range(1);
        way = $urandom_range(WAYS - 1);
        case ($urandom_range(3))
          0:       void'(stage_single(set, way, 1'b1, 1'b1));
          1:       void'(stage_pair(set, way, 1'b1, 1'($urandom_range(1))));
          default: void'(stage_single(set, way, $urandom_range(5) != 0, 1'b0));
        endcase
        tick();
      end

      rst_n      = 1'b0;
      reset_low  = cycle;
      reset_high = -1;
      idle(8 + $urandom_range(4));
      rst_n      = 1'b1;
      reset_high = cycle;
      tick();

      set   = 50 + $urandom_range(1);
      other = 101 - set;
      void'(stage_single(set, $urandom_range(WAYS - 1), 1'b1, 1'b0));
      void'(stage_store(other, $urandom_range(WAYS - 1), 8'($urandom_range(254, 1)), {$urandom, $urandom}));
      tick();
      idle(6);
      for (int w = 0; w < WAYS; w++)
        single(other, w, 1'b1, 1'b0);
      drain();
      reset_low = -1;
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst_n                  = 1'b0;
    cycle                  = 0;
    failures               = 0;
    credits                = QUEUE_ENTRIES;
    entries_allocated      = 0;
    entries_freed          = 0;
    results                = 0;
    replays                = 0;
    late_results           = 0;
    merged_expected_min    = 0;
    merged_expected_max    = 0;
    merged_seen            = 0;
    corrected_expected     = 0;
    corrected_seen         = 0;
    uncorrectable_expected = 0;
    uncorrectable_seen     = 0;
    granting               = 1'b0;
    reset_high             = -1;
    last_grant             = -10;
    next_write_cycle       = 0;
    late_reported          = 0;
    pair_reported          = 1'b0;
    loads_in_flight        = 0;
    next_alloc             = 1'b0;
    next_fill              = 1'b0;
    next_store             = 1'b0;
    cf_inject_en           = 1'b0;
    for (int t = 0; t < TAGS; t++)
      load[t] = '{default: 0};
    for (int c = 0; c < HISTORY; c++) begin
      at[c]               = '{default: 0};
      result_due[c][0]    = '{default: 0};
      result_due[c][1]    = '{default: 0};
      tag_due_valid[c]    = 2'b00;
    end
    for (int i = 0; i < WORDS; i++) begin
      word_known[i]   = 1'b0;
      word_written[i] = -10;
    end

    // Reset, with outputs judged from its second edge
    reset_low = 0;
    drive();
    idle(8);
    rst_n      = 1'b1;
    reset_high = cycle;

    case (test_name)
      "loads":  test_loads();
      "stores": test_stores();
      "ecc":    test_ecc();
      "mixed":  test_mixed();
      "reset":  test_reset();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    idle(8);

    // Totals
    if (events_expected.size() != 0)
      fail($sformatf("%0d expected error logs never came", events_expected.size()));
    if (corrected_seen != corrected_expected)
      fail($sformatf("ev_corrected %0d times, expected %0d", corrected_seen, corrected_expected));
    if (uncorrectable_seen != uncorrectable_expected)
      fail($sformatf("ev_uncorrectable %0d times, expected %0d", uncorrectable_seen, uncorrectable_expected));
    if (merged_seen < merged_expected_min || merged_seen > merged_expected_max)
      fail($sformatf("ev_merged %0d times, expected %0d to %0d", merged_seen, merged_expected_min, merged_expected_max));
    if (entries_freed != entries_allocated)
      fail($sformatf("pk_free freed %0d entries of %0d", entries_freed, entries_allocated));

    $display("test %s: %0d results, %0d replays, %0d late, %0d merged, %0d corrected, %0d uncorrectable, %0d cycles",
             test_name, results, replays, late_results, merged_seen, corrected_seen, uncorrectable_seen, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", failures, test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    repeat (MAX_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
