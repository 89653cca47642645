// Op queue of the bank: two lanes in, one op out, in acceptance order.
// Every valid lane op is written into a ring of QUEUE_DEPTH entries in the
// cycle after its pin register, and the head is the oldest ring entry, or the
// older lane op when the ring is empty (the bypass). A bypassing op is written
// as well and skipped at once, so the ring writes never wait for the issue
// decision. The head's op and bucket are kept in a register one cycle ahead,
// because the arbiter compares that bucket against every held bucket. It gets
// the three candidates for the head (that register and both lane registers)
// with a one-hot select, and compares all three in parallel.
module xcm_bank_queue
  import xcm_pkg::*;
  import xcm_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   lane_a_valid,
  input  bank_op_t               lane_a,
  input  logic                   lane_b_valid,
  input  bank_op_t               lane_b,
  input  logic                   lane_b_first,

  output bank_op_t               head,
  output logic [2:0]             head_source,
  output logic [2:0][2:0]        head_op,
  output logic [2:0][BUCKET_BITS-1:0] head_bucket,
  input  logic                   pop
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [2:0] op;
    logic [BUCKET_BITS-1:0] bucket;
  } key_t;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic key_t key_of(input bank_op_t op);
    return {op.op, op.bucket};
  endfunction

  logic [QUEUE_DEPTH-1:0] read_select;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0] count;
  bank_op_t [QUEUE_DEPTH-1:0] entries;

  // lane order
  logic both_valid;
  logic older_valid;
  logic older_is_b;
  key_t older;
  key_t younger;

  assign both_valid = lane_a_valid & lane_b_valid;
  assign older_valid = lane_a_valid | lane_b_valid;
  assign older = older_is_b ? key_of(lane_b) : key_of(lane_a);
  assign younger = lane_b_first ? key_of(lane_a) : key_of(lane_b);

  // head
  logic ring_empty;
  logic head_valid;
  key_t head_key_q;

  assign ring_empty = (count == '0);
  assign head_valid = ~ring_empty | older_valid;
  // The read pointer is one-hot, so it drives the 96-bit head mux without a
  // decoder.
  logic [QUEUE_DEPTH-1:0] second_select;
  bank_op_t ring_head;
  bank_op_t ring_second;

  assign second_select = {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};

  always_comb begin
    ring_head = '0;
    ring_second = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      ring_head |= entries[i] & {$bits(bank_op_t){read_select[i]}};
      ring_second |= entries[i] & {$bits(bank_op_t){second_select[i]}};
    end
  end

  always_comb begin
    head = ring_head & {$bits(bank_op_t){head_source[0]}};
    head |= lane_a & {$bits(bank_op_t){head_source[1]}};
    head |= lane_b & {$bits(bank_op_t){head_source[2]}};
  end

  // candidates: ring, lane A, lane B
  assign older_is_b = lane_b_valid & (lane_b_first | ~lane_a_valid);
  assign head_source = {ring_empty & older_is_b, ring_empty & lane_a_valid & ~older_is_b, ~ring_empty};
  assign head_op = {lane_b.op, lane_a.op, head_key_q.op};
  assign head_bucket = {lane_b.bucket, lane_a.bucket, head_key_q.bucket};

  // pointers
  logic [INDEX_BITS-1:0] second_index;
  logic [INDEX_BITS:0] pushes;
  logic [INDEX_BITS:0] count_kept;
  logic [INDEX_BITS:0] count_taken;
  logic [INDEX_BITS:0] count_next;

  assign second_index = next_index(write_index);
  assign pushes = (INDEX_BITS + 1)'(older_valid) + (INDEX_BITS + 1)'(both_valid);
  assign count_kept = count + pushes;
  assign count_taken = count_kept - 1'b1;
  assign count_next = pop ? count_taken : count_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= QUEUE_DEPTH'(1);
      write_index <= '0;
      count <= '0;
    end
    else begin
      if (pop) begin
        read_select <= second_select;
      end
      if (both_valid) begin
        write_index <= next_index(second_index);
      end
      else if (older_valid) begin
        write_index <= second_index;
      end
      count <= count_next;
    end
  end

  // Key of the first and second ring positions after this cycle's writes.
  // The pop only picks between the two, late in the cycle.
  key_t first_key;
  key_t second_key;

  always_comb begin
    if (count != '0) begin
      first_key = key_of(ring_head);
    end
    else begin
      first_key = older;
    end
    if (count > (INDEX_BITS + 1)'(1)) begin
      second_key = key_of(ring_second);
    end
    else if (count == (INDEX_BITS + 1)'(1)) begin
      second_key = older;
    end
    else begin
      second_key = younger;
    end
  end

  always_ff @(posedge clk) begin
    head_key_q <= pop ? second_key : first_key;
  end

  // entries; each takes lane A or lane B straight, so the order bit only
  // reaches the write decoders
  logic [INDEX_BITS-1:0] lane_b_index;

  assign lane_b_index = (lane_a_valid & ~lane_b_first) ? second_index : write_index;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic write_a_here;
    logic write_b_here;
    logic gated_clk;
    bank_op_t entry;

    assign write_a_here = lane_a_valid & ((both_valid & lane_b_first) ? second_index == INDEX_BITS'(i)
                                                                       : write_index == INDEX_BITS'(i));
    assign write_b_here = lane_b_valid & (lane_b_index == INDEX_BITS'(i));

    xcm_clock_gate u_gate (
      .clk(clk),
      .enable(write_a_here | write_b_here | reset),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= write_b_here ? lane_b : lane_a;
    end

    assign entries[i] = entry;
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

  // The spine holds one credit per entry, so the ring never overflows.
  always_ff @(posedge clk) begin
    if (checking & ~reset) begin
      assert (count_next <= (INDEX_BITS + 1)'(QUEUE_DEPTH))
        else $error("op queue overflow");
      assert (~pop | head_valid)
        else $error("pop of an empty op queue");
      assert ((read_select != '0) & ((read_select & (read_select - 1'b1)) == '0))
        else $error("op queue read pointer is not one-hot");
    end
  end

endmodule
