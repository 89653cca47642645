// Pending-insert slots of the bank.
// An insert claims the lowest free slot when it issues, which holds its bucket
// from then on. When the insert misses with a free way, the slot is filled with
// the way, the tag word to write and the initial context, and waits for the
// commit bus; any other outcome frees it again. A commit queues the slot for
// its two SRAM writes, and the slot is freed once both are done.
module xcm_bank_pending
  import xcm_pkg::*;
  import xcm_bank_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // bucket match
  output logic [PENDING_SLOTS-1:0]          slot_valid,
  output logic [PENDING_SLOTS-1:0][BUCKET_BITS-1:0] slot_bucket,

  // claim at issue
  output logic                              free_valid,
  output logic [SLOT_BITS-1:0]              free_index,
  input  logic                              claim,
  input  logic [BUCKET_BITS-1:0]            claim_bucket,

  // outcome at the answer
  input  logic                              fill,
  input  logic                              drop,
  input  logic [SLOT_BITS-1:0]              outcome_index,
  input  logic [WAY_BITS-1:0]               fill_way,
  input  tag_way_t [WAYS-1:0]               fill_tag,
  input  logic [CTX_BITS-1:0]               fill_context,

  // commit bus, registered at the pins
  input  logic                              message_a_valid,
  input  logic                              message_a_commit,
  input  logic [SLOT_BITS-1:0]              message_a_slot,
  input  logic                              message_b_valid,
  input  logic                              message_b_commit,
  input  logic [SLOT_BITS-1:0]              message_b_slot,

  // commit writes
  output logic                              commit_request,
  output logic [BUCKET_BITS-1:0]            commit_bucket,
  output logic [WAY_BITS-1:0]               commit_way,
  output tag_way_t [WAYS-1:0]               commit_tag,
  output logic [CTX_BITS-1:0]               commit_context,
  input  logic                              commit_grant
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_CLAIMED,
    SLOT_RESERVED,
    SLOT_COMMITTING,
    SLOT_WRITING
  } slot_state_t;

  slot_state_t [PENDING_SLOTS-1:0] state;
  logic [PENDING_SLOTS-1:0][WAY_BITS-1:0] way;
  tag_way_t [PENDING_SLOTS-1:0][WAYS-1:0] tag;
  logic [PENDING_SLOTS-1:0][CTX_BITS-1:0] context_data;

  // lowest free slot
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int i = PENDING_SLOTS - 1; i >= 0; i--) begin
      if (state[i] == SLOT_FREE) begin
        free_valid = 1'b1;
        free_index = SLOT_BITS'(i);
      end
    end
  end

  // The lowest committing slot is chosen a cycle ahead, for the grant made
  // now and for no grant, so the grant only selects between the two.
  logic [SLOT_BITS-1:0] commit_index;
  logic [PENDING_SLOTS-1:0] committing;
  logic [PENDING_SLOTS-1:0] arriving;
  logic [PENDING_SLOTS-1:0] chosen;

  function automatic logic [SLOT_BITS:0] lowest(input logic [PENDING_SLOTS-1:0] slots);
    logic [SLOT_BITS:0] found;
    found = '0;
    for (int i = PENDING_SLOTS - 1; i >= 0; i--) begin
      if (slots[i]) begin
        found = {1'b1, SLOT_BITS'(i)};
      end
    end
    return found;
  endfunction

  logic [SLOT_BITS:0] next_kept;
  logic [SLOT_BITS:0] next_granted;

  always_comb begin
    for (int i = 0; i < PENDING_SLOTS; i++) begin
      committing[i] = (state[i] == SLOT_COMMITTING);
      chosen[i] = commit_request & (commit_index == SLOT_BITS'(i));
    end
  end

  assign next_kept = lowest(committing | arriving);
  assign next_granted = lowest((committing & ~chosen) | arriving);

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_request <= 1'b0;
      commit_index <= '0;
    end
    else begin
      {commit_request, commit_index} <= commit_grant ? next_granted : next_kept;
    end
  end

  assign commit_bucket = slot_bucket[commit_index];
  assign commit_way = way[commit_index];
  assign commit_tag = tag[commit_index];
  assign commit_context = context_data[commit_index];

  // The context write follows the tag write by one cycle, so the slot is
  // freed one cycle after its grant.
  logic writing_valid;
  logic [SLOT_BITS-1:0] writing_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing_valid <= 1'b0;
      writing_index <= '0;
    end
    else begin
      writing_valid <= commit_grant;
      writing_index <= commit_index;
    end
  end

  // Checks start with the first reset, since the flops hold random values
  // before it.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  for (genvar i = 0; i < PENDING_SLOTS; i++) begin : g_slot
    logic claim_here;
    logic fill_here;
    logic drop_here;
    logic commit_here;
    logic release_here;
    logic gated_clk;

    assign claim_here = claim & (free_index == SLOT_BITS'(i));
    assign fill_here = fill & (outcome_index == SLOT_BITS'(i));
    assign drop_here = drop & (outcome_index == SLOT_BITS'(i));
    assign commit_here = (message_a_valid & message_a_commit & (message_a_slot == SLOT_BITS'(i)))
                       | (message_b_valid & message_b_commit & (message_b_slot == SLOT_BITS'(i)));
    assign release_here = (message_a_valid & ~message_a_commit & (message_a_slot == SLOT_BITS'(i)))
                        | (message_b_valid & ~message_b_commit & (message_b_slot == SLOT_BITS'(i)));

    assign slot_valid[i] = (state[i] != SLOT_FREE);
    assign arriving[i] = commit_here;

    // state
    always_ff @(posedge clk) begin
      if (reset) begin
        state[i] <= SLOT_FREE;
      end
      else if (claim_here) begin
        state[i] <= SLOT_CLAIMED;
      end
      else if (fill_here) begin
        state[i] <= SLOT_RESERVED;
      end
      else if (drop_here | release_here) begin
        state[i] <= SLOT_FREE;
      end
      else if (commit_here) begin
        state[i] <= SLOT_COMMITTING;
      end
      else if (commit_grant & (commit_index == SLOT_BITS'(i))) begin
        state[i] <= SLOT_WRITING;
      end
      else if (writing_valid & (writing_index == SLOT_BITS'(i))) begin
        state[i] <= SLOT_FREE;
      end
    end

    // A free slot follows the head's bucket, so a claim needs no enable.
    always_ff @(posedge clk) begin
      if (state[i] == SLOT_FREE) begin
        slot_bucket[i] <= claim_bucket;
      end
    end

    // reservation
    xcm_clock_gate u_gate (
      .clk(clk),
      .enable(fill_here | reset),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    logic [WAY_BITS-1:0] slot_way;
    tag_way_t [WAYS-1:0] slot_tag;
    logic [CTX_BITS-1:0] slot_context;

    always_ff @(posedge gated_clk) begin
      slot_way <= fill_way;
      slot_tag <= fill_tag;
      slot_context <= fill_context;
    end

    assign way[i] = slot_way;
    assign tag[i] = slot_tag;
    assign context_data[i] = slot_context;

    // checks
    always_ff @(posedge clk) begin
      if (checking & ~reset) begin
        assert (~(commit_here | release_here) | (state[i] == SLOT_RESERVED))
          else $error("commit-bus message for pending slot %0d, which is not reserved", i);
        assert (~claim_here | (state[i] == SLOT_FREE))
          else $error("claim of busy pending slot %0d", i);
        assert (~(fill_here | drop_here) | (state[i] == SLOT_CLAIMED))
          else $error("outcome for unclaimed pending slot %0d", i);
        for (int j = i + 1; j < PENDING_SLOTS; j++) begin
          assert ((state[i] == SLOT_FREE) | (state[j] == SLOT_FREE) | (slot_bucket[i] != slot_bucket[j]))
            else $error("pending slots %0d and %0d hold one bucket", i, j);
        end
      end
    end
  end

endmodule
