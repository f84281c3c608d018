// ============================================================================
// lsu_return.sv: return crossbar, wakeup and writeback registers
// ============================================================================

module lsu_return
  import lsu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // Result tags and data of the banks
  input  logic [BANKS-1:0][1:0]                rt_valid,
  input  logic [BANKS-1:0][1:0][1:0]           rt_lane,
  input  logic [BANKS-1:0][1:0][DST_BITS-1:0]  rt_dst,
  input  logic [BANKS-1:0][1:0][ROB_BITS-1:0]  rt_rob,
  input  logic [BANKS-1:0][1:0]                rt_replay,
  input  logic [BANKS-1:0][1:0][63:0]          rd_data,
  input  logic [BANKS-1:0][1:0][1:0]           rd_status,

  // Tag stage per lane, for cancel tracking
  output logic [LANES-1:0]                     result_valid,
  output logic [LANES-1:0]                     result_replay,

  // Wakeup
  output logic [LANES-1:0]                     wk_valid,
  output logic [LANES-1:0][DST_BITS-1:0]       wk_dst,

  // Writeback
  output logic [LANES-1:0]                     wb_valid,
  output logic [LANES-1:0][63:0]               wb_data,
  output logic [LANES-1:0][DST_BITS-1:0]       wb_dst,
  output logic [LANES-1:0][ROB_BITS-1:0]       wb_rob,
  output logic [LANES-1:0][1:0]                wb_status
);

  localparam int SOURCES = 2 * BANKS;

  logic [SOURCES-1:0]             source_valid;
  logic [SOURCES-1:0][1:0]        source_lane;
  logic [SOURCES-1:0][DST_BITS-1:0] source_dst;
  logic [SOURCES-1:0][ROB_BITS-1:0] source_rob;
  logic [SOURCES-1:0]             source_replay;
  logic [SOURCES-1:0][63:0]       source_data;
  logic [SOURCES-1:0][1:0]        source_status;

  logic [LANES-1:0][SOURCES-1:0]  tag_select;
  logic [LANES-1:0][DST_BITS-1:0] tag_dst;
  logic [LANES-1:0][ROB_BITS-1:0] tag_rob;

  logic [LANES-1:0][SOURCES-1:0]  wake_select;
  logic [LANES-1:0]               wake_valid;
  logic [LANES-1:0]               wake_replay;
  logic [LANES-1:0][ROB_BITS-1:0] wake_rob;

  logic [LANES-1:0][SOURCES-1:0]  data_select;
  logic [LANES-1:0]               data_valid;
  logic [LANES-1:0]               data_replay;
  logic [LANES-1:0][DST_BITS-1:0] data_dst;
  logic [LANES-1:0][ROB_BITS-1:0] data_rob;

  logic [LANES-1:0][63:0]         merged_data;
  logic [LANES-1:0][1:0]          merged_status;

  // ==========================================================================
  // Tag stage, cycle 7
  // ==========================================================================

  // Sources in bank order, two results each
  for (genvar b = 0; b < BANKS; b++) begin : g_source
    for (genvar r = 0; r < 2; r++) begin : g_result
      assign source_valid[2*b+r]  = rt_valid[b][r];
      assign source_lane[2*b+r]   = rt_lane[b][r];
      assign source_dst[2*b+r]    = rt_dst[b][r];
      assign source_rob[2*b+r]    = rt_rob[b][r];
      assign source_replay[2*b+r] = rt_replay[b][r];
      assign source_data[2*b+r]   = rd_data[b][r];
      assign source_status[2*b+r] = rd_status[b][r];
    end
  end

  // Each lane takes the one result whose lane field names it
  for (genvar n = 0; n < LANES; n++) begin : g_tag
    always_comb begin
      tag_dst[n]       = '0;
      tag_rob[n]       = '0;
      result_replay[n] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        if (source_valid[s] && source_lane[s] == 2'(n)) begin
          tag_dst[n]       = tag_dst[n] | source_dst[s];
          tag_rob[n]       = tag_rob[n] | source_rob[s];
          result_replay[n] = result_replay[n] | source_replay[s];
        end
      end
    end

    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign tag_select[n][s] = source_valid[s] & (source_lane[s] == 2'(n));
    end

    assign result_valid[n] = tag_select[n] != '0;
  end

  // ==========================================================================
  // Wakeup registers, cycle 8
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_valid  <= '0;
      wake_replay <= '0;
      wake_select <= '0;
      wk_valid    <= '0;
    end else begin
      wake_valid  <= result_valid;
      wake_replay <= result_replay;
      wake_select <= tag_select;
      wk_valid    <= result_valid & ~result_replay;
    end
  end

  always_ff @(posedge clk) begin
    wk_dst   <= tag_dst;
    wake_rob <= tag_rob;
  end

  // ==========================================================================
  // Held select, cycle 9
  // ==========================================================================

  // A replay carries zero data, so its select is dropped here
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid  <= '0;
      data_replay <= '0;
      data_select <= '0;
    end else begin
      data_valid  <= wake_valid;
      data_replay <= wake_replay;
      for (int n = 0; n < LANES; n++) begin
        data_select[n] <= wake_replay[n] ? '0 : wake_select[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_dst <= wk_dst;
    data_rob <= wake_rob;
  end

  // ==========================================================================
  // Data stage and writeback registers, cycle 10
  // ==========================================================================

  for (genvar n = 0; n < LANES; n++) begin : g_data
    always_comb begin
      merged_data[n]   = '0;
      merged_status[n] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (data_select[n][s]) begin
          merged_data[n]   = merged_data[n]   | source_data[s];
          merged_status[n] = merged_status[n] | source_status[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= '0;
    end else begin
      wb_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      wb_data[n]   <= merged_data[n];
      wb_dst[n]    <= data_dst[n];
      wb_rob[n]    <= data_rob[n];
      wb_status[n] <= data_replay[n] ? STATUS_REPLAY : merged_status[n];
    end
  end

endmodule
