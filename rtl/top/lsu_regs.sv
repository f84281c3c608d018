// ============================================================================
// lsu_regs.sv: core-side registers, counters and ECC log
// ============================================================================

module lsu_regs
  import lsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // Handshake from the fabric side
  input  logic                           request,
  input  logic                           fabric_up,
  input  logic [9:0]                     held_addr,
  input  logic                           held_write,
  input  logic [18:0]                    held_wdata,
  output logic                           acknowledge,
  output logic                           pending,
  output logic [31:0]                    rdata,

  // Configuration
  output logic [4:0]                     late_limit,
  output logic                           inject_enable,
  output logic [2:0]                     inject_bank,
  output logic [6:0]                     inject_bit0,
  output logic [6:0]                     inject_bit1,
  output logic                           inject_double,

  // Events
  input  logic [LANES-1:0]               event_load,
  input  logic [LANES-1:0]               event_result,
  input  logic [LANES-1:0]               event_replay,
  input  logic [LANES-1:0]               event_cancel,
  input  logic [LANES-1:0]               event_stall,
  input  logic [BANKS-1:0]               event_merged,
  input  logic [BANKS-1:0]               event_corrected,
  input  logic [BANKS-1:0]               event_uncorrectable,
  input  logic                           event_fill,
  input  logic                           event_store,

  // ECC log of the banks
  input  logic [BANKS-1:0]               el_valid,
  input  logic [BANKS-1:0][SET_BITS-1:0] el_set,
  input  logic [BANKS-1:0][WAY_BITS-1:0] el_way,
  input  logic [BANKS-1:0][7:0]          el_syndrome,
  input  logic [BANKS-1:0]               el_uncorrectable,
  input  logic [BANKS-1:0]               el_store
);

  localparam int COUNTERS = 10;

  // Word addresses
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_INJECT     = 10'h002;
  localparam logic [9:0] ADDR_ECC_STATUS = 10'h003;
  localparam logic [9:0] ADDR_ECC_ADDR   = 10'h004;
  localparam logic [9:0] ADDR_COUNT      = 10'h008;

  typedef struct packed {
    logic                valid;
    logic                more;
    logic [2:0]          bank;
    logic [SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] way;
    logic [7:0]          syndrome;
    logic                uncorrectable;
    logic                store;
  } log_t;

  logic                          request_sync;
  logic                          seen_low;
  logic                          access;
  logic                          flush;
  logic                          write;

  logic                          status_valid;
  logic                          status_uncorrectable;
  logic                          status_store;
  logic                          status_overflow;
  logic [2:0]                    log_bank;
  logic [SET_BITS-1:0]           log_set;
  logic [WAY_BITS-1:0]           log_way;
  logic [7:0]                    log_syndrome;
  log_t                          error_found;
  log_t                          error_q;
  logic                          valid_kept;

  logic [COUNTERS-1:0][3:0]      increment;
  logic [COUNTERS-1:0][3:0]      increment_q;
  logic [COUNTERS-1:0][31:0]     count;
  logic [31:0]                   read_value;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  lsu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The reset state goes to the fabric side, which answers a waiting access
  // with ERROR and lowers its request. After the reset a request is served
  // only once it has been seen low while hresetn, through the synchronizer
  // of fabric_up, was high, and the reset state stays up until the request
  // is low, so that a request left high by power-up, scan or a reset that
  // the fabric side did not see is always taken down. While hresetn is low
  // such a request is acknowledged instead and has no effect: it may come
  // from the power-up or scan state of a fabric side whose clock was stopped
  // until then, and the fabric side then waits for it like a kept request.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending     <= 1'b1;
      seen_low    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= request_sync & !seen_low & fabric_up & !acknowledge;
      if (!request_sync && fabric_up) begin
        seen_low <= 1'b1;
      end
      if (!request_sync) begin
        acknowledge <= 1'b0;
      end else if (access || flush) begin
        acknowledge <= 1'b1;
      end
    end
  end

  assign access = request_sync & seen_low & !pending & !acknowledge;
  assign flush  = request_sync & !seen_low & !fabric_up;
  assign write  = access & held_write;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      late_limit    <= 5'd16;
      inject_enable <= 1'b0;
      inject_bank   <= '0;
      inject_bit0   <= '0;
      inject_bit1   <= '0;
      inject_double <= 1'b0;
    end else if (write) begin
      if (held_addr == ADDR_CTRL) begin
        late_limit <= held_wdata[4:0];
      end
      if (held_addr == ADDR_INJECT) begin
        inject_enable <= held_wdata[0];
        inject_bank   <= held_wdata[3:1];
        inject_bit0   <= held_wdata[10:4];
        inject_bit1   <= held_wdata[17:11];
        inject_double <= held_wdata[18];
      end
    end
  end

  // ==========================================================================
  // ECC log
  // ==========================================================================

  // Lowest bank with an error, and whether another bank found one too
  always_comb begin
    error_found      = '0;
    error_found.more = (el_valid & (el_valid - 1'b1)) != '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (el_valid[b]) begin
        error_found.valid         = 1'b1;
        error_found.bank          = 3'(b);
        error_found.set           = el_set[b];
        error_found.way           = el_way[b];
        error_found.syndrome      = el_syndrome[b];
        error_found.uncorrectable = el_uncorrectable[b];
        error_found.store         = el_store[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
    end else begin
      error_q <= error_found;
    end
  end

  // A clear and a new error in one cycle leave the new error logged
  assign valid_kept = status_valid & !(write & (held_addr == ADDR_ECC_STATUS) & held_wdata[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid         <= 1'b0;
      status_uncorrectable <= 1'b0;
      status_store         <= 1'b0;
      status_overflow      <= 1'b0;
    end else begin
      if (write && held_addr == ADDR_ECC_STATUS) begin
        status_valid         <= status_valid         & !held_wdata[0];
        status_uncorrectable <= status_uncorrectable & !held_wdata[1];
        status_store         <= status_store         & !held_wdata[2];
        status_overflow      <= status_overflow      & !held_wdata[3];
      end
      if (error_q.valid) begin
        if (valid_kept || error_q.more) begin
          status_overflow <= 1'b1;
        end
        if (!valid_kept) begin
          status_valid         <= 1'b1;
          status_uncorrectable <= error_q.uncorrectable;
          status_store         <= error_q.store;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log_bank     <= '0;
      log_set      <= '0;
      log_way      <= '0;
      log_syndrome <= '0;
    end else if (error_q.valid && !valid_kept) begin
      log_bank     <= error_q.bank;
      log_set      <= error_q.set;
      log_way      <= error_q.way;
      log_syndrome <= error_q.syndrome;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  function automatic logic [3:0] ones(input logic [BANKS-1:0] bits);
    ones = '0;
    for (int i = 0; i < BANKS; i++) begin
      ones = ones + 4'(bits[i]);
    end
  endfunction

  always_comb begin
    increment[0] = ones(BANKS'(event_load));
    increment[1] = ones(BANKS'(event_result));
    increment[2] = ones(BANKS'(event_replay));
    increment[3] = ones(BANKS'(event_cancel));
    increment[4] = ones(event_merged);
    increment[5] = ones(event_corrected);
    increment[6] = ones(event_uncorrectable);
    increment[7] = ones(BANKS'(event_stall));
    increment[8] = 4'(event_fill);
    increment[9] = 4'(event_store);
  end

  // Counts are added one cycle after the event
  always_ff @(posedge clk) begin
    if (rst) begin
      increment_q <= '0;
      count       <= '0;
    end else begin
      increment_q <= increment;
      for (int c = 0; c < COUNTERS; c++) begin
        if (write && held_addr == ADDR_COUNT + 10'(c)) begin
          count[c] <= '0;
        end else begin
          count[c] <= count[c] + 32'(increment_q[c]);
        end
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    case (held_addr)
      ADDR_CTRL:       read_value = {27'd0, late_limit};
      ADDR_INJECT:     read_value = {13'd0, inject_double, inject_bit1, inject_bit0, inject_bank, inject_enable};
      ADDR_ECC_STATUS: read_value = {28'd0, status_overflow, status_store, status_uncorrectable, status_valid};
      ADDR_ECC_ADDR:   read_value = {11'd0, log_syndrome, log_way, log_set, log_bank};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (held_addr == ADDR_COUNT + 10'(c)) begin
            read_value = count[c];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access & !held_write) begin
      rdata <= read_value;
    end
  end

endmodule
