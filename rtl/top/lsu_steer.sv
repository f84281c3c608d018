// ============================================================================
// lsu_steer.sv: bank steering, credits and conflict buffers
// ============================================================================

module lsu_steer
  import lsu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [4:0]                          late_limit,

  // VA registers and tag registers of the lanes
  input  logic [LANES-1:0]                    va_live,
  input  logic [LANES-1:0]                    va_fresh,
  input  logic [LANES-1:0][BANKS-1:0]         va_bank,
  input  logic [LANES-1:0][VA_BITS-1:0]       va,
  input  logic [LANES-1:0][VA_BITS-1:0]       agu_va,
  input  logic [LANES-1:0][DST_BITS-1:0]      va_dst,
  input  logic [LANES-1:0][ROB_BITS-1:0]      va_rob,
  input  logic [LANES-1:0][OP_BITS-1:0]       va_op,
  input  logic [LANES-1:0]                    tag_hit,
  input  logic [LANES-1:0][WAY_BITS-1:0]      tag_way,
  output logic [LANES-1:0]                    stall,

  // Slot control
  input  logic [BANKS-1:0]                    divert,
  input  logic [LANES-1:0]                    hold_va,
  output logic [LANES-1:0]                    lane_alloc,
  output logic [LANES-1:0]                    lane_on_track,
  output logic [BANKS-1:0]                    bank_alloc,
  output logic [BANKS-1:0]                    buffer_take,

  // Fill register
  input  logic                                fill_valid,
  input  logic [SET_BITS-1:0]                 fill_set,
  input  logic [WAY_BITS-1:0]                 fill_way,

  // Allocation bus
  output logic [BANKS-1:0][1:0]               al_valid,
  output logic [BANKS-1:0]                    al_late,
  output logic [BANKS-1:0][LINE_BITS-1:0]     al_line,
  output logic [BANKS-1:0][PAYLOAD_BITS-1:0]  al_payload0,
  output logic [BANKS-1:0][PAYLOAD_BITS-1:0]  al_payload1,
  output logic [BANKS-1:0]                    al_tag_valid,
  output logic [BANKS-1:0]                    al_tag_hit,
  output logic [BANKS-1:0][WAY_BITS-1:0]      al_tag_way,

  // Tag result bus
  output logic [BANKS-1:0][1:0]               tw_valid,
  output logic [BANKS-1:0][1:0]               tw_hit,
  output logic [BANKS-1:0][WAY_BITS-1:0]      tw_way0,
  output logic [BANKS-1:0][WAY_BITS-1:0]      tw_way1,

  // Freed queue entries
  input  logic [BANKS-1:0][1:0]               pk_free
);

  localparam int CREDIT_BITS = $clog2(QUEUE_ENTRIES + 3);

  // Where a lane's load went, kept until its tag result is in the tag register
  typedef struct packed {
    logic       alloc;
    logic       buffered;
    logic [2:0] bank;
    logic       slot;
  } record_t;

  logic [2:0]                              lane_order;
  logic [LANES-1:0][LANES-1:0]             precedes;
  logic [LANES-1:0]                        moved;
  logic [LANES-1:0][LANES-1:0]             same_bank;
  logic [LANES-1:0][LANES-1:0]             same_bank_next;
  logic [LANES-1:0][LANES-1:0]             same_word;
  logic [LANES-1:0]                        held;
  logic [LANES-1:0][LINE_BITS-1:0]         lane_line;
  payload_t [LANES-1:0]                    lane_payload;
  logic [BANKS-1:0][LANES-1:0]             request;

  logic [BANKS-1:0][CREDIT_BITS-1:0]       credit;
  logic [BANKS-1:0]                        credit_one;
  logic [BANKS-1:0]                        credit_two;
  logic [BANKS-1:0][1:0]                   free_q;
  logic [BANKS-1:0][1:0]                   used;
  logic [BANKS-1:0][1:0]                   used_q;

  logic [LANES-1:0]                        lane_credit_one;
  logic [LANES-1:0]                        lane_credit_two;
  logic [LANES-1:0]                        lane_full;
  logic [LANES-1:0]                        lane_empty;
  logic [LANES-1:0]                        lane_head;
  logic [LANES-1:0]                        lane_divert;
  logic [LANES-1:0]                        lane_first_entry;
  logic [LANES-1:0]                        lane_winner;
  logic [LANES-1:0]                        lane_partner;
  logic [LANES-1:0]                        lane_loser;
  logic [LANES-1:0]                        lane_buffered;
  logic [LANES-1:0]                        lane_second;
  logic [LANES-1:0]                        lane_upper;
  logic [BANKS-1:0]                        buffer_full;
  logic [BANKS-1:0]                        buffer_first_bank;
  logic [BANKS-1:0]                        head_due;
  logic [BANKS-1:0]                        buffer_empty;
  logic [BANKS-1:0][LANES-1:0]             winner;
  logic [BANKS-1:0][LANES-1:0]             allocated;
  logic [BANKS-1:0][LANES-1:0]             slot0;
  logic [BANKS-1:0][LANES-1:0]             slot1;
  logic [BANKS-1:0][1:0][LANES-1:0]        insert_lane;
  logic [BANKS-1:0]                        take;
  logic [BANKS-1:0]                        single;
  logic [BANKS-1:0]                        pair;

  logic [BANKS-1:0]                        buffer_first_entry;
  logic [BANKS-1:0][1:0]                   buffer_tag_write;
  logic [BANKS-1:0][1:0]                   buffer_tag_hit;
  logic [BANKS-1:0][1:0][WAY_BITS-1:0]     buffer_tag_way;
  logic [BANKS-1:0][1:0]                   buffer_occupied;
  logic [BANKS-1:0]                        head_ready;
  logic [BANKS-1:0][LINE_BITS-1:0]         head_line;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0]      head_payload;
  logic [BANKS-1:0]                        head_hit;
  logic [BANKS-1:0][WAY_BITS-1:0]          head_way;

  record_t [LANES-1:0]                     record_now;
  record_t [LANES-1:0]                     record_first;
  record_t [LANES-1:0]                     record_second;
  logic [BANKS-1:0][1:0][LANES-1:0]        tw_select;

  // ==========================================================================
  // Lane order
  // ==========================================================================

  // The lanes are kept in a priority order, lane 0 first after reset. At
  // the end of each cycle the lanes whose loads left the VA register move
  // behind the others, so a stalled or idle lane only gains priority. Bits
  // 0, 1 and 2 of lane_order say that lane 0 precedes 1, 0 precedes 2 and 1
  // precedes 2.
  assign moved = lane_alloc | lane_buffered;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_order <= 3'b111;
    end else begin
      if (moved[0] != moved[1]) begin
        lane_order[0] <= moved[1];
      end
      if (moved[0] != moved[2]) begin
        lane_order[1] <= moved[2];
      end
      if (moved[1] != moved[2]) begin
        lane_order[2] <= moved[2];
      end
    end
  end

  assign precedes[0] = {lane_order[1], lane_order[0], 1'b0};
  assign precedes[1] = {lane_order[2], 1'b0, !lane_order[0]};
  assign precedes[2] = {1'b0, !lane_order[2], !lane_order[1]};

  // ==========================================================================
  // Lane relations
  // ==========================================================================

  // Bank and word matches between lanes are formed for the addresses that
  // the VA registers will hold: the AGU sum, or the held address of a
  // stalled lane. The bank match is selected by the stall at once. For the
  // word match every pairing is compared and registered with the stalls,
  // and the selection is made in the steering cycle, so the late stall
  // never reaches the wide compare.
  for (genvar n = 0; n < LANES; n++) begin : g_next
    for (genvar m = 0; m < LANES; m++) begin : g_match
      if (m == n) begin : g_self
        assign same_bank_next[n][m] = 1'b0;
        assign same_word[n][m]      = 1'b0;
      end else begin : g_other
        logic [2:0] bank_n;
        logic [2:0] bank_m;

        assign bank_n               = stall[n] ? va[n][5:3] : agu_va[n][5:3];
        assign bank_m               = stall[m] ? va[m][5:3] : agu_va[m][5:3];
        assign same_bank_next[n][m] = bank_n == bank_m;

        if (n < m) begin : g_word
          logic word_moving;
          logic word_held_m;
          logic word_held_n;
          logic word_kept;

          always_ff @(posedge clk) begin
            word_moving <= agu_va[n][VA_BITS-1:3] == agu_va[m][VA_BITS-1:3];
            word_held_m <= agu_va[n][VA_BITS-1:3] == va[m][VA_BITS-1:3];
            word_held_n <= va[n][VA_BITS-1:3] == agu_va[m][VA_BITS-1:3];
            word_kept   <= same_word[n][m];
          end

          always_comb begin
            case ({held[n], held[m]})
              2'b00:   same_word[n][m] = word_moving;
              2'b01:   same_word[n][m] = word_held_m;
              2'b10:   same_word[n][m] = word_held_n;
              default: same_word[n][m] = word_kept;
            endcase
          end
        end else begin : g_mirror
          assign same_word[n][m] = same_word[m][n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    same_bank <= same_bank_next;
    held      <= stall;
  end

  // Lane fields towards the banks
  for (genvar n = 0; n < LANES; n++) begin : g_fields
    assign lane_line[n]           = va[n][VA_BITS-1:6];
    assign lane_payload[n].lane   = 2'(n);
    assign lane_payload[n].offset = va[n][2:0];
    assign lane_payload[n].op     = va_op[n];
    assign lane_payload[n].rob    = va_rob[n];
    assign lane_payload[n].dst    = va_dst[n];
    for (genvar b = 0; b < BANKS; b++) begin : g_request
      assign request[b][n] = va_live[n] & va_bank[n][b];
    end
  end

  // ==========================================================================
  // Allocation, seen from each lane
  // ==========================================================================

  // A full buffer, or a head that has waited LATE_LIMIT cycles, takes the
  // bank's allocation before any lane
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      buffer_full[b]       = buffer_occupied[b] == 2'b11;
      buffer_empty[b]      = buffer_occupied[b] == 2'b00;
      buffer_first_bank[b] = buffer_full[b] | head_due[b];
    end
  end

  // With three lanes a lane has at most two others ahead of it in its bank.
  // The second of them joins the first as a pair when both load one word,
  // so the losers ahead of a lane follow from the lane relations alone.
  for (genvar n = 0; n < LANES; n++) begin : g_decide
    localparam int A = (n + 1) % LANES;
    localparam int B = (n + 2) % LANES;

    logic ahead_a;
    logic ahead_b;
    logic first;
    logic lane_priority;
    logic two_ahead;
    logic a_first;
    logic b_first;
    logic same_as_first;
    logic pair_ahead;
    logic buffer_first;
    logic go;
    logic take_here;
    logic room_one;
    logic room_two;
    logic losers_ahead_one;
    logic losers_ahead_two;

    // State of the lane's own bank
    assign lane_credit_one[n]  = (va_bank[n] & credit_one) != '0;
    assign lane_credit_two[n]  = (va_bank[n] & credit_two) != '0;
    assign lane_full[n]        = (va_bank[n] & buffer_full) != '0;
    assign lane_priority       = (va_bank[n] & buffer_first_bank) != '0;
    assign lane_empty[n]       = (va_bank[n] & buffer_empty) != '0;
    assign lane_head[n]        = (va_bank[n] & head_ready) != '0;
    assign lane_divert[n]      = (va_bank[n] & divert) != '0;
    assign lane_first_entry[n] = (va_bank[n] & buffer_first_entry) != '0;

    // Other lanes ahead in the same bank
    assign ahead_a    = va_live[A] & same_bank[n][A] & precedes[A][n];
    assign ahead_b    = va_live[B] & same_bank[n][B] & precedes[B][n];
    assign first      = !ahead_a & !ahead_b;
    assign two_ahead  = ahead_a & ahead_b;
    assign a_first    = ahead_a & !(ahead_b & precedes[B][A]);
    assign b_first    = ahead_b & !(ahead_a & precedes[A][B]);
    assign pair_ahead = same_word[A][B];

    assign buffer_first = lane_priority & lane_head[n] & lane_credit_one[n];
    assign go           = lane_credit_one[n] & !buffer_first & !lane_divert[n];
    assign take_here    = buffer_first | (lane_divert[n] & lane_head[n] & lane_credit_one[n]);

    // Same word as the first lane of the bank, and no earlier lane joined it
    assign same_as_first = (a_first & same_word[n][A]) | (b_first & same_word[n][B]);

    assign lane_winner[n]  = va_live[n] & go & first;
    assign lane_partner[n] = va_live[n] & go & lane_credit_two[n] & !first & same_as_first
                           & !(two_ahead & pair_ahead);
    assign lane_loser[n]   = va_live[n] & !lane_winner[n] & !lane_partner[n];

    // With no allocation every lane ahead is a loser. Otherwise only the
    // middle one of two lanes ahead can be, unless it joined the first.
    assign losers_ahead_one = go ? (two_ahead & !(lane_credit_two[n] & pair_ahead)) : !first;
    assign losers_ahead_two = !go & two_ahead;

    assign room_one = !lane_full[n] | take_here;
    assign room_two = lane_empty[n] | (!lane_full[n] & take_here);

    assign lane_buffered[n] = lane_loser[n] & !losers_ahead_two & (losers_ahead_one ? room_two : room_one);
    assign lane_second[n]   = losers_ahead_one;
    assign stall[n]         = (lane_loser[n] & !lane_buffered[n]) | hold_va[n];

    // Slot 1 of a pair is its upper lane
    assign lane_upper[n] = ((n > A) & lane_alloc[A] & same_bank[n][A])
                         | ((n > B) & lane_alloc[B] & same_bank[n][B]);
  end

  // Lane results
  assign lane_alloc    = lane_winner | lane_partner;
  assign lane_on_track = lane_alloc & va_fresh;

  // ==========================================================================
  // Per bank
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] in_bank;
    logic             any_request;

    assign in_bank     = {va_bank[2][b], va_bank[1][b], va_bank[0][b]};
    assign any_request = (request[b] != '0) & !divert[b];

    assign winner[b]         = lane_winner & in_bank;
    assign allocated[b]      = lane_alloc & in_bank;
    assign insert_lane[b][0] = lane_buffered & ~lane_second & in_bank;
    assign insert_lane[b][1] = lane_buffered & lane_second & in_bank;

    assign single[b] = winner[b] != '0;
    assign pair[b]   = (lane_partner & in_bank) != '0;
    assign take[b]   = head_ready[b] & credit_one[b] & (buffer_first_bank[b] | !any_request);

    // Slot 0 is the lower lane of a pair
    assign slot0[b][0] = allocated[b][0];
    assign slot0[b][1] = allocated[b][1] & !allocated[b][0];
    assign slot0[b][2] = allocated[b][2] & !allocated[b][1] & !allocated[b][0];
    assign slot1[b]    = allocated[b] & ~slot0[b];

    assign bank_alloc[b]  = single[b];
    assign buffer_take[b] = take[b];

    // Allocation bus, with the winner's line for both lanes of a pair
    assign al_valid[b]     = {pair[b], single[b] | take[b]};
    assign al_late[b]      = take[b];
    assign al_line[b]      = ({LINE_BITS{take[b]}}         & head_line[b])
                           | ({LINE_BITS{winner[b][0]}}    & lane_line[0])
                           | ({LINE_BITS{winner[b][1]}}    & lane_line[1])
                           | ({LINE_BITS{winner[b][2]}}    & lane_line[2]);
    assign al_payload0[b]  = ({PAYLOAD_BITS{take[b]}}      & head_payload[b])
                           | ({PAYLOAD_BITS{slot0[b][0]}}  & lane_payload[0])
                           | ({PAYLOAD_BITS{slot0[b][1]}}  & lane_payload[1])
                           | ({PAYLOAD_BITS{slot0[b][2]}}  & lane_payload[2]);
    assign al_payload1[b]  = ({PAYLOAD_BITS{slot1[b][1]}}  & lane_payload[1])
                           | ({PAYLOAD_BITS{slot1[b][2]}}  & lane_payload[2]);
    assign al_tag_valid[b] = take[b];
    assign al_tag_hit[b]   = take[b] & head_hit[b];
    assign al_tag_way[b]   = head_way[b];

    // Credits lag by the allocations of the previous cycle, which are taken
    // off at the start of the next one. The flags for the next cycle are
    // formed for each allocation count, so the late allocation only selects
    // one of them.
    logic [CREDIT_BITS-1:0] kept;

    assign used[b] = pair[b] ? 2'd2 : (single[b] | take[b]) ? 2'd1 : 2'd0;
    assign kept    = credit[b] - CREDIT_BITS'(used_q[b]) + CREDIT_BITS'(free_q[b]);

    always_ff @(posedge clk) begin
      if (rst) begin
        free_q[b]     <= '0;
        credit[b]     <= CREDIT_BITS'(QUEUE_ENTRIES);
        used_q[b]     <= '0;
        credit_one[b] <= 1'b1;
        credit_two[b] <= 1'b1;
      end else begin
        free_q[b] <= pk_free[b];
        credit[b] <= kept;
        used_q[b] <= used[b];
        case (used[b])
          2'd2: begin
            credit_one[b] <= kept > CREDIT_BITS'(2);
            credit_two[b] <= kept > CREDIT_BITS'(3);
          end
          2'd1: begin
            credit_one[b] <= kept > CREDIT_BITS'(1);
            credit_two[b] <= kept > CREDIT_BITS'(2);
          end
          default: begin
            credit_one[b] <= kept > CREDIT_BITS'(0);
            credit_two[b] <= kept > CREDIT_BITS'(1);
          end
        endcase
      end
    end

    // Cycles the buffer head has waited with its tag result known. The
    // compare is made a cycle ahead, so the steering sees a register, and
    // with LATE_LIMIT at 0 the head goes first from its second such cycle.
    // The flag holds until the head leaves, so the count may wrap.
    logic [4:0] head_wait;
    logic [5:0] head_wait_next;

    assign head_wait_next = 6'(head_wait) + 6'd1;

    always_ff @(posedge clk) begin
      if (rst || take[b] || !head_ready[b]) begin
        head_wait   <= '0;
        head_due[b] <= 1'b0;
      end else begin
        head_wait   <= head_wait_next[4:0];
        head_due[b] <= head_due[b] | (head_wait_next >= 6'(late_limit));
      end
    end

    // Conflict buffer
    lsu_conflict_buffer u_buffer (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .insert_lane        (insert_lane[b]),
      .lane_line          (lane_line),
      .lane_payload       (lane_payload),
      .insert_first_entry (buffer_first_entry[b]),
      .tag_write          (buffer_tag_write[b]),
      .tag_hit            (buffer_tag_hit[b]),
      .tag_way            (buffer_tag_way[b]),
      .fill_valid         (fill_valid),
      .fill_set           (fill_set),
      .fill_way           (fill_way),
      .take               (take[b]),
      .occupied           (buffer_occupied[b]),
      .head_ready         (head_ready[b]),
      .head_line          (head_line[b]),
      .head_payload       (head_payload[b]),
      .head_hit           (head_hit[b]),
      .head_way           (head_way[b])
    );

    // Tag results of on-time slots, decoded one cycle ahead of the tw_ bus
    for (genvar s = 0; s < 2; s++) begin : g_slot
      always_ff @(posedge clk) begin
        for (int n = 0; n < LANES; n++) begin
          if (rst) begin
            tw_select[b][s][n] <= 1'b0;
          end else begin
            tw_select[b][s][n] <= record_first[n].alloc & (record_first[n].bank == 3'(b))
                                & (record_first[n].slot == 1'(s));
          end
        end
      end
    end

    assign tw_valid[b] = {tw_select[b][1] != '0, tw_select[b][0] != '0};
    assign tw_hit[b]   = {(tw_select[b][1] & tag_hit) != '0, (tw_select[b][0] & tag_hit) != '0};
    assign tw_way0[b]  = ({WAY_BITS{tw_select[b][0][0]}} & tag_way[0])
                       | ({WAY_BITS{tw_select[b][0][1]}} & tag_way[1])
                       | ({WAY_BITS{tw_select[b][0][2]}} & tag_way[2]);
    assign tw_way1[b]  = ({WAY_BITS{tw_select[b][1][0]}} & tag_way[0])
                       | ({WAY_BITS{tw_select[b][1][1]}} & tag_way[1])
                       | ({WAY_BITS{tw_select[b][1][2]}} & tag_way[2]);

    // Tag results of buffered loads
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [LANES-1:0] from_lane;
      for (genvar n = 0; n < LANES; n++) begin : g_lane
        assign from_lane[n] = record_second[n].buffered & (record_second[n].bank == 3'(b))
                            & (record_second[n].slot == 1'(e));
      end
      assign buffer_tag_write[b][e] = from_lane != '0;
      assign buffer_tag_hit[b][e]   = (from_lane & tag_hit) != '0;
      assign buffer_tag_way[b][e]   = ({WAY_BITS{from_lane[0]}} & tag_way[0])
                                    | ({WAY_BITS{from_lane[1]}} & tag_way[1])
                                    | ({WAY_BITS{from_lane[2]}} & tag_way[2]);
    end
  end

  // ==========================================================================
  // Moves of this cycle, kept until the tag results arrive
  // ==========================================================================

  for (genvar n = 0; n < LANES; n++) begin : g_record
    assign record_now[n].alloc    = lane_alloc[n];
    assign record_now[n].buffered = lane_buffered[n];
    assign record_now[n].bank     = va[n][5:3];
    assign record_now[n].slot     = lane_alloc[n] ? lane_upper[n] : (lane_second[n] | lane_first_entry[n]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_first  <= '0;
      record_second <= '0;
    end else begin
      record_first  <= record_now;
      record_second <= record_first;
    end
  end

endmodule
