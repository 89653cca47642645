// Response station R0: registers every bank's answer bus and its credit pulse
module xcm_r0 import xcm_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       bank_ans_valid,
  input  logic [7:0]       bank_ans_port,
  input  logic [7:0][3:0]  bank_ans_tag,
  input  logic [7:0][1:0]  bank_ans_status,
  input  logic [7:0][2:0]  bank_ans_load,
  input  logic [7:0][2:0]  bank_ans_slot,
  input  logic [7:0][43:0] bank_ans_slice,
  input  logic [7:0]       bank_credit,
  output logic [7:0]       ans_valid,
  output logic [7:0]       ans_port,
  output logic [7:0][3:0]  ans_tag,
  output logic [7:0][1:0]  ans_status,
  output logic [7:0][2:0]  ans_load,
  output logic [7:0][2:0]  ans_slot,
  output logic [7:0][43:0] ans_slice,
  output logic [7:0]       credit_return
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ans_valid <= '0;
      credit_return <= '0;
    end else begin
      ans_valid <= bank_ans_valid;
      credit_return <= bank_credit;
    end
  end

  always_ff @(posedge clk) begin
    ans_port <= bank_ans_port;
    ans_tag <= bank_ans_tag;
    ans_status <= bank_ans_status;
    ans_load <= bank_ans_load;
    ans_slot <= bank_ans_slot;
    ans_slice <= bank_ans_slice;
  end

endmodule
