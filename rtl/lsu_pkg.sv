// ============================================================================
// lsu_pkg.sv: shared sizes, codes and payload layout
// ============================================================================

package lsu_pkg;

  // Sizes
  localparam int LANES          = 3;
  localparam int BANKS          = 8;
  localparam int VA_BITS        = 48;
  localparam int LINE_BITS      = 42;
  localparam int SET_BITS       = 7;
  localparam int WAY_BITS       = 3;
  localparam int DST_BITS       = 8;
  localparam int ROB_BITS       = 9;
  localparam int OP_BITS        = 3;
  localparam int PAYLOAD_BITS   = 25;
  localparam int PAYLOAD_WIDTH  = 46;
  localparam int QUEUE_ENTRIES  = 26;
  localparam int BANK_CHAINS    = 4;
  localparam int SCAN_CHAINS    = 33;

  // Result status
  localparam logic [1:0] STATUS_DATA          = 2'd0;
  localparam logic [1:0] STATUS_REPLAY        = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // Payload fields
  typedef struct packed {
    logic [1:0]          lane;
    logic [2:0]          offset;
    logic [OP_BITS-1:0]  op;
    logic [ROB_BITS-1:0] rob;
    logic [DST_BITS-1:0] dst;
  } payload_t;

endpackage
