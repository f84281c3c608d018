// ============================================================================
// lsu_slot_control.sv: slot grants, throttle and cancel tracking
// ============================================================================

module lsu_slot_control
  import lsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic [4:0]                     late_limit,

  // Steering
  input  logic [LANES-1:0]               lane_alloc,
  input  logic [LANES-1:0]               lane_on_track,
  input  logic [BANKS-1:0]               bank_alloc,
  input  logic [BANKS-1:0]               buffer_take,
  output logic [BANKS-1:0]               divert,
  output logic [LANES-1:0]               hold_ready,
  output logic [LANES-1:0]               hold_va,
  output logic [LANES-1:0]               hold_va_next,

  // Issue acceptance
  input  logic [LANES-1:0]               accept,
  input  logic [LANES-1:0][DST_BITS-1:0] accept_dst,
  output logic [LANES-1:0]               accepted,

  // Result tags of the current cycle
  input  logic [LANES-1:0]               result_valid,
  input  logic [LANES-1:0]               result_replay,
  output logic [LANES-1:0]               wk_cancel,
  output logic [LANES-1:0][DST_BITS-1:0] wk_cancel_dst,

  // Bank status and grants
  input  logic [BANKS-1:0][1:0]          pk_late,
  input  logic [BANKS-1:0]               pk_pair,
  output logic [BANKS-1:0][1:0]          gr_valid,
  output logic [BANKS-1:0][1:0]          gr_lane0,
  output logic [BANKS-1:0][1:0]          gr_lane1
);

  // Acceptance to cancel, and on-time allocation to result tags
  localparam int ACCEPT_DEPTH = 7;
  localparam int TRACK_DEPTH  = 5;

  logic [LANES-1:0]                                 lane_alloc_q;
  logic [BANKS-1:0]                                 bank_alloc_q;
  logic [BANKS-1:0]                                 late_seen;
  logic [BANKS-1:0][1:0][1:0]                       flight;
  logic [BANKS-1:0][1:0]                            available;
  logic [BANKS-1:0]                                 pair_ready;
  logic [BANKS-1:0]                                 eligible;
  logic [BANKS-1:0]                                 pair_eligible;
  logic [2:0]                                       grant_pointer;
  logic [2:0]                                       start_next;
  logic [BANKS-1:0]                                 from_start;
  logic [BANKS-1:0][1:0]                            rank;
  logic [BANKS-1:0]                                 upper;
  logic [1:0]                                       upper_count;
  logic [LANES-1:0]                                 free_lanes;
  logic [1:0]                                       eligible_count;
  logic [1:0]                                       free_count;
  logic [2:0][1:0]                                  lane_of_rank;
  logic [BANKS-1:0]                                 grant_first;
  logic [BANKS-1:0]                                 grant_second;
  logic [BANKS-1:0][1:0]                            lane_first;

  logic [BANKS-1:0][4:0]                            starve;
  logic [BANKS-1:0]                                 trigger;
  logic                                             fire;
  logic [2:0]                                       fire_bank;
  logic [3:0]                                       throttle_stage;
  logic [2:0]                                       throttle_bank;
  logic [1:0]                                       throttle_lane;
  logic [LANES-1:0]                                 throttle_held;

  logic [LANES-1:0][ACCEPT_DEPTH-1:0]               accept_history;
  logic [LANES-1:0][ACCEPT_DEPTH-1:0][DST_BITS-1:0] dst_history;
  logic [LANES-1:0][TRACK_DEPTH-1:0]                track_history;

  // Saturating count of set bits
  function automatic logic [1:0] count3(input logic [BANKS-1:0] bits, input int upto);
    logic [2:0] sum;
    sum = '0;
    for (int i = 0; i < BANKS; i++) begin
      if (i < upto && bits[i] && sum != 3'd3) begin
        sum = sum + 3'd1;
      end
    end
    return sum[1:0];
  endfunction

  // ==========================================================================
  // Status of the previous cycle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_alloc_q <= '0;
      bank_alloc_q <= '0;
    end else begin
      lane_alloc_q <= lane_alloc;
      bank_alloc_q <= bank_alloc;
    end
  end

  // ==========================================================================
  // Late entries not yet served
  // ==========================================================================

  // pk_late counts the entries held during the cycle before it is driven, so
  // grants decided in the last three cycles are not in it yet. Those grants
  // are taken off before the count is registered, and the grants of the
  // cycle just decided are taken off when it is used.
  for (genvar b = 0; b < BANKS; b++) begin : g_late
    logic [2:0] pending;

    assign pending = 3'(gr_valid[b][0]) + 3'(gr_valid[b][1]) + 3'(flight[b][0]) + 3'(flight[b][1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        available[b]  <= '0;
        pair_ready[b] <= 1'b0;
        late_seen[b]  <= 1'b0;
        flight[b]     <= '0;
      end else begin
        available[b]  <= (3'(pk_late[b]) > pending) ? 2'(3'(pk_late[b]) - pending) : 2'd0;
        pair_ready[b] <= pk_pair[b] & (pk_late[b] > 2'd1) & (pending == 3'd0);
        late_seen[b]  <= pk_late[b] != 2'd0;
        flight[b][0]  <= 2'(gr_valid[b][0]) + 2'(gr_valid[b][1]);
        flight[b][1]  <= flight[b][0];
      end
    end

    assign eligible[b]      = (available[b] > 2'(gr_valid[b][0]) + 2'(gr_valid[b][1])) & !bank_alloc_q[b];
    assign pair_eligible[b] = eligible[b] & pair_ready[b] & (gr_valid[b] == 2'b00);
  end

  // ==========================================================================
  // Grants for slot d, decided in d-7 and driven in d-6
  // ==========================================================================

  // Banks rank in order from the start bank, which rotates each cycle and
  // is the throttled bank in the cycle of its grant. The rank of bank b is
  // the number of eligible banks ahead of it, counted in two parts when the
  // order wraps.
  assign start_next = throttle_stage[2] ? throttle_bank : grant_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_pointer <= '0;
      from_start    <= '1;
    end else begin
      grant_pointer <= grant_pointer + 3'd1;
      for (int b = 0; b < BANKS; b++) begin
        from_start[b] <= 3'(b) >= start_next;
      end
    end
  end

  assign upper          = eligible & from_start;
  assign upper_count    = count3(upper, BANKS);
  assign eligible_count = count3(eligible, BANKS);

  // Free lanes in lane order
  assign free_lanes      = ~lane_alloc_q;
  assign free_count      = 2'(free_lanes[0]) + 2'(free_lanes[1]) + 2'(free_lanes[2]);
  assign lane_of_rank[0] = free_lanes[0] ? 2'd0 : free_lanes[1] ? 2'd1 : 2'd2;
  assign lane_of_rank[1] = (free_lanes[0] & free_lanes[1]) ? 2'd1 : 2'd2;
  assign lane_of_rank[2] = 2'd2;

  // The k-th eligible bank takes the k-th free lane. A second lane goes only
  // to a lone eligible bank that reports a pair.
  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    logic [2:0] wrapped;

    assign wrapped  = 3'(upper_count) + 3'(count3(eligible, b));
    assign rank[b]  = from_start[b] ? count3(upper, b) : (wrapped > 3'd3 ? 2'd3 : wrapped[1:0]);

    assign grant_first[b]  = eligible[b] & (rank[b] < free_count);
    assign lane_first[b]   = lane_of_rank[rank[b]];
    assign grant_second[b] = pair_eligible[b] & (eligible_count == 2'd1) & (free_count > 2'd1);

    always_ff @(posedge clk) begin
      if (rst) begin
        gr_valid[b] <= '0;
      end else begin
        gr_valid[b] <= {grant_second[b], grant_first[b]};
      end
    end

    always_ff @(posedge clk) begin
      gr_lane0[b] <= lane_first[b];
      gr_lane1[b] <= lane_of_rank[1];
    end
  end

  // ==========================================================================
  // Starvation counters and throttle
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      trigger[b] = (late_limit != 5'd0) & (starve[b] >= late_limit);
    end
  end

  always_comb begin
    fire_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (trigger[b]) begin
        fire_bank = 3'(b);
      end
    end
  end

  assign fire = (throttle_stage == 4'd0) & (trigger != '0) & !rst;

  // A buffered load does not count here, because a buffer head that has
  // waited LATE_LIMIT cycles takes its bank's allocation from the lanes.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || !late_seen[b] || gr_valid[b] != 2'b00 || buffer_take[b]
          || (fire && fire_bank == 3'(b))) begin
        starve[b] <= '0;
      end else if (starve[b] != 5'd31) begin
        starve[b] <= starve[b] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      throttle_stage <= '0;
      throttle_lane  <= '0;
    end else begin
      throttle_stage <= {throttle_stage[2:0], fire};
      if (fire) begin
        throttle_lane <= (throttle_lane == 2'd2) ? 2'd0 : throttle_lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      throttle_bank <= fire_bank;
      throttle_held <= hold_ready;
    end
  end

  // Ready low in t, loads for the bank diverted in t+2, grant first in t+3.
  // The held lane's VA register also waits in t+2, because a load that was
  // held back in its issue or skid register would otherwise reach steering
  // then and take the slot that the throttle frees.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      hold_ready[n] = fire & (throttle_lane == 2'(n));
    end
  end

  assign hold_va_next = {LANES{throttle_stage[1]}} & throttle_held;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        divert[b] <= 1'b0;
      end else begin
        divert[b] <= throttle_stage[1] & (throttle_bank == 3'(b));
      end
    end
    if (rst) begin
      hold_va <= '0;
    end else begin
      hold_va <= hold_va_next;
    end
  end

  // ==========================================================================
  // Cancel tracking
  // ==========================================================================

  for (genvar n = 0; n < LANES; n++) begin : g_cancel
    always_ff @(posedge clk) begin
      if (rst) begin
        accept_history[n] <= '0;
        track_history[n]  <= '0;
      end else begin
        accept_history[n] <= {accept_history[n][ACCEPT_DEPTH-2:0], accept[n]};
        track_history[n]  <= {track_history[n][TRACK_DEPTH-2:0], lane_on_track[n]};
      end
    end

    always_ff @(posedge clk) begin
      dst_history[n] <= {dst_history[n][ACCEPT_DEPTH-2:0], accept_dst[n]};
    end

    assign accepted[n] = accept_history[n][0];

    // A load is on track when it was allocated on time with no stall and
    // its result tags in cycle 7 carry data
    always_ff @(posedge clk) begin
      if (rst) begin
        wk_cancel[n] <= 1'b0;
      end else begin
        wk_cancel[n] <= accept_history[n][ACCEPT_DEPTH-1]
                      & !(track_history[n][TRACK_DEPTH-1] & result_valid[n] & !result_replay[n]);
      end
      wk_cancel_dst[n] <= dst_history[n][ACCEPT_DEPTH-1];
    end
  end

endmodule
