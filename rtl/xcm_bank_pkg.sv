// Types shared by the units of the bank partition
package xcm_bank_pkg;

  import xcm_pkg::*;

  localparam int BUCKET_BITS = $clog2(BUCKETS);
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int SLOT_BITS = $clog2(PENDING_SLOTS);
  localparam int LOCKS = 7;
  localparam int JOB_DEPTH = 4;

  // a record of the bank, {bucket, way}
  typedef struct packed {
    logic [BUCKET_BITS-1:0] bucket;
    logic [WAY_BITS-1:0] way;
  } link_t;

  // context SRAM word
  typedef struct packed {
    logic [CTX_BITS-1:0] data;
    logic armed;
    logic [TIME_BITS-1:0] deadline;
    link_t prev;
    link_t next;
  } record_t;

  // wheel SRAM word without its zero bits
  typedef struct packed {
    logic nonempty;
    link_t head;
    link_t tail;
  } wheel_t;

  // one way of a tag word without its zero bits
  typedef struct packed {
    logic valid;
    logic [QUOT_BITS-1:0] quot;
  } tag_way_t;

  // an op as it travels from a lane to the answer
  typedef struct packed {
    logic port;
    logic [3:0] tag;
    logic [2:0] op;
    logic [BUCKET_BITS-1:0] bucket;
    logic [QUOT_BITS-1:0] quot;
    logic [ARG_BITS-1:0] arg;
  } bank_op_t;

  typedef enum logic [1:0] {
    JOB_NONE,
    JOB_ARM,
    JOB_UNLINK
  } job_kind_t;

  // list-manager request; armed and deadline are the record as the op read it,
  // applied is the bank time when the op read it
  typedef struct packed {
    job_kind_t kind;
    link_t record;
    logic armed;
    logic [TIME_BITS-1:0] deadline;
    logic [TIME_BITS-1:0] target;
    logic [TIME_BITS-1:0] applied;
  } job_t;

  typedef struct packed {
    logic [BUCKET_BITS-1:0] bucket;
    logic [QUOT_BITS-1:0] quot;
    logic [TIME_BITS-1:0] deadline;
  } expiry_t;

  function automatic logic [127:0] tag_word(input tag_way_t [WAYS-1:0] ways);
    logic [127:0] word;
    for (int w = 0; w < WAYS; w++) begin
      word[32*w+:32] = {ways[w], 9'd0};
    end
    return word;
  endfunction

  function automatic tag_way_t [WAYS-1:0] tag_ways(input logic [127:0] word);
    tag_way_t [WAYS-1:0] ways;
    for (int w = 0; w < WAYS; w++) begin
      ways[w] = {word[32*w+31], word[32*w+9+:QUOT_BITS]};
    end
    return ways;
  endfunction

endpackage
