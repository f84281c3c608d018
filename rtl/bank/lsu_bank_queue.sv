// ============================================================================
// lsu_bank_queue.sv: access queue and pick loop
// ============================================================================

module lsu_bank_queue
  import lsu_pkg::*;
#(
  parameter int ENTRIES     = QUEUE_ENTRIES,
  parameter int INDEX_BITS  = 5
) (
  input  logic                  clk,
  input  logic                  reset,

  // Allocation register
  input  logic [1:0]            alloc_valid,
  input  logic                  alloc_late,
  input  logic [LINE_BITS-1:0]  alloc_line,
  input  logic                  alloc_tag_valid,
  input  logic                  alloc_tag_hit,
  input  logic [WAY_BITS-1:0]   alloc_tag_way,

  // Tag result register
  input  logic [1:0]            tag_valid,
  input  logic [1:0]            tag_hit,
  input  logic [WAY_BITS-1:0]   tag_way0,
  input  logic [WAY_BITS-1:0]   tag_way1,

  // Grant register
  input  logic [1:0]            grant_valid,

  // Array writes and store holds in this cycle
  input  logic                  write_valid,
  input  logic                  write_fill,
  input  logic [SET_BITS-1:0]   write_set,
  input  logic [WAY_BITS-1:0]   write_way,
  input  logic                  store_read,
  input  logic                  hold_valid,
  input  logic [SET_BITS-1:0]   hold_set,
  input  logic [WAY_BITS-1:0]   hold_way,

  // Free entries for the payload write
  output logic [INDEX_BITS-1:0] free_index0,
  output logic [INDEX_BITS-1:0] free_index1,

  // Pick
  output logic [1:0]            pick_valid,
  output logic [1:0]            pick_replay,
  output logic [1:0]            pick_late,
  output logic                  pick_swap,
  output logic                  pick_merged,
  output logic [1:0]            payload_read,
  output logic [INDEX_BITS-1:0] payload_index0,
  output logic [INDEX_BITS-1:0] payload_index1,
  output logic                  data_read,
  output logic [3:0]            data_array,
  output logic [SET_BITS-1:0]   read_set,
  output logic [WAY_BITS-1:0]   read_way,

  // Pick status
  output logic [1:0]            pk_free,
  output logic [1:0]            pk_late,
  output logic                  pk_pair
);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]                valid_q;
  logic [ENTRIES-1:0]                late_q;
  logic [ENTRIES-1:0]                replay_q;
  logic [ENTRIES-1:0]                copy0_q;
  logic [ENTRIES-1:0]                copy1_q;
  logic [ENTRIES-1:0]                slot_q;
  logic [ENTRIES-1:0]                wait_q;
  logic [ENTRIES-1:0]                now_q;
  logic [ENTRIES-1:0][WAY_BITS-1:0]  way_q;
  logic [ENTRIES-1:0][LINE_BITS-1:0] line_q;
  logic                              pair_wait_q;
  logic                              pair_now_q;

  // Row e, bit f: entry f is older than entry e, or loads the same line
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;
  logic [ENTRIES-1:0][ENTRIES-1:0]   same;

  // Set and data array of each entry
  logic [ENTRIES-1:0][SET_BITS-1:0]  set_q;
  logic [ENTRIES-1:0][3:0]           array_onehot_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign set_q[e]          = line_q[e][SET_BITS-1:0];
    assign array_onehot_q[e] = 4'b0001 << way_q[e][2:1];
  end

  // --------------------------------------------------------------------------
  // Free entry selection
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] free_rest;
  logic [ENTRIES-1:0] free_second;
  logic               alloc_single;
  logic               alloc_pair;
  logic [ENTRIES-1:0] alloc_first;
  logic [ENTRIES-1:0] alloc_second;
  logic [ENTRIES-1:0] alloc;

  assign free = ~valid_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_first[e] = free[e] & ~(|(free & ((ENTRIES)'(1 << e) - 1'b1)));
    end
  end

  assign free_rest = free & ~free_first;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_second[e] = free_rest[e] & ~(|(free_rest & ((ENTRIES)'(1 << e) - 1'b1)));
    end
  end

  assign alloc_single = alloc_valid[0];
  assign alloc_pair   = alloc_valid[0] & alloc_valid[1];
  assign alloc_first  = free_first & {ENTRIES{alloc_single}};
  assign alloc_second = free_second & {ENTRIES{alloc_pair}};
  assign alloc        = alloc_first | alloc_second;

  always_comb begin
    free_index0 = '0;
    free_index1 = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_index0 = free_index0 | (INDEX_BITS'(e) & {INDEX_BITS{free_first[e]}});
      free_index1 = free_index1 | (INDEX_BITS'(e) & {INDEX_BITS{free_second[e]}});
    end
  end

  // --------------------------------------------------------------------------
  // Allocation compare
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] line_match;
  logic               alloc_snoop;
  logic               alloc_replay;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_match[e] = (line_q[e] == alloc_line);
    end
  end

  // A late allocation carries a tag result that the tag block gave before
  // a fill in this cycle, so the fill replays it like a queued entry. A
  // late allocation without a tag result is replayed, as nothing else would
  // ever supply one.
  assign alloc_snoop  = write_fill
                      & (alloc_line[SET_BITS-1:0] == write_set)
                      & (alloc_tag_way == write_way);
  assign alloc_replay = alloc_late & (~alloc_tag_valid | ~alloc_tag_hit | alloc_snoop);

  // --------------------------------------------------------------------------
  // Age and same-line matrices
  // --------------------------------------------------------------------------

  // One flop per pair of entries. The first entry of a pair allocation is
  // always the lower index, so it is the older of the two.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      logic older_q;
      logic same_q;

      always_ff @(posedge clk) begin
        if (alloc[j]) begin
          older_q <= 1'b1;
        end else if (alloc[i]) begin
          older_q <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (alloc[i] & alloc[j]) begin
          same_q <= 1'b1;
        end else if (alloc[i]) begin
          same_q <= line_match[j];
        end else if (alloc[j]) begin
          same_q <= line_match[i];
        end
      end

      assign older[j][i] = older_q;
      assign older[i][j] = ~older_q;
      assign same[i][j]  = same_q;
      assign same[j][i]  = same_q;
    end

    assign older[i][i] = 1'b0;
    assign same[i][i]  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  logic [1:0]                       tag_ok;
  logic [1:0]                       tag_write_match;
  logic [1:0]                       tag_hold_match;
  logic [ENTRIES-1:0]               replay;
  logic [ENTRIES-1:0][WAY_BITS-1:0] way;
  logic [ENTRIES-1:0]               write_set_match;
  logic [ENTRIES-1:0]               write_array_match;
  logic [ENTRIES-1:0]               hold_match;
  logic [ENTRIES-1:0]               blocked;
  logic [ENTRIES-1:0]               snoop;
  logic [ENTRIES-1:0]               ready;
  logic                             grant_one;
  logic                             grant_two;

  assign grant_one = grant_valid[0];
  assign grant_two = grant_valid[0] & grant_valid[1];

  // An entry in its on-time pick cycle takes its tag result from the tag
  // result register. One that gets no result there is replayed.
  assign tag_ok          = tag_valid & tag_hit;
  assign tag_write_match = {tag_way1[2:1] == write_way[2:1], tag_way0[2:1] == write_way[2:1]};
  assign tag_hold_match  = {tag_way1 == hold_way, tag_way0 == hold_way};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      replay[e] = replay_q[e] | (now_q[e] & ~tag_ok[slot_q[e]]);
      way[e]    = now_q[e] ? (slot_q[e] ? tag_way1 : tag_way0) : way_q[e];
    end
  end

  // Array conflicts
  for (genvar e = 0; e < ENTRIES; e++) begin : g_array
    // A generate loop, because Icarus takes no part select of an element
    // indexed by a procedural loop variable.
    assign write_array_match[e] = now_q[e] ? tag_write_match[slot_q[e]]
                                           : (way_q[e][2:1] == write_way[2:1]);
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_set_match[e]   = (set_q[e] == write_set);
      hold_match[e]        = (set_q[e] == hold_set)
                           & (now_q[e] ? tag_hold_match[slot_q[e]] : (way_q[e] == hold_way));
      blocked[e]           = store_read
                           | (write_valid & (write_set_match[e] | write_array_match[e]))
                           | (hold_valid & hold_match[e]);
      ready[e]             = valid_q[e]
                           & (now_q[e] | (late_q[e] & grant_one))
                           & (replay[e] | ~blocked[e]);
    end
  end

  // Fill snoop: the way is unknown in the flops until the end of the
  // on-time pick cycle.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      snoop[e] = valid_q[e]
               & write_fill
               & write_set_match[e]
               & (wait_q[e] | now_q[e] | (way_q[e] == write_way));
    end
  end

  // --------------------------------------------------------------------------
  // Pick loop
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]    first;
  logic [ENTRIES-1:0]    first_data;
  logic                  first_valid;
  logic                  first_replay;
  logic                  first_copy0;
  logic                  first_late;
  logic [SET_BITS-1:0]   first_set;
  logic [WAY_BITS-1:0]   first_way;
  logic [INDEX_BITS-1:0] first_index;

  lsu_bank_age_select #(
    .ENTRIES (ENTRIES)
  ) u_first (
    .request (ready),
    .older   (older),
    .grant   (first)
  );

  assign first_valid = |ready;

  always_comb begin
    first_replay = 1'b0;
    first_copy0  = 1'b0;
    first_late   = 1'b0;
    first_set    = '0;
    first_way    = '0;
    first_index  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_replay = first_replay | (first[e] & replay[e]);
      first_copy0  = first_copy0 | (first[e] & copy0_q[e]);
      first_late   = first_late | (first[e] & late_q[e]);
      first_set    = first_set | (set_q[e] & {SET_BITS{first[e]}});
      first_way    = first_way | (way[e] & {WAY_BITS{first[e]}});
      first_index  = first_index | (INDEX_BITS'(e) & {INDEX_BITS{first[e]}});
    end
  end

  // The second result is found beside the first rather than after it, to
  // keep one age selection in the loop. In an on-time pair cycle it is the
  // tail of the pair, picked with the head whatever their tag results, so
  // that a miss in either still returns in its own slot. With two grants it
  // is the partner of the oldest late entry, chosen in the cycles before.
  logic [ENTRIES-1:0]    pair_head;
  logic [ENTRIES-1:0]    pair_tail;
  logic                  head_ready;
  logic                  pair_second;
  logic [ENTRIES-1:0]    lead_q;
  logic [ENTRIES-1:0]    lead_ahead_q;
  logic                  lead_copy0_q;
  logic [ENTRIES-1:0]    partner_q;
  logic                  lead_first;
  logic                  grant_second;
  logic [ENTRIES-1:0]    second;
  logic                  second_valid;
  logic                  second_replay;
  logic                  second_late;
  logic                  second_copy1;
  logic [INDEX_BITS-1:0] second_index;

  assign pair_head   = now_q & ~slot_q;
  assign pair_tail   = now_q & slot_q;
  assign head_ready  = |(pair_head & ready);
  assign pair_second = pair_now_q & ~grant_one & head_ready;

  // An on-time entry that missed its pick can be older than the lead, so
  // the lead must also be the oldest ready entry.
  assign lead_first   = (|(lead_q & ready)) & ~(|(lead_ahead_q & ready));
  assign grant_second = grant_two & lead_first;

  assign second = ready & ((pair_tail & {ENTRIES{pair_second}}) | (partner_q & {ENTRIES{grant_second}}));

  always_comb begin
    second_replay = 1'b0;
    second_late   = 1'b0;
    second_index  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      second_replay = second_replay | (second[e] & replay[e]);
      second_late   = second_late | (second[e] & late_q[e]);
      second_index  = second_index | (INDEX_BITS'(e) & {INDEX_BITS{second[e]}});
    end
  end

  assign second_valid = |second;

  // The first result reads copy 0 whenever it holds its payload there, and
  // the second reads the other copy. Without a second result both copies
  // are read at the first result's entry.
  assign second_copy1   = pair_second | lead_copy0_q;
  assign payload_read   = {2{first_valid}};
  assign payload_index0 = (second_valid & ~second_copy1) ? second_index : first_index;
  assign payload_index1 = (second_valid & second_copy1) ? second_index : first_index;
  assign pick_swap      = second_valid ? ~second_copy1 : ~first_copy0;

  // Where the head of an on-time pair is a replay and its tail a hit, the
  // data read follows the tail's way in the tag result register. The array
  // select is taken from each entry's way, to keep a decoder out of the loop.
  logic tail_read;

  assign first_data = first & ~replay;
  assign tail_read  = first_replay & second_valid & ~second_replay;

  logic [3:0]              tag_array0;
  logic [3:0]              tag_array1;
  logic [ENTRIES-1:0][3:0] array_select;

  assign tag_array0 = 4'b0001 << tag_way0[2:1];
  assign tag_array1 = 4'b0001 << tag_way1[2:1];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      array_select[e] = now_q[e] ? (slot_q[e] ? tag_array1 : tag_array0) : array_onehot_q[e];
    end
  end

  always_comb begin
    data_array = tail_read ? tag_array1 : 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      data_array = data_array | (array_select[e] & {4{first_data[e]}});
    end
  end

  assign data_read   = (|first_data) | tail_read;
  assign read_set    = first_set;
  assign read_way    = first_replay ? tag_way1 : first_way;
  assign pick_valid  = {second_valid, first_valid};
  assign pick_replay = {second_replay, first_replay};
  assign pick_late   = {second_late, first_late};
  assign pick_merged = first_valid & ~first_replay & second_valid & ~second_replay;

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] picked;

  assign picked = first | second;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q     <= '0;
      wait_q      <= '0;
      now_q       <= '0;
      pair_wait_q <= 1'b0;
      pair_now_q  <= 1'b0;
    end else begin
      valid_q     <= alloc | (valid_q & ~picked);
      wait_q      <= alloc & {ENTRIES{~alloc_late}};
      now_q       <= wait_q;
      pair_wait_q <= alloc_pair & ~alloc_late;
      pair_now_q  <= pair_wait_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc[e]) begin
        late_q[e]   <= alloc_late;
        replay_q[e] <= alloc_replay;
        way_q[e]    <= alloc_tag_way;
        line_q[e]   <= alloc_line;
        copy1_q[e]  <= ~alloc_pair | alloc_second[e];
      end else begin
        late_q[e]   <= late_q[e] | now_q[e];
        replay_q[e] <= replay[e] | snoop[e];
        way_q[e]    <= way[e];
      end
    end
  end

  // Payload copy and pair slot
  for (genvar e = 0; e < ENTRIES; e++) begin : g_copy
    if (e == 0) begin : g_lowest
      // Entry 0 is never the second free entry, so it takes copy 0 and slot 0.
      assign copy0_q[e] = 1'b1;
      assign slot_q[e]  = 1'b0;
    end else begin : g_other
      always_ff @(posedge clk) begin
        if (alloc[e]) begin
          copy0_q[e] <= ~alloc_second[e];
          slot_q[e]  <= alloc_second[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge partner and pick status
  // --------------------------------------------------------------------------

  // The oldest late entry is the first result of a pick with two grants,
  // so its partner is chosen ahead of that pick and reported on pk_pair.
  // The oldest entry is registered, then its partner, to keep each step to
  // one age selection. Replay state is taken as it will be in the cycle of
  // the pick.
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] replay_next;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0] oldest_q;
  logic [ENTRIES-1:0] ahead_q;
  logic               oldest_waiting;
  logic               oldest_replay;
  logic               oldest_copy0;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] partner;
  logic [1:0]         late_count;

  assign waiting     = valid_q & late_q;
  assign replay_next = replay | snoop;

  lsu_bank_age_select #(
    .ENTRIES (ENTRIES)
  ) u_oldest (
    .request (waiting),
    .older   (older),
    .grant   (oldest)
  );

  // Entries older than the oldest late entry
  always_comb begin
    ahead = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      ahead = ahead | (older[e] & {ENTRIES{oldest[e]}});
    end
  end

  always_ff @(posedge clk) begin
    oldest_q <= oldest;
    ahead_q  <= ahead & valid_q;
  end

  // Partner of the registered oldest entry
  assign oldest_waiting = |(oldest_q & waiting);
  assign oldest_replay  = |(oldest_q & replay_next);
  assign oldest_copy0   = |(oldest_q & copy0_q);

  always_comb begin
    for (int f = 0; f < ENTRIES; f++) begin
      match[f] = oldest_waiting
               & waiting[f]
               & (|(oldest_q & same[f]))
               & (oldest_copy0 ? copy1_q[f] : copy0_q[f])
               & (replay_next[f] == oldest_replay);
    end
  end

  lsu_bank_age_select #(
    .ENTRIES (ENTRIES)
  ) u_partner (
    .request (match),
    .older   (older),
    .grant   (partner)
  );

  always_ff @(posedge clk) begin
    lead_q       <= oldest_q;
    lead_ahead_q <= ahead_q;
    lead_copy0_q <= oldest_copy0;
  end

  // Late count, a tree of adders saturating at 3. Node n adds nodes 2n+1
  // and 2n+2, and the leaves are the entries.
  localparam int LEAVES = 32;

  function automatic logic [1:0] saturate(logic [1:0] a, logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  logic [2*LEAVES-2:0][1:0] count;

  for (genvar n = 0; n < LEAVES; n++) begin : g_leaf
    if (n < ENTRIES) begin : g_entry
      assign count[LEAVES-1+n] = {1'b0, waiting[n]};
    end else begin : g_empty
      assign count[LEAVES-1+n] = 2'd0;
    end
  end

  for (genvar n = 0; n < LEAVES - 1; n++) begin : g_node
    assign count[n] = saturate(count[2*n+1], count[2*n+2]);
  end

  assign late_count = count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      partner_q <= '0;
      pk_free   <= 2'd0;
      pk_late   <= 2'd0;
      pk_pair   <= 1'b0;
    end else begin
      partner_q <= partner;
      pk_free   <= {1'b0, first_valid} + {1'b0, second_valid};
      pk_late   <= late_count;
      pk_pair   <= |partner;
    end
  end

endmodule
