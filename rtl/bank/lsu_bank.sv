// ============================================================================
// lsu_bank.sv: load bank partition
// ============================================================================

module lsu_bank
  import lsu_pkg::*;
#(
  // The parameter takes its default from the package constant of its name.
  /* verilator lint_off VARHIDDEN */
  parameter int QUEUE_ENTRIES = lsu_pkg::QUEUE_ENTRIES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Allocation
  input  logic [1:0]              al_valid,
  input  logic                    al_late,
  input  logic [LINE_BITS-1:0]    al_line,
  input  logic [PAYLOAD_BITS-1:0] al_payload0,
  input  logic [PAYLOAD_BITS-1:0] al_payload1,
  input  logic                    al_tag_valid,
  input  logic                    al_tag_hit,
  input  logic [WAY_BITS-1:0]     al_tag_way,

  // Tag result
  input  logic [1:0]              tw_valid,
  input  logic [1:0]              tw_hit,
  input  logic [WAY_BITS-1:0]     tw_way0,
  input  logic [WAY_BITS-1:0]     tw_way1,

  // Slot grant
  input  logic [1:0]              gr_valid,
  input  logic [1:0]              gr_lane0,
  input  logic [1:0]              gr_lane1,

  // Pick status
  output logic [1:0]              pk_free,
  output logic [1:0]              pk_late,
  output logic                    pk_pair,

  // Result tags
  output logic [1:0]              rt_valid,
  output logic [1:0]              rt_lane0,
  output logic [1:0]              rt_lane1,
  output logic [DST_BITS-1:0]     rt_dst0,
  output logic [DST_BITS-1:0]     rt_dst1,
  output logic [ROB_BITS-1:0]     rt_rob0,
  output logic [ROB_BITS-1:0]     rt_rob1,
  output logic [1:0]              rt_replay,

  // Result data
  output logic [63:0]             rd_data0,
  output logic [63:0]             rd_data1,
  output logic [1:0]              rd_status0,
  output logic [1:0]              rd_status1,

  // Fill slice
  input  logic                    fl_valid,
  input  logic [SET_BITS-1:0]     fl_set,
  input  logic [WAY_BITS-1:0]     fl_way,
  input  logic [63:0]             fl_data,

  // Store
  input  logic                    st_valid,
  input  logic [SET_BITS-1:0]     st_set,
  input  logic [WAY_BITS-1:0]     st_way,
  input  logic [7:0]              st_mask,
  input  logic [63:0]             st_data,

  // Configuration
  input  logic                    cf_inject_en,
  input  logic [6:0]              cf_inject_bit0,
  input  logic [6:0]              cf_inject_bit1,
  input  logic                    cf_inject_double,

  // Events and error log
  output logic                    ev_merged,
  output logic                    ev_corrected,
  output logic                    ev_uncorrectable,
  output logic                    el_valid,
  output logic [SET_BITS-1:0]     el_set,
  output logic [WAY_BITS-1:0]     el_way,
  output logic [7:0]              el_syndrome,
  output logic                    el_uncorrectable,
  output logic                    el_store,

  // Scan, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]  scan_out
);

  // Payload row address
  localparam int INDEX_BITS = 5;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The valid bits are cleared by the reset port itself, so that a transfer
  // in the first cycle with rst_n high is taken. The store kind is decoded
  // ahead of its register because the pick loop starts from it.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  logic [1:0]              al_valid_q;
  logic                    al_late_q;
  logic [LINE_BITS-1:0]    al_line_q;
  logic [PAYLOAD_BITS-1:0] al_payload0_q;
  logic [PAYLOAD_BITS-1:0] al_payload1_q;
  logic                    al_tag_valid_q;
  logic                    al_tag_hit_q;
  logic [WAY_BITS-1:0]     al_tag_way_q;
  logic [1:0]              tw_valid_q;
  logic [1:0]              tw_hit_q;
  logic [WAY_BITS-1:0]     tw_way0_q;
  logic [WAY_BITS-1:0]     tw_way1_q;
  logic [1:0]              gr_valid_q;
  logic [1:0]              gr_lane0_q;
  logic [1:0]              gr_lane1_q;
  logic                    fill_q;
  logic                    store_full_q;
  logic                    store_partial_q;
  logic [SET_BITS-1:0]     op_set_q;
  logic [WAY_BITS-1:0]     op_way_q;
  logic [7:0]              op_mask_q;
  logic [63:0]             op_data_q;
  logic                    cf_inject_en_q;
  logic [6:0]              cf_inject_bit0_q;
  logic [6:0]              cf_inject_bit1_q;
  logic                    cf_inject_double_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid_q      <= '0;
      tw_valid_q      <= '0;
      gr_valid_q      <= '0;
      fill_q          <= 1'b0;
      store_full_q    <= 1'b0;
      store_partial_q <= 1'b0;
      cf_inject_en_q  <= 1'b0;
    end else begin
      al_valid_q      <= al_valid;
      tw_valid_q      <= tw_valid;
      gr_valid_q      <= gr_valid;
      fill_q          <= fl_valid;
      store_full_q    <= st_valid & (&st_mask);
      store_partial_q <= st_valid & (|st_mask) & ~(&st_mask);
      cf_inject_en_q  <= cf_inject_en;
    end
  end

  always_ff @(posedge clk) begin
    al_late_q          <= al_late;
    al_line_q          <= al_line;
    al_payload0_q      <= al_payload0;
    al_payload1_q      <= al_payload1;
    al_tag_valid_q     <= al_tag_valid;
    al_tag_hit_q       <= al_tag_hit;
    al_tag_way_q       <= al_tag_way;
    tw_hit_q           <= tw_hit;
    tw_way0_q          <= tw_way0;
    tw_way1_q          <= tw_way1;
    gr_lane0_q         <= gr_lane0;
    gr_lane1_q         <= gr_lane1;
    cf_inject_bit0_q   <= cf_inject_bit0;
    cf_inject_bit1_q   <= cf_inject_bit1;
    cf_inject_double_q <= cf_inject_double;
  end

  // Fills and stores reach the bank one at a time, and the next comes only
  // after the last write, so they share one operation register. It holds a
  // partial store until its write three cycles after the read.
  always_ff @(posedge clk) begin
    if (fl_valid | st_valid) begin
      op_set_q  <= fl_valid ? fl_set : st_set;
      op_way_q  <= fl_valid ? fl_way : st_way;
      op_data_q <= fl_valid ? fl_data : st_data;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      op_mask_q <= st_mask;
    end
  end

  // ==========================================================================
  // Access queue
  // ==========================================================================

  logic [INDEX_BITS-1:0] free_index0;
  logic [INDEX_BITS-1:0] free_index1;
  logic [1:0]            pick_valid;
  logic [1:0]            pick_replay;
  logic [1:0]            pick_late;
  logic                  pick_swap;
  logic                  pick_merged;
  logic [1:0]            payload_read;
  logic [INDEX_BITS-1:0] payload_index0;
  logic [INDEX_BITS-1:0] payload_index1;
  logic                  data_read;
  logic [3:0]            data_array;
  logic [SET_BITS-1:0]   read_set;
  logic [WAY_BITS-1:0]   read_way;
  logic                  store_read;
  logic                  store_merge;
  logic                  hold_valid;
  logic                  write_valid;
  logic                  write_fill;
  logic [SET_BITS-1:0]   write_set;
  logic [WAY_BITS-1:0]   write_way;
  logic [63:0]           write_data;
  logic [7:0]            write_check;
  logic [63:0]           merged_word;
  logic                  merged_uncorrectable;

  lsu_bank_queue #(
    .ENTRIES    (QUEUE_ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_queue (
    .clk             (clk),
    .reset           (reset),
    .alloc_valid     (al_valid_q),
    .alloc_late      (al_late_q),
    .alloc_line      (al_line_q),
    .alloc_tag_valid (al_tag_valid_q),
    .alloc_tag_hit   (al_tag_hit_q),
    .alloc_tag_way   (al_tag_way_q),
    .tag_valid       (tw_valid_q),
    .tag_hit         (tw_hit_q),
    .tag_way0        (tw_way0_q),
    .tag_way1        (tw_way1_q),
    .grant_valid     (gr_valid_q),
    .write_valid     (write_valid),
    .write_fill      (write_fill),
    .write_set       (write_set),
    .write_way       (write_way),
    .store_read      (store_read),
    .hold_valid      (hold_valid),
    .hold_set        (op_set_q),
    .hold_way        (op_way_q),
    .free_index0     (free_index0),
    .free_index1     (free_index1),
    .pick_valid      (pick_valid),
    .pick_replay     (pick_replay),
    .pick_late       (pick_late),
    .pick_swap       (pick_swap),
    .pick_merged     (pick_merged),
    .payload_read    (payload_read),
    .payload_index0  (payload_index0),
    .payload_index1  (payload_index1),
    .data_read       (data_read),
    .data_array      (data_array),
    .read_set        (read_set),
    .read_way        (read_way),
    .pk_free         (pk_free),
    .pk_late         (pk_late),
    .pk_pair         (pk_pair)
  );

  // ==========================================================================
  // Write path
  // ==========================================================================

  lsu_bank_write u_write (
    .clk                  (clk),
    .reset                (reset),
    .fill                 (fill_q),
    .store_full           (store_full_q),
    .store_partial        (store_partial_q),
    .operation_set        (op_set_q),
    .operation_way        (op_way_q),
    .operation_data       (op_data_q),
    .inject_enable        (cf_inject_en_q),
    .inject_bit0          (cf_inject_bit0_q),
    .inject_bit1          (cf_inject_bit1_q),
    .inject_double        (cf_inject_double_q),
    .merged_word          (merged_word),
    .merged_uncorrectable (merged_uncorrectable),
    .store_read           (store_read),
    .store_merge          (store_merge),
    .hold_valid           (hold_valid),
    .write_valid          (write_valid),
    .write_fill           (write_fill),
    .write_set            (write_set),
    .write_way            (write_way),
    .write_data           (write_data),
    .write_check          (write_check)
  );

  // ==========================================================================
  // Arrays
  // ==========================================================================

  logic [3:0][63:0] data_word;
  logic [63:0]      check_row;
  // Payload bits above the 25 in use are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]      payload_word0;
  logic [45:0]      payload_word1;
  /* verilator lint_on UNUSEDSIGNAL */

  // Data arrays: array k holds ways 2k and 2k+1, row {set, way[0]}
  for (genvar k = 0; k < 4; k++) begin : g_data
    logic       array_write;
    logic       array_store;
    logic       array_load;
    logic [7:0] address;

    assign array_write = write_valid & (write_way[2:1] == 2'(k));
    assign array_store = store_read & (op_way_q[2:1] == 2'(k));
    assign array_load  = data_array[k];

    assign address = (array_write | store_read) ? {op_set_q, op_way_q[0]} : {read_set, read_way[0]};

    lsu_data_ram u_data (
      .clk        (clk),
      .enable     (array_write | array_store | array_load),
      .write      (array_write),
      .address    (address),
      .write_data (write_data),
      .read_data  (data_word[k])
    );
  end

  // Check bits: row = set, byte = way
  logic [63:0] check_mask;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      check_mask[8*w +: 8] = {8{write_way == 3'(w)}};
    end
  end

  lsu_check_ram u_check (
    .clk           (clk),
    .read_enable   (data_read | store_read),
    .read_address  (store_read ? op_set_q : read_set),
    .read_data     (check_row),
    .write_enable  (write_valid),
    .write_address (write_set),
    .write_data    ({8{write_check}}),
    .write_mask    (check_mask)
  );

  // Payload copies: a single load writes both at its entry, a pair writes
  // slot 0 into copy 0 and slot 1 into copy 1.
  logic                    alloc_pair;
  logic [PAYLOAD_BITS-1:0] payload_slot1;

  assign alloc_pair    = al_valid_q[0] & al_valid_q[1];
  assign payload_slot1 = alloc_pair ? al_payload1_q : al_payload0_q;

  lsu_payload_ram u_payload0 (
    .clk           (clk),
    .read_enable   (payload_read[0]),
    .read_address  (payload_index0),
    .read_data     (payload_word0),
    .write_enable  (al_valid_q[0]),
    .write_address (free_index0),
    .write_data    ({{(PAYLOAD_WIDTH-PAYLOAD_BITS){1'b0}}, al_payload0_q}),
    .write_mask    ({PAYLOAD_WIDTH{1'b1}})
  );

  lsu_payload_ram u_payload1 (
    .clk           (clk),
    .read_enable   (payload_read[1]),
    .read_address  (payload_index1),
    .read_data     (payload_word1),
    .write_enable  (al_valid_q[0]),
    .write_address (alloc_pair ? free_index1 : free_index0),
    .write_data    ({{(PAYLOAD_WIDTH-PAYLOAD_BITS){1'b0}}, payload_slot1}),
    .write_mask    ({PAYLOAD_WIDTH{1'b1}})
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  lsu_bank_result u_result (
    .clk                  (clk),
    .reset                (reset),
    .pick_valid           (pick_valid),
    .pick_replay          (pick_replay),
    .pick_late            (pick_late),
    .pick_swap            (pick_swap),
    .pick_merged          (pick_merged),
    .data_read            (data_read),
    .read_set             (read_set),
    .read_way             (read_way),
    .grant_lane0          (gr_lane0_q),
    .grant_lane1          (gr_lane1_q),
    .store_read           (store_read),
    .store_merge          (store_merge),
    .store_set            (op_set_q),
    .store_way            (op_way_q),
    .store_mask           (op_mask_q),
    .store_data           (op_data_q),
    .data_word            (data_word),
    .check_row            (check_row),
    .payload0             (payload_word0[PAYLOAD_BITS-1:0]),
    .payload1             (payload_word1[PAYLOAD_BITS-1:0]),
    .merged_word          (merged_word),
    .merged_uncorrectable (merged_uncorrectable),
    .rt_valid             (rt_valid),
    .rt_lane0             (rt_lane0),
    .rt_lane1             (rt_lane1),
    .rt_dst0              (rt_dst0),
    .rt_dst1              (rt_dst1),
    .rt_rob0              (rt_rob0),
    .rt_rob1              (rt_rob1),
    .rt_replay            (rt_replay),
    .rd_data0             (rd_data0),
    .rd_data1             (rd_data1),
    .rd_status0           (rd_status0),
    .rd_status1           (rd_status1),
    .ev_merged            (ev_merged),
    .ev_corrected         (ev_corrected),
    .ev_uncorrectable     (ev_uncorrectable),
    .el_valid             (el_valid),
    .el_set               (el_set),
    .el_way               (el_way),
    .el_syndrome          (el_syndrome),
    .el_uncorrectable     (el_uncorrectable),
    .el_store             (el_store)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
