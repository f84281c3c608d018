// ============================================================================
// lsu_bank_align.sv: load byte select and extension
// ============================================================================

module lsu_bank_align (
  input  logic [63:0] word,
  input  logic [2:0]  op,
  input  logic [2:0]  offset,
  output logic [63:0] data
);

  logic [1:0]      size;
  logic            sign;
  logic [2:0]      start;
  logic [7:0][7:0] source;
  logic [7:0]      byte0;
  logic [7:0]      byte1;
  logic [7:0]      byte2;
  logic [7:0]      byte3;
  logic            top_bit;
  logic [7:0]      fill;

  assign size   = op[1:0];
  assign sign   = op[2];
  assign source = word;

  // First byte of the naturally aligned item
  always_comb begin
    case (size)
      2'd0:    start = offset;
      2'd1:    start = {offset[2:1], 1'b0};
      2'd2:    start = {offset[2], 2'b00};
      default: start = 3'd0;
    endcase
  end

  assign byte0 = source[start];
  assign byte1 = source[{start[2:1], 1'b1}];
  assign byte2 = source[{start[2], 2'b10}];
  assign byte3 = source[{start[2], 2'b11}];

  // Extension
  always_comb begin
    case (size)
      2'd0:    top_bit = byte0[7];
      2'd1:    top_bit = byte1[7];
      default: top_bit = byte3[7];
    endcase
  end

  assign fill = {8{sign & top_bit}};

  always_comb begin
    case (size)
      2'd0:    data = {{7{fill}}, byte0};
      2'd1:    data = {{6{fill}}, byte1, byte0};
      2'd2:    data = {{4{fill}}, byte3, byte2, byte1, byte0};
      default: data = word;
    endcase
  end

endmodule
