// ============================================================================
// lsu_tb_ahb.sv: AHB-Lite master and fabric reset source
// ============================================================================

`timescale 1ns / 1ps

module lsu_tb_ahb (
  input  logic         hclk,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [255:0] push_word,
  input  logic [31:0]  push_low,
  input  logic [31:0]  push_high,
  output logic         busy,
  output int           failures,
  output int           first_accesses,
  output logic         core_reset_toggle,
  output int           core_reset_cycles,
  output logic         hresetn,
  output logic         ahb_sel,
  output logic [11:0]  ahb_addr,
  output logic [1:0]   ahb_trans,
  output logic         ahb_write,
  output logic [2:0]   ahb_size,
  output logic [31:0]  ahb_wdata,
  output logic         ahb_ready,
  input  logic         ahb_readyout,
  input  logic [31:0]  ahb_rdata,
  input  logic         ahb_resp
);

  localparam int DEPTH = 1024;

  localparam logic [7:0] OP_RESET_FABRIC = 8'h09;

  localparam int CHECK_NONE    = 0;
  localparam int CHECK_OKAY    = 1;
  localparam int CHECK_ERROR   = 2;
  localparam int CHECK_COUNTER = 3;
  localparam int CHECK_EITHER  = 4;

  localparam int FLAG_FABRIC_RESET = 0;
  localparam int FLAG_CORE_RESET   = 1;
  localparam int FLAG_SEQ          = 2;
  localparam int FLAG_PIPELINED    = 3;
  localparam int FLAG_OTHER_SLAVE  = 4;
  localparam int FLAG_NO_TRANSFER  = 5;

  // Transfers written to CTRL after hresetn rises and before the slave may
  // accept them; no test writes this value.
  localparam logic [31:0] RESET_JUNK = 32'h15;

  // Outcome classes of an access against a core reset
  localparam int CLASS_NORMAL = 0;
  localparam int CLASS_ANY    = 1;
  localparam int CLASS_ERROR  = 2;
  localparam int CLASS_AFTER  = 3;

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  logic [255:0] queue_word [DEPTH];
  logic [31:0]  queue_low  [DEPTH];
  logic [31:0]  queue_high [DEPTH];
  int           queue_head;
  int           queue_tail;

  always @(posedge clk) begin
    if (push) begin
      queue_word[queue_tail % DEPTH] <= push_word;
      queue_low[queue_tail % DEPTH]  <= push_low;
      queue_high[queue_tail % DEPTH] <= push_high;
      queue_tail                     <= queue_tail + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric reset source
  // --------------------------------------------------------------------------

  logic fabric_request;
  logic fabric_done;
  int   fabric_cycles;

  initial begin
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #1.1;
    hresetn = 1'b1;
    forever begin
      wait (fabric_request != fabric_done);
      #0.9;
      hresetn = 1'b0;
      repeat (fabric_cycles) @(posedge hclk);
      #1.1;
      hresetn     = 1'b1;
      fabric_done = fabric_request;
    end
  end

  // --------------------------------------------------------------------------
  // Core reset edges E and H, seen from the hclk side
  // --------------------------------------------------------------------------

  int   core_lows;
  int   core_highs;
  logic edge_e_toggle;
  logic edge_h_toggle;

  initial begin
    core_lows     = 0;
    core_highs    = 0;
    edge_e_toggle = 1'b0;
    edge_h_toggle = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_lows  = core_highs > 0 ? 1 : core_lows + 1;
      core_highs = 0;
      if (core_lows == 3)
        edge_e_toggle <= !edge_e_toggle;
    end else begin
      core_highs++;
      if (core_highs == 3 && core_lows >= 3)
        edge_h_toggle <= !edge_h_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer engine
  // --------------------------------------------------------------------------

  logic         address_valid;
  logic [255:0] address_word;
  logic [31:0]  address_low;
  logic [31:0]  address_high;

  logic         data_valid;
  logic         data_other;
  logic [255:0] data_word;
  logic [31:0]  data_low;
  logic [31:0]  data_high;
  int           data_waits;
  int           data_class;
  int           data_resets;
  logic         edge_e_seen;
  logic         edge_h_seen;
  logic         core_in_reset;
  int           since_e;
  int           since_h;
  int           core_resets;
  int           other_waits;
  logic         other_ready;
  logic         error_first;
  logic         idle_check;

  int           reset_lows;
  int           reset_highs;
  logic         checking;

  assign ahb_ready = data_other ? other_ready : ahb_readyout;
  assign busy      = queue_head != queue_tail || address_valid || data_valid
                     || fabric_request != fabric_done || reset_highs < 3;

  initial begin
    queue_head        = 0;
    queue_tail        = 0;
    failures          = 0;
    first_accesses    = 0;
    core_reset_toggle = 1'b0;
    core_reset_cycles = 0;
    fabric_request    = 1'b0;
    fabric_done       = 1'b0;
    fabric_cycles     = 0;
    address_valid     = 1'b0;
    address_word      = '0;
    address_low       = '0;
    address_high      = '0;
    data_valid        = 1'b0;
    data_other        = 1'b0;
    data_word         = '0;
    data_low          = '0;
    data_high         = '0;
    data_waits        = 0;
    other_waits       = 0;
    other_ready       = 1'b1;
    error_first       = 1'b0;
    idle_check        = 1'b0;
    reset_lows        = 0;
    reset_highs       = 0;
    data_class        = CLASS_NORMAL;
    data_resets       = 0;
    edge_e_seen       = 1'b0;
    edge_h_seen       = 1'b0;
    core_in_reset     = 1'b0;
    since_e           = 1000;
    since_h           = 1000;
    core_resets       = 0;
    checking          = 1'b0;
    ahb_sel           = 1'b0;
    ahb_addr          = '0;
    ahb_trans         = '0;
    ahb_write         = 1'b0;
    ahb_size          = '0;
    ahb_wdata         = '0;
  end

  function automatic logic [11:0] field_addr(logic [255:0] w);
    return w[15:4];
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL ahb %0.1f ns: %s", $realtime, message);
  endtask

  // Completion of a data phase of this slave
  task automatic complete(logic [255:0] w, logic [31:0] low, logic [31:0] high,
                          logic [31:0] rdata, logic resp, logic had_error_first,
                          int access_class);
    logic        write;
    logic [11:0] addr;
    logic [31:0] expect_value;
    logic [31:0] mask;
    int          check;
    string       what;

    write        = w[0];
    addr         = w[15:4];
    expect_value = w[79:48];
    mask         = w[111:80];
    check        = int'(w[115:112]);
    what = $sformatf("%s 0x%03h size %0d", write ? "write" : "read", addr, w[3:1]);

    if (resp && !had_error_first)
      fail($sformatf("%s: ERROR response without its first cycle", what));

    // Accesses that meet a core reset, by the time of their address phase
    if (check != CHECK_NONE && access_class == CLASS_ERROR && !resp)
      fail($sformatf("%s: address phase between the fourth hclk edge after edge E and edge H, expected ERROR, seen OKAY",
                     what));
    if (access_class == CLASS_ERROR || access_class == CLASS_ANY)
      check = CHECK_NONE;
    else if (access_class == CLASS_AFTER && check != CHECK_NONE)
      check = CHECK_EITHER;

    case (check)
      CHECK_OKAY: begin
        if (resp)
          fail($sformatf("%s: expected OKAY, seen ERROR", what));
        else if (!write && (rdata & mask) != (expect_value & mask))
          fail($sformatf("%s: expected 0x%08h (mask 0x%08h), seen 0x%08h",
                         what, expect_value, mask, rdata));
      end
      CHECK_ERROR: begin
        if (!resp)
          fail($sformatf("%s: expected ERROR, seen OKAY", what));
      end
      CHECK_COUNTER: begin
        if (resp)
          fail($sformatf("%s: expected OKAY, seen ERROR", what));
        else if (rdata < low || rdata > high)
          fail($sformatf("%s: counter expected %0d to %0d, seen %0d",
                         what, low, high, rdata));
      end
      CHECK_EITHER: begin
        if (!resp && !write && (rdata & mask) != (expect_value & mask))
          fail($sformatf("%s: expected ERROR or 0x%08h (mask 0x%08h), seen 0x%08h",
                         what, expect_value, mask, rdata));
      end
      default: ;
    endcase
  endtask

  always @(posedge hclk) begin
    logic       bus_ready;
    logic       in_reset;
    logic       flags_pipelined;
    logic [7:0] flags;
    logic [7:0] opcode;

    bus_ready = ahb_ready;
    in_reset  = reset_lows >= 3 && reset_highs < 3;

    // Core reset edges
    since_e++;
    since_h++;
    if (edge_e_toggle != edge_e_seen) begin
      edge_e_seen   = edge_e_toggle;
      core_in_reset = 1'b1;
      since_e       = 1;
      core_resets++;
    end
    if (edge_h_toggle != edge_h_seen) begin
      edge_h_seen   = edge_h_toggle;
      core_in_reset = 1'b0;
      since_h       = 1;
    end

    // Slave outputs while the fabric reset is applied
    if (checking && in_reset && (!ahb_readyout || ahb_resp))
      fail($sformatf("readyout %0b resp %0b while hresetn is applied",
                     ahb_readyout, ahb_resp));

    // IDLE and BUSY get OKAY with no wait state
    if (idle_check && !data_valid && (!ahb_readyout || ahb_resp))
      fail($sformatf("readyout %0b resp %0b after an IDLE or BUSY transfer",
                     ahb_readyout, ahb_resp));
    idle_check = 1'b0;

    // A transfer in flight is abandoned when hresetn is seen low
    if (!hresetn) begin
      address_valid = 1'b0;
      data_valid    = 1'b0;
      data_other    = 1'b0;
      other_ready   = 1'b1;
      error_first   = 1'b0;
    end else if (reset_highs >= 3) begin

      // Data phase
      if (data_valid) begin
        if (bus_ready) begin
          if (!data_other)
            complete(data_word, data_low, data_high, ahb_rdata, ahb_resp, error_first,
                     data_resets != core_resets ? CLASS_ANY : data_class);
          data_valid  = 1'b0;
          data_other  = 1'b0;
          other_ready = 1'b1;
          error_first = 1'b0;
        end else if (data_other) begin
          if (other_waits > 0)
            other_waits--;
          other_ready = other_waits == 0;
        end else begin
          if (error_first)
            fail($sformatf("address 0x%03h: second ERROR cycle missing",
                           field_addr(data_word)));
          error_first = ahb_resp;
          data_waits++;
          flags = data_word[127:120];
          if (flags[FLAG_FABRIC_RESET] && data_waits == int'(data_word[143:128])) begin
            fabric_cycles  = int'(data_word[159:144]);
            fabric_request = !fabric_request;
          end
          if (flags[FLAG_CORE_RESET] && data_waits == int'(data_word[143:128])) begin
            core_reset_cycles = int'(data_word[159:144]);
            core_reset_toggle = !core_reset_toggle;
          end
          if (data_waits == 600) begin
            fail($sformatf("address 0x%03h: no response in 600 hclk cycles",
                           field_addr(data_word)));
            data_valid = 1'b0;
          end
        end
      end

      // Address phase
      if (address_valid && bus_ready) begin
        flags = address_word[127:120];
        if (flags[FLAG_OTHER_SLAVE]) begin
          data_valid  = 1'b1;
          data_other  = 1'b1;
          data_word   = address_word;
          other_waits = int'(address_word[143:128]);
          other_ready = other_waits == 0;
        end else if (flags[FLAG_NO_TRANSFER]) begin
          idle_check = 1'b1;
        end else begin
          data_valid  = 1'b1;
          data_other  = 1'b0;
          data_word   = address_word;
          data_low    = address_low;
          data_high   = address_high;
          data_waits  = 0;
          error_first = 1'b0;
          data_resets = core_resets;
          if (address_word[15:6] == '0)
            data_class = CLASS_NORMAL;
          else if (core_in_reset && since_e >= 4)
            data_class = CLASS_ERROR;
          else if (core_in_reset)
            data_class = CLASS_ANY;
          else if (since_h < 4)
            data_class = CLASS_AFTER;
          else
            data_class = CLASS_NORMAL;
        end
        address_valid = 1'b0;
      end
    end

    // Reset tracking
    if (!hresetn) begin
      reset_lows  = reset_highs > 0 ? 1 : reset_lows + 1;
      reset_highs = 0;
    end else begin
      reset_highs++;
    end
    if (reset_lows >= 3)
      checking = 1'b1;

    // Next command
    flags_pipelined = data_valid && data_word[120 + FLAG_PIPELINED];
    if (hresetn && reset_highs >= 3 && !address_valid && (!data_valid || flags_pipelined)
        && fabric_request == fabric_done && queue_head != queue_tail) begin
      opcode = queue_word[queue_head % DEPTH][255:248];
      if (opcode == OP_RESET_FABRIC) begin
        if (!data_valid) begin
          fabric_cycles  = int'(queue_word[queue_head % DEPTH][31:0]);
          fabric_request = !fabric_request;
          queue_head++;
        end
      end else begin
        if (reset_highs == 3)
          first_accesses++;
        address_valid = 1'b1;
        address_word  = queue_word[queue_head % DEPTH];
        address_low   = queue_low[queue_head % DEPTH];
        address_high  = queue_high[queue_head % DEPTH];
        queue_head++;
      end
    end

    // Bus drive for the next cycle
    if (hresetn && reset_highs < 3) begin
      ahb_sel   <= 1'b1;
      ahb_addr  <= 12'h004;
      ahb_trans <= 2'b10;
      ahb_write <= 1'b1;
      ahb_size  <= 3'd2;
      ahb_wdata <= RESET_JUNK;
    end else if (address_valid) begin
      flags = address_word[127:120];
      ahb_sel   <= !flags[FLAG_OTHER_SLAVE];
      ahb_addr  <= address_word[15:4];
      ahb_write <= address_word[0];
      ahb_size  <= address_word[3:1];
      if (flags[FLAG_NO_TRANSFER])
        ahb_trans <= address_word[128] ? 2'b01 : 2'b00;
      else
        ahb_trans <= flags[FLAG_SEQ] ? 2'b11 : 2'b10;
      ahb_wdata <= data_valid && !data_other && data_word[0] ? data_word[47:16] : $urandom;
    end else begin
      ahb_sel   <= 1'($urandom);
      ahb_addr  <= 12'($urandom);
      ahb_trans <= 2'b00;
      ahb_write <= 1'($urandom);
      ahb_size  <= 3'($urandom);
      ahb_wdata <= data_valid && !data_other && data_word[0] ? data_word[47:16] : $urandom;
    end
  end

endmodule
