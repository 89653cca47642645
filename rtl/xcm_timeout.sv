// Timeout path: registers the eight banks' expiry heads, takes them round robin, recovers
// each key by the inverse hash of its side, and drives the timeout port from an output
// register. A bank is not taken again until the fourth cycle after its take pulse, when
// its new head has passed the head register. A head is only taken while the holding
// register is sure to be free.
module xcm_timeout import xcm_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       exp_valid,
  input  logic [7:0][7:0]  exp_bucket,
  input  logic [7:0][21:0] exp_quot,
  input  logic [7:0][13:0] exp_deadline,
  output logic [7:0]       exp_take,
  output logic [7:0]       exp_left,
  output logic             tmo_valid,
  input  logic             tmo_ready,
  output logic [47:0]      tmo_data,
  output logic             tmo_done
);

  logic [7:0]       head_valid;
  logic [7:0][7:0]  head_bucket;
  logic [7:0][21:0] head_quot;
  logic [7:0][13:0] head_deadline;
  logic [7:0][1:0] cooldown;
  logic [7:0]      eligible;
  logic [2:0]      next_bank;
  logic [15:0]     eligible_twice;
  logic [15:0]     rotated_pick;
  logic [7:0]      pick;
  logic            take;
  logic [2:0]      picked_bank;
  logic            held_valid;
  logic [2:0]      held_bank;
  logic [7:0]      held_bucket;
  logic [21:0]     held_quot;
  logic [13:0]     held_deadline;
  logic            out_valid;
  logic [2:0]      out_bank;
  logic            out_load;
  logic [31:0]     key;

  // The heads are registered next to the arbiter: from the far banks the
  // wire alone takes a third of the cycle, which left too little for the
  // pick and the head select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= exp_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_bucket <= exp_bucket;
    head_quot <= exp_quot;
    head_deadline <= exp_deadline;
  end

  // round robin from the bank after the last one taken
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      eligible[b] = head_valid[b] & (cooldown[b] == 2'd0);
    end
  end

  assign eligible_twice = {eligible, eligible} >> next_bank;
  assign rotated_pick = {8'd0, eligible_twice[7:0] & -eligible_twice[7:0]} << next_bank;
  assign pick = rotated_pick[7:0] | rotated_pick[15:8];
  assign take = (|eligible) & (~held_valid | ~out_valid);

  always_comb begin
    picked_bank = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if (pick[b]) begin
        picked_bank = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 3'd0;
      exp_take <= '0;
      cooldown <= '0;
    end else begin
      if (take) begin
        next_bank <= picked_bank + 3'd1;
      end
      exp_take <= take ? pick : 8'd0;
      for (int b = 0; b < 8; b++) begin
        if (take && pick[b]) begin
          cooldown[b] <= 2'd3;
        end else if (cooldown[b] != 2'd0) begin
          cooldown[b] <= cooldown[b] - 2'd1;
        end
      end
    end
  end

  // holding register
  assign out_load = held_valid & (~out_valid | tmo_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (take) begin
      held_valid <= 1'b1;
    end else if (out_load) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_bank <= picked_bank;
      held_bucket <= head_bucket[picked_bank];
      held_quot <= head_quot[picked_bank];
      held_deadline <= head_deadline[picked_bank];
    end
  end

  xcm_unhash u_unhash (
    .side(held_bank[2]),
    .hash({held_bank[1:0], held_bucket, held_quot}),
    .key(key)
  );

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (tmo_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      tmo_data <= {key, 2'b00, held_deadline};
      out_bank <= held_bank;
    end
  end

  assign tmo_valid = out_valid & rst_n;
  assign tmo_done = tmo_valid & tmo_ready;

  // Each bank keeps the deadlines of its timeouts until they have left the
  // port, and limits its ARM delays by the oldest of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_left <= '0;
    end else begin
      exp_left <= tmo_done ? 8'(1) << out_bank : 8'd0;
    end
  end

endmodule
