// ============================================================================
// lsu_bank_result.sv: read, correction, alignment and result registers
// ============================================================================

module lsu_bank_result
  import lsu_pkg::*;
  import lsu_ecc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Pick
  input  logic [1:0]                   pick_valid,
  input  logic [1:0]                   pick_replay,
  input  logic [1:0]                   pick_late,
  input  logic                         pick_swap,
  input  logic                         pick_merged,
  input  logic                         data_read,
  input  logic [SET_BITS-1:0]          read_set,
  input  logic [WAY_BITS-1:0]          read_way,
  input  logic [1:0]                   grant_lane0,
  input  logic [1:0]                   grant_lane1,

  // Partial store
  input  logic                         store_read,
  input  logic                         store_merge,
  input  logic [SET_BITS-1:0]          store_set,
  input  logic [WAY_BITS-1:0]          store_way,
  input  logic [7:0]                   store_mask,
  input  logic [DATA_BITS-1:0]         store_data,

  // Array outputs in the read cycle
  input  logic [3:0][DATA_BITS-1:0]    data_word,
  input  logic [7:0][CHECK_BITS-1:0]   check_row,
  input  logic [PAYLOAD_BITS-1:0]      payload0,
  input  logic [PAYLOAD_BITS-1:0]      payload1,

  // Correction stage, for the store write
  output logic [DATA_BITS-1:0]         merged_word,
  output logic                         merged_uncorrectable,

  // Result tags
  output logic [1:0]                   rt_valid,
  output logic [1:0]                   rt_lane0,
  output logic [1:0]                   rt_lane1,
  output logic [DST_BITS-1:0]          rt_dst0,
  output logic [DST_BITS-1:0]          rt_dst1,
  output logic [ROB_BITS-1:0]          rt_rob0,
  output logic [ROB_BITS-1:0]          rt_rob1,
  output logic [1:0]                   rt_replay,

  // Result data
  output logic [DATA_BITS-1:0]         rd_data0,
  output logic [DATA_BITS-1:0]         rd_data1,
  output logic [1:0]                   rd_status0,
  output logic [1:0]                   rd_status1,

  // Events and error log
  output logic                         ev_merged,
  output logic                         ev_corrected,
  output logic                         ev_uncorrectable,
  output logic                         el_valid,
  output logic [SET_BITS-1:0]          el_set,
  output logic [WAY_BITS-1:0]          el_way,
  output logic [CHECK_BITS-1:0]        el_syndrome,
  output logic                         el_uncorrectable,
  output logic                         el_store
);

  // --------------------------------------------------------------------------
  // Pick register
  // --------------------------------------------------------------------------

  logic [1:0]          read_valid_q;
  logic [1:0]          read_replay_q;
  logic [1:0]          read_late_q;
  logic                read_swap_q;
  logic                read_data_q;
  logic [SET_BITS-1:0] read_set_q;
  logic [WAY_BITS-1:0] read_way_q;
  logic [1:0]          read_lane0_q;
  logic [1:0]          read_lane1_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= '0;
      read_data_q  <= 1'b0;
      ev_merged    <= 1'b0;
    end else begin
      read_valid_q <= pick_valid;
      read_data_q  <= data_read | store_read;
      ev_merged    <= pick_merged;
    end
  end

  always_ff @(posedge clk) begin
    read_replay_q <= pick_replay;
    read_late_q   <= pick_late;
    read_swap_q   <= pick_swap;
    read_set_q    <= store_read ? store_set : read_set;
    read_way_q    <= store_read ? store_way : read_way;
    read_lane0_q  <= grant_lane0;
    read_lane1_q  <= grant_lane1;
  end

  // --------------------------------------------------------------------------
  // Read cycle
  // --------------------------------------------------------------------------

  payload_t first;
  payload_t second;

  assign first  = read_swap_q ? payload1 : payload0;
  assign second = read_swap_q ? payload0 : payload1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rt_valid <= '0;
    end else begin
      rt_valid <= read_valid_q;
    end
  end

  // A late result goes to the lane of its grant.
  always_ff @(posedge clk) begin
    rt_lane0  <= read_late_q[0] ? read_lane0_q : first.lane;
    rt_lane1  <= read_late_q[1] ? read_lane1_q : second.lane;
    rt_dst0   <= first.dst;
    rt_dst1   <= second.dst;
    rt_rob0   <= first.rob;
    rt_rob1   <= second.rob;
    rt_replay <= read_replay_q;
  end

  logic                  correct_data_q;
  logic [SET_BITS-1:0]   correct_set_q;
  logic [WAY_BITS-1:0]   correct_way_q;
  logic [OP_BITS-1:0]    correct_op0_q;
  logic [OP_BITS-1:0]    correct_op1_q;
  logic [2:0]            correct_offset0_q;
  logic [2:0]            correct_offset1_q;
  logic [DATA_BITS-1:0]  correct_word_q;
  logic [CHECK_BITS-1:0] correct_bits_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_data_q <= 1'b0;
    end else begin
      correct_data_q <= read_data_q;
    end
  end

  always_ff @(posedge clk) begin
    correct_set_q     <= read_set_q;
    correct_way_q     <= read_way_q;
    correct_op0_q     <= first.op;
    correct_op1_q     <= second.op;
    correct_offset0_q <= first.offset;
    correct_offset1_q <= second.offset;
    correct_word_q    <= data_word[read_way_q[2:1]];
    correct_bits_q    <= check_row[read_way_q];
  end

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------

  logic [DATA_BITS-1:0]  corrected;
  logic [CHECK_BITS-1:0] syndrome;
  logic                  correctable;
  logic                  uncorrectable;
  logic [DATA_BITS-1:0]  merged;

  lsu_ecc_decode u_decode (
    .data          (correct_word_q),
    .check         (correct_bits_q),
    .corrected     (corrected),
    .syndrome      (syndrome),
    .correctable   (correctable),
    .uncorrectable (uncorrectable)
  );

  // Store merge
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      merged[8*k +: 8] = store_mask[k] ? store_data[8*k +: 8] : corrected[8*k +: 8];
    end
  end

  logic [1:0]         align_valid_q;
  logic [1:0]         align_replay_q;
  logic [OP_BITS-1:0] align_op0_q;
  logic [OP_BITS-1:0] align_op1_q;
  logic [2:0]         align_offset0_q;
  logic [2:0]         align_offset1_q;

  // The result tag registers also give the valid and replay bits of the
  // correction stage, which has no copy of its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid_q <= '0;
    end else begin
      align_valid_q <= rt_valid;
    end
  end

  // The correction register also holds a partial store's merged word, since
  // no load reads the array in the store's read cycle.
  always_ff @(posedge clk) begin
    align_replay_q       <= rt_replay;
    align_op0_q          <= correct_op0_q;
    align_op1_q          <= correct_op1_q;
    align_offset0_q      <= correct_offset0_q;
    align_offset1_q      <= correct_offset1_q;
    merged_word          <= store_merge ? merged : corrected;
    merged_uncorrectable <= correct_data_q & uncorrectable;
  end

  // Events and log
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_corrected     <= 1'b0;
      ev_uncorrectable <= 1'b0;
      el_valid         <= 1'b0;
    end else begin
      ev_corrected     <= correct_data_q & correctable;
      ev_uncorrectable <= correct_data_q & uncorrectable;
      el_valid         <= correct_data_q & (correctable | uncorrectable);
    end
  end

  // The write sequence asserts store_merge while a partial store is in the
  // correction stage.
  always_ff @(posedge clk) begin
    el_set           <= correct_set_q;
    el_way           <= correct_way_q;
    el_syndrome      <= syndrome;
    el_uncorrectable <= uncorrectable;
    el_store         <= store_merge;
  end

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  logic [DATA_BITS-1:0] aligned0;
  logic [DATA_BITS-1:0] aligned1;
  logic [1:0]           data_result;

  lsu_bank_align u_align0 (
    .word   (merged_word),
    .op     (align_op0_q),
    .offset (align_offset0_q),
    .data   (aligned0)
  );

  lsu_bank_align u_align1 (
    .word   (merged_word),
    .op     (align_op1_q),
    .offset (align_offset1_q),
    .data   (aligned1)
  );

  assign data_result = align_valid_q & ~align_replay_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_status0 <= STATUS_DATA;
      rd_status1 <= STATUS_DATA;
    end else begin
      rd_status0 <= ~align_valid_q[0] ? STATUS_DATA
                  : align_replay_q[0] ? STATUS_REPLAY
                  : merged_uncorrectable ? STATUS_UNCORRECTABLE
                  : STATUS_DATA;
      rd_status1 <= ~align_valid_q[1] ? STATUS_DATA
                  : align_replay_q[1] ? STATUS_REPLAY
                  : merged_uncorrectable ? STATUS_UNCORRECTABLE
                  : STATUS_DATA;
    end
  end

  always_ff @(posedge clk) begin
    rd_data0 <= aligned0 & {DATA_BITS{data_result[0]}};
    rd_data1 <= aligned1 & {DATA_BITS{data_result[1]}};
  end

endmodule
