// Issue stage: picks which ingress heads go to the banks this cycle, in acceptance order,
// with one credit counter per bank following the bank's queue. The older head issues when
// both of its banks hold a credit and its port has a free reorder-buffer entry. The younger
// head issues with it on the credits left over, or passes a stalled older head when it
// shares no bucket with any older event still waiting on the other port.
module xcm_issue import xcm_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0][1:0]     waiting_valid,
  input  logic [1:0][1:0][9:0] waiting_west_bucket,
  input  logic [1:0][1:0][9:0] waiting_east_bucket,
  input  logic [1:0][1:0]     head_older,
  input  logic [1:0]          rob_full,
  input  logic [7:0]          credit_return,
  output logic [1:0]          issue,
  output logic [7:0]          lane_a_select,
  output logic [7:0]          lane_b_select,
  output logic                rdma_first
);

  localparam logic [3:0] FULL_CREDITS = 4'(QUEUE_DEPTH);

  logic [7:0][3:0] credits;
  logic [7:0][3:0] credits_next;
  logic [7:0]      has_one;
  logic [7:0]      has_two;
  logic [1:0][1:0] west_row;
  logic [1:0][1:0] east_row;
  logic [1:0]      base_ok;
  logic [1:0]      alone_ok;
  logic [1:0]      shared_ok;
  logic [1:0][1:0] conflict;
  logic [1:0]      blocked_all;
  logic [1:0]      blocked_rest;
  logic            west_same;
  logic            east_same;
  logic [1:0]      issue_alone;
  logic [1:0]      issue_shared;

  // credit levels
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      has_one[b] = credits[b] != 4'd0;
      has_two[b] = credits[b] > 4'd1;
    end
  end

  // heads of both ports
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      west_row[p] = waiting_west_bucket[p][0][9:8];
      east_row[p] = waiting_east_bucket[p][0][9:8];
    end
  end

  assign west_same = west_row[0] == west_row[1];
  assign east_same = east_row[0] == east_row[1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      base_ok[p] = waiting_valid[p][0] & ~rob_full[p];
      alone_ok[p] = base_ok[p] & has_one[{1'b0, west_row[p]}] & has_one[{1'b1, east_row[p]}];
      shared_ok[p] = base_ok[p]
                   & (west_same ? has_two[{1'b0, west_row[p]}] : has_one[{1'b0, west_row[p]}])
                   & (east_same ? has_two[{1'b1, east_row[p]}] : has_one[{1'b1, east_row[p]}]);
    end
  end

  // bucket compares of each head against the other port's waiting events
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 2; j++) begin
        conflict[p][j] = waiting_valid[1-p][j]
                       & 2'(j) < head_older[p]
                       & (waiting_west_bucket[1-p][j] == waiting_west_bucket[p][0]
                        | waiting_east_bucket[1-p][j] == waiting_east_bucket[p][0]);
      end
      blocked_all[p] = |conflict[p];
      blocked_rest[p] = conflict[p][1];
    end
  end

  // The older head never waits for the younger one. The younger head issues beside it
  // only with the credits left over, and may otherwise pass it on a disjoint bucket.
  assign rdma_first = ~waiting_valid[0][0] | (head_older[0] != 2'd0);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      issue_alone[p] = alone_ok[p] & ~blocked_all[p];
      issue_shared[p] = shared_ok[p] & ~blocked_rest[p];
    end
    if (rdma_first) begin
      issue[1] = alone_ok[1];
      issue[0] = alone_ok[1] ? issue_shared[0] : issue_alone[0];
    end else begin
      issue[0] = alone_ok[0];
      issue[1] = alone_ok[0] ? issue_shared[1] : issue_alone[1];
    end
  end

  // bank selects of both lanes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_a_select[b] = issue[0] & (west_row[0] == 2'(b));
      lane_a_select[4 + b] = issue[0] & (east_row[0] == 2'(b));
      lane_b_select[b] = issue[1] & (west_row[1] == 2'(b));
      lane_b_select[4 + b] = issue[1] & (east_row[1] == 2'(b));
    end
  end

  // Credit counters. The counts one up and one or two down are formed from the registers,
  // so the issue decision only selects among them.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      case ({credit_return[b], lane_a_select[b], lane_b_select[b]})
        3'b100: credits_next[b] = credits[b] + 4'd1;
        3'b010, 3'b001, 3'b111: credits_next[b] = credits[b] - 4'd1;
        3'b011: credits_next[b] = credits[b] - 4'd2;
        default: credits_next[b] = credits[b];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        credits[b] <= FULL_CREDITS;
      end else begin
        credits[b] <= credits_next[b];
      end
    end
  end

  // Checks start with the first reset, since the flops hold random values
  // before it.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking & rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert (credits[b] <= FULL_CREDITS)
          else $error("credit counter of bank %0d above the queue depth", b);
        assert (credits[b] + {3'd0, credit_return[b]} >= {3'd0, lane_a_select[b]} + {3'd0, lane_b_select[b]})
          else $error("credit counter of bank %0d below zero", b);
      end
    end
  end

endmodule
