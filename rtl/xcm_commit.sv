// Commit bus registers. A bank's own commit or release from a same-cycle pair goes out
// directly. Messages of pairs made in the reorder buffers come from each buffer's picker
// on its own lane and wait a cycle when the direct message takes that bank's lane.
module xcm_commit import xcm_pkg::*; (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      ans_valid,
  input  logic [7:0]      ans_port,
  input  logic [7:0][1:0] ans_status,
  input  logic [7:0][2:0] ans_slot,
  input  logic [7:0]      direct_message,
  input  logic [7:0]      direct_commit,
  input  logic [1:0]      west_message,
  input  logic [1:0]      west_commit,
  input  logic [1:0][1:0] west_row,
  input  logic [1:0][2:0] west_slot,
  input  logic [1:0]      east_message,
  input  logic [1:0]      east_commit,
  input  logic [1:0][1:0] east_row,
  input  logic [1:0][2:0] east_slot,
  output logic [1:0]      west_sent,
  output logic [1:0]      east_sent,
  output logic [7:0]      cmt_a_valid,
  output logic [7:0]      cmt_a_commit,
  output logic [7:0][2:0] cmt_a_slot,
  output logic [7:0]      cmt_b_valid,
  output logic [7:0]      cmt_b_commit,
  output logic [7:0][2:0] cmt_b_slot
);

  logic [1:0][7:0] direct_on_lane;
  logic [1:0][7:0] picked_on_lane;
  logic [1:0][7:0] picked_commit;
  logic [1:0][7:0][2:0] picked_slot;
  logic [1:0][7:0] message_valid;
  logic [1:0][7:0] message_commit;
  logic [1:0][7:0][2:0] message_slot;

  // lane L carries the messages of port L
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int b = 0; b < 8; b++) begin
        direct_on_lane[lane][b] = direct_message[b] & (ans_port[b] == 1'(lane));
        if (b < 4) begin
          picked_on_lane[lane][b] = west_message[lane] & (west_row[lane] == 2'(b));
          picked_commit[lane][b] = west_commit[lane];
          picked_slot[lane][b] = west_slot[lane];
        end else begin
          picked_on_lane[lane][b] = east_message[lane] & (east_row[lane] == 2'(b - 4));
          picked_commit[lane][b] = east_commit[lane];
          picked_slot[lane][b] = east_slot[lane];
        end
        message_valid[lane][b] = direct_on_lane[lane][b] | picked_on_lane[lane][b];
        message_commit[lane][b] = direct_on_lane[lane][b] ? direct_commit[b] : picked_commit[lane][b];
        message_slot[lane][b] = direct_on_lane[lane][b] ? ans_slot[b] : picked_slot[lane][b];
      end
      west_sent[lane] = west_message[lane] & ~|(direct_on_lane[lane][3:0] & picked_on_lane[lane][3:0]);
      east_sent[lane] = east_message[lane] & ~|(direct_on_lane[lane][7:4] & picked_on_lane[lane][7:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_a_valid <= '0;
      cmt_b_valid <= '0;
    end else begin
      cmt_a_valid <= message_valid[0];
      cmt_b_valid <= message_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    cmt_a_commit <= message_commit[0];
    cmt_a_slot <= message_slot[0];
    cmt_b_commit <= message_commit[1];
    cmt_b_slot <= message_slot[1];
  end

  // slots that answered RESERVED and have had no message yet, for the checks only
  // Checks start with the first reset, since the flops hold random values
  // before it.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_check
    logic [7:0] reserved;
    logic [7:0] reserving;
    logic [7:0] messaged;

    always_comb begin
      reserving = '0;
      messaged = '0;
      if (ans_valid[b] && ans_status[b] == ANS_RESERVED) begin
        reserving[ans_slot[b]] = 1'b1;
      end
      if (message_valid[0][b]) begin
        messaged[message_slot[0][b]] = 1'b1;
      end
      if (message_valid[1][b]) begin
        messaged[message_slot[1][b]] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved <= '0;
      end else begin
        reserved <= (reserved | reserving) & ~messaged;
      end
    end

    always_ff @(posedge clk) begin
      if (checking & rst_n) begin
        assert ((messaged & ~(reserved | reserving)) == '0)
          else $error("commit-bus message to bank %0d for a slot it did not reserve", b);
        assert ((reserving & reserved) == '0)
          else $error("bank %0d reserved a pending-insert slot twice", b);
        assert (!(message_valid[0][b] && message_valid[1][b] && message_slot[0][b] == message_slot[1][b]))
          else $error("two messages for one pending-insert slot of bank %0d", b);
      end
    end
  end

endmodule
