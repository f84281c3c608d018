// ============================================================================
// lsu_conflict_buffer.sv: two-entry conflict buffer of one bank
// ============================================================================

module lsu_conflict_buffer
  import lsu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // Up to two losers a cycle, the older first, as one-hot lanes
  input  logic [1:0][LANES-1:0]              insert_lane,
  input  logic [LANES-1:0][LINE_BITS-1:0]    lane_line,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0] lane_payload,
  output logic                               insert_first_entry,

  // Tag results two cycles after insertion
  input  logic [1:0]                         tag_write,
  input  logic [1:0]                         tag_hit,
  input  logic [1:0][WAY_BITS-1:0]           tag_way,

  // Fill snoop
  input  logic                               fill_valid,
  input  logic [SET_BITS-1:0]                fill_set,
  input  logic [WAY_BITS-1:0]                fill_way,

  // Older entry towards the bank
  input  logic                               take,
  output logic [1:0]                         occupied,
  output logic                               head_ready,
  output logic [LINE_BITS-1:0]               head_line,
  output logic [PAYLOAD_BITS-1:0]            head_payload,
  output logic                               head_hit,
  output logic [WAY_BITS-1:0]                head_way
);

  logic [1:0]                         valid;
  logic [1:0]                         known;
  logic [1:0]                         hit;
  logic [1:0]                         replay;
  logic [1:0][WAY_BITS-1:0]           way;
  logic [1:0][LINE_BITS-1:0]          line;
  logic [1:0][PAYLOAD_BITS-1:0]       payload;
  logic                               head;
  logic [1:0]                         leave;
  logic [1:0]                         remaining;
  logic [1:0][LANES-1:0]              entry_lane;
  logic [1:0]                         write;
  logic [1:0][LINE_BITS-1:0]          write_line;
  logic [1:0][PAYLOAD_BITS-1:0]       write_payload;
  logic [1:0]                         snoop_hit;
  logic [1:0]                         entry_clk;

  // The first loser takes entry 0 unless that entry stays
  assign leave[0]           = take & !head;
  assign leave[1]           = take & head;
  assign remaining          = valid & ~leave;
  assign insert_first_entry = remaining[0];

  assign entry_lane[0] = insert_lane[0] & {LANES{!remaining[0]}};
  assign entry_lane[1] = (insert_lane[0] & {LANES{remaining[0]}}) | insert_lane[1];

  for (genvar e = 0; e < 2; e++) begin : g_select
    assign write[e]         = entry_lane[e] != '0;
    assign write_line[e]    = ({LINE_BITS{entry_lane[e][0]}}    & lane_line[0])
                            | ({LINE_BITS{entry_lane[e][1]}}    & lane_line[1])
                            | ({LINE_BITS{entry_lane[e][2]}}    & lane_line[2]);
    assign write_payload[e] = ({PAYLOAD_BITS{entry_lane[e][0]}} & lane_payload[0])
                            | ({PAYLOAD_BITS{entry_lane[e][1]}} & lane_payload[1])
                            | ({PAYLOAD_BITS{entry_lane[e][2]}} & lane_payload[2]);
    assign snoop_hit[e]     = fill_valid & valid[e]
                            & (line[e][SET_BITS-1:0] == fill_set)
                            & (!known[e] | (way[e] == fill_way));
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < 2; e++) begin : g_entry
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [LINE_BITS-1:0]    entry_line;
    logic [PAYLOAD_BITS-1:0] entry_payload;

    always_ff @(posedge entry_clk[e]) begin
      entry_line    <= write_line[e];
      entry_payload <= write_payload[e];
    end

    assign line[e]    = entry_line;
    assign payload[e] = entry_payload;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rst) begin
        valid[e] <= 1'b0;
      end else begin
        valid[e] <= write[e] | remaining[e];
      end

      // An entry gets its tag result two cycles after it is written, never
      // in the same cycle. A snoop mark stays when the tag result arrives.
      if (write[e]) begin
        known[e]  <= 1'b0;
        replay[e] <= 1'b0;
      end else begin
        if (tag_write[e]) begin
          known[e] <= 1'b1;
        end
        if (snoop_hit[e]) begin
          replay[e] <= 1'b1;
        end
      end
      if (tag_write[e]) begin
        hit[e] <= tag_hit[e];
        way[e] <= tag_way[e];
      end
    end
  end

  // Older entry pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (remaining != 2'b11) begin
      head <= remaining[1] & !remaining[0];
    end
  end

  // ==========================================================================
  // Head outputs
  // ==========================================================================

  assign occupied     = valid;
  assign head_ready   = valid[head] & known[head];
  assign head_line    = line[head];
  assign head_payload = payload[head];
  assign head_hit     = hit[head] & !replay[head];
  assign head_way     = way[head];

endmodule
