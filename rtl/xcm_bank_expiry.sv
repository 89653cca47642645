// Expiry queue of the bank, a shift register whose entry 0 drives the pins, and the
// deadlines of the timeouts that the spine has taken but not yet sent out
module xcm_bank_expiry
  import xcm_pkg::*;
  import xcm_bank_pkg::*;
(
  input  logic    clk,
  input  logic    reset,
  input  logic    scan_en,

  input  logic    push,
  input  expiry_t push_entry,
  output logic    room,

  input  logic    take,
  output logic    head_valid,
  output expiry_t head,

  input  logic                 left,
  output logic                 waiting,
  output logic [TIME_BITS-1:0] waiting_deadline
);

  localparam int SENT_DEPTH = 3;

  logic [EXPIRY_DEPTH-1:0] valid;
  expiry_t [EXPIRY_DEPTH-1:0] entries;
  logic pop;
  logic gated_clk;

  assign pop = take & valid[0];
  assign room = ~valid[EXPIRY_DEPTH-1];
  assign head_valid = valid[0];
  assign head = entries[0];

  // valid bits, always a contiguous run from entry 0
  logic [EXPIRY_DEPTH-1:0] shifted;
  logic [EXPIRY_DEPTH-1:0] push_slot;

  assign shifted = pop ? (valid >> 1) : valid;
  assign push_slot = push ? ~shifted & {shifted[EXPIRY_DEPTH-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end
    else begin
      valid <= shifted | push_slot;
    end
  end

  // entries
  xcm_clock_gate u_gate (
    .clk(clk),
    .enable(push | pop | reset),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < EXPIRY_DEPTH; i++) begin
      if (push_slot[i]) begin
        entries[i] <= push_entry;
      end
      else if (pop & (i < EXPIRY_DEPTH - 1)) begin
        entries[i] <= entries[(i + 1) % EXPIRY_DEPTH];
      end
    end
  end

  // Timeouts taken by the spine stay here until the port has sent them. The
  // spine holds at most two, and its notice of a transfer comes three cycles
  // after the take at the earliest, so three entries are enough.
  logic [SENT_DEPTH-1:0] sent_valid;
  logic [SENT_DEPTH-1:0][TIME_BITS-1:0] sent_deadline;
  logic [SENT_DEPTH-1:0] sent_kept;
  logic [SENT_DEPTH-1:0] sent_slot;
  logic sent_gated_clk;

  assign sent_kept = left ? (sent_valid >> 1) : sent_valid;
  assign sent_slot = pop ? ~sent_kept & {sent_kept[SENT_DEPTH-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_valid <= '0;
    end
    else begin
      sent_valid <= sent_kept | sent_slot;
    end
  end

  xcm_clock_gate u_sent_gate (
    .clk(clk),
    .enable(pop | left | reset),
    .test_enable(scan_en),
    .gclk(sent_gated_clk)
  );

  always_ff @(posedge sent_gated_clk) begin
    for (int i = 0; i < SENT_DEPTH; i++) begin
      if (sent_slot[i]) begin
        sent_deadline[i] <= entries[0].deadline;
      end
      else if (left & (i < SENT_DEPTH - 1)) begin
        sent_deadline[i] <= sent_deadline[(i + 1) % SENT_DEPTH];
      end
    end
  end

  // oldest timeout not yet sent
  assign waiting = sent_valid[0] | valid[0];
  assign waiting_deadline = sent_valid[0] ? sent_deadline[0] : entries[0].deadline;

  // Checks start with the first reset, since the flops hold random values
  // before it.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // The list manager starts an expiry only with room in the queue.
  always_ff @(posedge clk) begin
    if (checking & ~reset) begin
      assert (~push | ~(&shifted))
        else $error("expiry queue overflow");
      assert (~pop | ~(&sent_kept))
        else $error("sent timeout list overflow");
      assert (~left | sent_valid[0])
        else $error("timeout sent that the bank had not handed over");
    end
  end

endmodule
