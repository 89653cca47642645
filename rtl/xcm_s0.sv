// Request station S0: registers the four lanes of the request crossbar
module xcm_s0 import xcm_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       lane_a_select,
  input  logic [7:0]       lane_b_select,
  input  logic             rdma_first,
  input  logic [1:0][3:0]  head_opcode,
  input  logic [1:0][57:0] head_arg,
  input  logic [1:0][31:0] head_hash_west,
  input  logic [1:0][31:0] head_hash_east,
  input  logic [1:0][3:0]  head_tag,
  output logic [7:0]       lane_a_valid,
  output logic [7:0]       lane_b_valid,
  output logic [7:0]       lane_b_first,
  output logic [1:0][2:0]  lane_op,
  output logic [1:0][57:0] lane_arg,
  output logic [1:0][3:0]  lane_tag,
  output logic [1:0][7:0]  lane_west_bucket,
  output logic [1:0][21:0] lane_west_quot,
  output logic [1:0][7:0]  lane_east_bucket,
  output logic [1:0][21:0] lane_east_quot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_a_valid <= '0;
      lane_b_valid <= '0;
      lane_b_first <= '0;
    end else begin
      lane_a_valid <= lane_a_select;
      lane_b_valid <= lane_b_select;
      lane_b_first <= lane_a_select & lane_b_select & {8{rdma_first}};
    end
  end

  // illegal opcodes travel as LOOKUP
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      lane_op[p] <= (head_opcode[p] > OP_DISARM) ? OP_LOOKUP[2:0] : head_opcode[p][2:0];
      lane_arg[p] <= head_arg[p];
      lane_tag[p] <= head_tag[p];
      lane_west_bucket[p] <= head_hash_west[p][29:22];
      lane_west_quot[p] <= head_hash_west[p][21:0];
      lane_east_bucket[p] <= head_hash_east[p][29:22];
      lane_east_quot[p] <= head_hash_east[p][21:0];
    end
  end

endmodule
