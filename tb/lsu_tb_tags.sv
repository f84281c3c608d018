// ============================================================================
// lsu_tb_tags.sv: tag and DTLB neighbour model
// ============================================================================

`timescale 1ns / 1ps

module lsu_tb_tags (
  input  logic         clk,
  input  logic [2:0]   request_valid,
  input  logic [143:0] request_va,
  input  logic         update_valid,
  input  logic [6:0]   update_set,
  input  logic [2:0]   update_way,
  input  logic [41:0]  update_line,
  output logic [2:0]   hit,
  output logic [2:0]   miss,
  output logic [8:0]   way
);

  logic [34:0] tag   [128][8];
  logic        valid [128][8];

  initial begin
    for (int s = 0; s < 128; s++) begin
      for (int w = 0; w < 8; w++) begin
        tag[s][w]   = '0;
        valid[s][w] = 1'b0;
      end
    end
    hit  = '0;
    miss = '0;
    way  = '0;
  end

  // Fill updates and lookups
  // An update arrives one edge after its fill is accepted in cycle f and is
  // applied before the responses of cycle f+2 are computed.
  always @(posedge clk) begin
    logic [47:0] va;
    logic        found;
    logic [2:0]  found_way;

    if (update_valid) begin
      tag[update_set][update_way]   = update_line[41:7];
      valid[update_set][update_way] = 1'b1;
    end

    for (int lane = 0; lane < 3; lane++) begin
      va = request_va[48*lane +: 48];
      if (!request_valid[lane]) begin
        hit[lane]          <= 1'($urandom);
        miss[lane]         <= 1'($urandom);
        way[3*lane +: 3]   <= 3'($urandom);
      end else if (va[47:44] == 4'hF) begin
        hit[lane]          <= 1'b1;
        miss[lane]         <= 1'b1;
        way[3*lane +: 3]   <= 3'($urandom);
      end else if (va[47:44] == 4'hE || va[47:44] == 4'hD && lane == 0) begin
        hit[lane]          <= 1'b0;
        miss[lane]         <= 1'b0;
        way[3*lane +: 3]   <= 3'($urandom);
      end else begin
        found     = 1'b0;
        found_way = '0;
        for (int w = 0; w < 8; w++) begin
          if (valid[va[12:6]][w] && tag[va[12:6]][w] == va[47:13]) begin
            found     = 1'b1;
            found_way = 3'(w);
          end
        end
        hit[lane]        <= found;
        miss[lane]       <= !found;
        way[3*lane +: 3] <= found ? found_way : 3'($urandom);
      end
    end
  end

endmodule
