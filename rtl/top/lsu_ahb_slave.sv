// ============================================================================
// lsu_ahb_slave.sv: AHB-Lite slave and fabric side of the handshake
// ============================================================================

module lsu_ahb_slave (
  input  logic        hclk,
  input  logic        rst,
  input  logic        run,

  // AHB-Lite
  // Byte address bits, HTRANS[0] and write data above the widest register
  // field are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // Handshake towards the core clock domain
  output logic        request,
  output logic [9:0]  held_addr,
  output logic        held_write,
  output logic [18:0] held_wdata,
  input  logic        acknowledge,
  input  logic        core_pending,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C53_0100;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND,
    CAPTURED,
    CHECKED
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        acknowledge_sync;
  logic        pending_sync;
  logic        address_phase;
  logic [9:0]  word;
  logic        word_size;
  logic        core_register;
  logic        capture;
  logic        raise;
  logic [9:0]  access_addr;
  logic        access_write;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  lsu_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  lsu_sync u_pending_sync (
    .clk (hclk),
    .d   (core_pending),
    .q   (pending_sync)
  );

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  // No transfer is taken in the cycle in which the reset ends
  assign address_phase = ahb_sel & ahb_trans[1] & ahb_ready & run;
  assign word          = ahb_addr[11:2];
  assign word_size     = ahb_size == 3'd2;
  assign core_register = word != 10'd0;

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  // The access is captured once the acknowledge is low and the previous
  // request down, which may still be up from before a fabric reset. The
  // request rises two edges after the capture, when a fabric reset that
  // began before the capture edge has passed the synchronizer, so that
  // write data that the master no longer drove at that edge is never sent.
  assign capture = (state == WAIT) & !pending_sync & !request & !acknowledge_sync;
  assign raise   = (state == CHECKED) & !pending_sync;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        state_next = IDLE;
        if (address_phase) begin
          if (!word_size) begin
            state_next = ERROR_FIRST;
          end else if (core_register && pending_sync) begin
            state_next = ERROR_FIRST;
          end else if (core_register) begin
            state_next = WAIT;
          end
        end
      end
      WAIT: begin
        if (pending_sync) begin
          state_next = ERROR_FIRST;
        end else if (capture) begin
          state_next = CAPTURED;
        end
      end
      CAPTURED: begin
        if (pending_sync) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = CHECKED;
        end
      end
      CHECKED: begin
        if (pending_sync) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (pending_sync) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      state        <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
    end else begin
      state        <= state_next;
      ahb_readyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      ahb_resp     <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  // Address of an accepted core register access
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_SECOND) && address_phase && core_register) begin
      access_addr  <= word;
      access_write <= ahb_write;
    end
  end

  // Read data, at once for ID
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_SECOND) && address_phase && word_size && !core_register) begin
      ahb_rdata <= ID_VALUE;
    end else if (state == REQUEST && acknowledge_sync && !pending_sync) begin
      ahb_rdata <= core_rdata;
    end
  end

  // ==========================================================================
  // Request and held access
  // ==========================================================================

  // The fabric reset clears neither the request nor the held access. A high
  // acknowledge or a core reset always takes the request down.
  always_ff @(posedge hclk) begin
    if (acknowledge_sync | pending_sync) begin
      request <= 1'b0;
    end else if (raise & !rst) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (capture & !rst) begin
      held_addr  <= access_addr;
      held_write <= access_write;
      held_wdata <= ahb_wdata[18:0];
    end
  end

endmodule
