// ============================================================================
// lsu_ahb_reset_tb.sv: register accesses against the order and timing of
// the two resets (Interface specification, sections 5.2 to 5.4)
// ============================================================================
//
// +case=late_hclk: hclk starts only after the core reset has ended, with
//   the flops of the handshake that have no reset at the power-up values
//   given by +powerup=N (bit 0 the request, bits 1 and 2 the acknowledge
//   synchronizer, bits 3 and 4 the core-reset status synchronizer). After
//   the fabric reset a read of CTRL must return 16 with OKAY, and a write
//   and a read of CTRL must then complete normally.
//   With +state=N the fabric side also powers up in the middle of a write
//   that no master made: in state CHECKED (bit 0 clear) or CAPTURED (bit 0
//   set), holding a write of 3 to CTRL (bit 1 clear) or of 0x44857 to
//   INJECT (bit 1 set), with the two flops of the hresetn synchronizer at
//   bits 2 and 3. CTRL must then read 16 and INJECT 0 (sections 5.1 and 6).
// +case=cut_write: hresetn falls in the first data-phase cycle of a write to
//   CTRL and then to INJECT, +fall_ps=T after the edge that starts that
//   cycle, while the master's HWDATA changes. Each register must afterwards
//   hold its old value or the value written.
// +case=late_fall: hresetn falls in the second data-phase cycle of a write
//   to CTRL, after the first ended with HWDATA valid. The write must take
//   effect (section 5.2).
// +case=core_cut: rst_n falls for eight clk edges +fall_ps=T after the
//   start of a write's address phase (T may be negative), with hclk running.
//   A write and a read of CTRL whose address phases come from the fourth
//   rising edge of hclk after edge H must complete normally (section 5.1).
//
// The last line is AHBRESET PASS or AHBRESET FAIL.

`timescale 1ns / 1ps

module lsu_ahb_reset_tb;

  localparam real CLK_HALF  = 0.625;
  localparam real HCLK_HALF = 1.25;
  localparam real DRIVE     = 0.1;

  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] INJECT = 12'h008;

  // ==========================================================================
  // Clocks, resets and bus
  // ==========================================================================

  logic clk      = 1'b0;
  logic hclk     = 1'b0;
  logic hclk_run = 1'b0;
  logic rst_n    = 1'b0;
  logic hresetn  = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    wait (hclk_run);
    forever begin
      #(HCLK_HALF) hclk = 1'b1;
      #(HCLK_HALF) hclk = 1'b0;
    end
  end

  logic        ahb_sel   = 1'b0;
  logic [11:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size  = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  logic [32:0]      scan_out;
  logic [2:0]       is_ready;
  logic [2:0]       wb_valid;
  logic [2:0]       wk_valid;
  logic [2:0]       wk_cancel;
  logic [2:0]       tg_valid;
  logic             fl_ready;
  logic             st_ready;
  logic [2:0][63:0] wb_data;
  logic [2:0][7:0]  wb_dst;
  logic [2:0][8:0]  wb_rob;
  logic [2:0][1:0]  wb_status;
  logic [2:0][7:0]  wk_dst;
  logic [2:0][7:0]  wk_cancel_dst;
  logic [2:0][47:0] tg_va;

  // ==========================================================================
  // Design, the only slave on its bus (HREADY is its HREADYOUT)
  // ==========================================================================

  lsu_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .scan_in        (33'd0),
    .scan_out       (scan_out),
    .is0_valid      (1'b0),
    .is0_ready      (is_ready[0]),
    .is0_base       (64'd0),
    .is0_imm        (12'd0),
    .is0_dst        (8'd0),
    .is0_rob        (9'd0),
    .is0_op         (3'd0),
    .is1_valid      (1'b0),
    .is1_ready      (is_ready[1]),
    .is1_base       (64'd0),
    .is1_imm        (12'd0),
    .is1_dst        (8'd0),
    .is1_rob        (9'd0),
    .is1_op         (3'd0),
    .is2_valid      (1'b0),
    .is2_ready      (is_ready[2]),
    .is2_base       (64'd0),
    .is2_imm        (12'd0),
    .is2_dst        (8'd0),
    .is2_rob        (9'd0),
    .is2_op         (3'd0),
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
    .tg0_va         (tg_va[0]),
    .tg0_hit        (1'b0),
    .tg0_miss       (1'b0),
    .tg0_way        (3'd0),
    .tg1_valid      (tg_valid[1]),
    .tg1_va         (tg_va[1]),
    .tg1_hit        (1'b0),
    .tg1_miss       (1'b0),
    .tg1_way        (3'd0),
    .tg2_valid      (tg_valid[2]),
    .tg2_va         (tg_va[2]),
    .tg2_hit        (1'b0),
    .tg2_miss       (1'b0),
    .tg2_way        (3'd0),
    .fl_valid       (1'b0),
    .fl_ready       (fl_ready),
    .fl_set         (7'd0),
    .fl_way         (3'd0),
    .fl_data        (512'd0),
    .st_valid       (1'b0),
    .st_ready       (st_ready),
    .st_bank        (3'd0),
    .st_set         (7'd0),
    .st_way         (3'd0),
    .st_mask        (8'd0),
    .st_data        (64'd0),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_readyout),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp)
  );

  // ==========================================================================
  // Master
  // ==========================================================================

  int failures = 0;

  task automatic fail(input string text);
    $display("AHBRESET miss: %s", text);
    failures++;
  endtask

  task automatic idle_bus();
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
  endtask

  task automatic hclk_edges(input int count);
    repeat (count) @(posedge hclk);
    #(DRIVE);
  endtask

  // One word transfer: address phase from the current cycle, data phase
  // until HREADYOUT is high at an edge, at most LIMIT cycles
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input int limit, output logic [31:0] rdata, output logic resp,
                          output logic done);
    int cycles;
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = addr;
    ahb_write = write;
    ahb_size  = 3'd2;
    do begin
      @(posedge hclk);
    end while (ahb_readyout !== 1'b1);
    #(DRIVE);
    idle_bus();
    ahb_wdata = wdata;
    cycles    = 0;
    done      = 1'b0;
    while (!done && cycles < limit) begin
      @(posedge hclk);
      cycles++;
      if (ahb_readyout === 1'b1) begin
        done  = 1'b1;
        rdata = ahb_rdata;
        resp  = ahb_resp;
      end
    end
    #(DRIVE);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    logic        resp;
    logic        done;
    transfer(1'b0, addr, 32'd0, 2000, rdata, resp, done);
    if (!done) begin
      fail($sformatf("%s: read of 0x%03h not finished after 2000 hclk cycles", what, addr));
    end else if (resp !== 1'b0) begin
      fail($sformatf("%s: read of 0x%03h got ERROR", what, addr));
    end else if (rdata !== want) begin
      fail($sformatf("%s: read of 0x%03h returned 0x%0h, not 0x%0h", what, addr, rdata, want));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    logic        resp;
    logic        done;
    transfer(1'b1, addr, wdata, 2000, rdata, resp, done);
    if (!done) begin
      fail($sformatf("%s: write of 0x%03h not finished after 2000 hclk cycles", what, addr));
    end else if (resp !== 1'b0) begin
      fail($sformatf("%s: write of 0x%03h got ERROR", what, addr));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value, input string what);
    logic resp;
    logic done;
    transfer(1'b0, addr, 32'd0, 2000, value, resp, done);
    if (!done || resp !== 1'b0) begin
      fail($sformatf("%s: read of 0x%03h did not complete with OKAY", what, addr));
      value = 'x;
    end
  endtask

  // A write whose first data-phase cycle sees hresetn fall FALL_PS after
  // its start, with HWDATA changed to CUT_DATA at the same time; then the
  // reset is held for HOLD edges and the register read back.
  task automatic cut_write(input logic [11:0] addr, input logic [31:0] old_value,
                           input logic [31:0] new_value, input logic [31:0] cut_data,
                           input int cycle, input int fall_ps, input int hold, input string what);
    logic [31:0] value;
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = addr;
    ahb_write = 1'b1;
    do begin
      @(posedge hclk);
    end while (ahb_readyout !== 1'b1);
    // Data phase: CYCLE is 0 for the first data-phase cycle
    #(DRIVE);
    idle_bus();
    ahb_wdata = new_value;
    repeat (cycle) @(posedge hclk);
    #(fall_ps / 1000.0);
    hresetn   = 1'b0;
    idle_bus();
    ahb_wdata = cut_data;
    hclk_edges(hold);
    hresetn = 1'b1;
    hclk_edges(40);
    read_value(addr, value, what);
    if (cycle == 0 && value !== old_value && value !== new_value) begin
      fail($sformatf("%s: 0x%03h holds 0x%0h, neither 0x%0h nor 0x%0h", what, addr, value,
                     old_value, new_value));
    end
    if (cycle > 0 && value !== new_value) begin
      fail($sformatf("%s: 0x%03h holds 0x%0h, not the value written 0x%0h", what, addr, value,
                     new_value));
    end
  endtask

  // ==========================================================================
  // Power-up values of the handshake flops without reset
  // ==========================================================================

  int powerup = 0;
  int state    = -1;

  initial begin
    void'($value$plusargs("powerup=%d", powerup));
    void'($value$plusargs("state=%d", state));
    #0;
    dut.u_ahb_slave.request                 = powerup[0];
    dut.u_ahb_slave.u_acknowledge_sync.meta = powerup[1];
    dut.u_ahb_slave.u_acknowledge_sync.q    = powerup[2];
    dut.u_ahb_slave.u_pending_sync.meta     = powerup[3];
    dut.u_ahb_slave.u_pending_sync.q        = powerup[4];
    if (state >= 0) begin
      dut.u_ahb_slave.state                = state[0] ? dut.u_ahb_slave.CAPTURED : dut.u_ahb_slave.CHECKED;
      dut.u_ahb_slave.held_write           = 1'b1;
      dut.u_ahb_slave.held_addr            = state[1] ? 10'd2 : 10'd1;
      dut.u_ahb_slave.held_wdata           = state[1] ? 19'h44857 : 19'h3;
      dut.u_fabric_reset_sync.meta         = state[2];
      dut.u_fabric_reset_sync.rst_n_out    = state[3];
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  string test = "";
  int    clk_after  = 20;
  int    hreset_len = 8;
  int    fall_ps    = 1000;
  int    hold       = 4;
  logic  edge_h     = 1'b0;

  initial begin
    logic [31:0] value;

    void'($value$plusargs("case=%s", test));
    void'($value$plusargs("clk_after=%d", clk_after));
    void'($value$plusargs("hreset_len=%d", hreset_len));
    void'($value$plusargs("fall_ps=%d", fall_ps));
    void'($value$plusargs("hold=%d", hold));

    // Core reset for ten clk edges, hclk stopped
    repeat (10) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;

    // Icarus compares strings in a case statement wrongly, so the cases are
    // told apart by if
    if (test == "late_hclk") begin
      // hclk starts CLK_AFTER clk cycles after the core reset, with
      // hresetn low for HRESET_LEN of its edges
      repeat (clk_after) @(posedge clk);
      hclk_run = 1'b1;
      hclk_edges(hreset_len);
      hresetn = 1'b1;
      hclk_edges(3);
      expect_read(CTRL, 32'h10, "late hclk, first access");
      if (state >= 0 && failures == 0) begin
        expect_read(INJECT, 32'h0, "late hclk, power-up state");
      end
      // A hung handshake stays hung, so the case ends at its first miss
      if (failures == 0) begin
        expect_write(CTRL, 32'h12, "late hclk");
      end
      if (failures == 0) begin
        expect_read(CTRL, 32'h12, "late hclk, after a write");
      end
    end else if (test == "cut_write" || test == "late_fall") begin
      hclk_run = 1'b1;
      hclk_edges(hreset_len);
      hresetn = 1'b1;
      hclk_edges(20);
      expect_read(CTRL, 32'h10, "reset value");
      hclk_edges(12);
      if (test == "cut_write") begin
        cut_write(CTRL, 32'h10, 32'h12, 32'h5, 0, fall_ps, hold, "write cut in its first data-phase cycle");
        hclk_edges(12);
        cut_write(INJECT, 32'h0, 32'h400BE, 32'h6067D, 0, fall_ps, hold,
                  "write cut in its first data-phase cycle");
      end else begin
        cut_write(CTRL, 32'h10, 32'h12, 32'h5, 1, fall_ps, hold, "write cut in its second data-phase cycle");
      end
    end else if (test == "core_cut") begin
      hclk_run = 1'b1;
      hclk_edges(hreset_len);
      hresetn = 1'b1;
      hclk_edges(20);
      expect_read(CTRL, 32'h10, "reset value");
      hclk_edges(12);
      fork
        begin
          logic [31:0] rdata;
          logic        resp;
          logic        done;
          // The write cut by the core reset may get either response. With
          // FALL_PS negative it starts that many ps after the reset, in
          // whole hclk cycles.
          if (fall_ps < 0) begin
            hclk_edges((-fall_ps + 2499) / 2500);
          end
          transfer(1'b1, CTRL, 32'h12, 2000, rdata, resp, done);
          if (!done) begin
            fail("core reset during a write: the write did not finish");
          end
        end
        begin
          // rst_n falls FALL_PS after the start of the address phase, or
          // before it when negative
          if (fall_ps >= 0) begin
            #(fall_ps / 1000.0);
          end
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #(DRIVE);
          rst_n = 1'b1;
          repeat (3) @(posedge clk);
          edge_h = 1'b1;
        end
      join
      wait (edge_h);
      repeat (4) @(posedge hclk);
      #(DRIVE);
      expect_write(CTRL, 32'h13, "from the fourth hclk edge after edge H");
      expect_read(CTRL, 32'h13, "from the fourth hclk edge after edge H");
    end else begin
      fail($sformatf("no case named '%s'", test));
    end

    if (failures == 0) begin
      $display("AHBRESET PASS");
    end else begin
      $display("AHBRESET FAIL");
    end
    $finish;
  end

  // A run that hangs is a failure
  initial begin
    #(200us);
    $display("AHBRESET miss: time-out");
    $display("AHBRESET FAIL");
    $finish;
  end

endmodule
