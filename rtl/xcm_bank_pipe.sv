// Arbiter and op pipeline of the bank.
// Every cycle is an SRAM slot: its owner uses the tag SRAM at the next edge and
// the context SRAMs at the edge after. The owner is, in priority order, the
// write-back of the op two slots ahead, the list manager, a commit and the op
// at the queue head. An op reads the tag word, compares the four ways in the
// same cycle, reads the hit way's record, and is answered three edges after it
// left the queue.
module xcm_bank_pipe
  import xcm_pkg::*;
  import xcm_bank_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              ready,

  // op queue
  input  bank_op_t                          head,
  input  logic [2:0]                        head_source,
  input  logic [2:0][2:0]                   head_op,
  input  logic [2:0][BUCKET_BITS-1:0]       head_bucket,
  output logic                              pop,
  output logic                              credit,

  // pending-insert slots
  input  logic [PENDING_SLOTS-1:0]          slot_valid,
  input  logic [PENDING_SLOTS-1:0][BUCKET_BITS-1:0] slot_bucket,
  input  logic                              free_valid,
  input  logic [SLOT_BITS-1:0]              free_index,
  output logic                              claim,
  output logic                              fill,
  output logic                              drop,
  output logic [SLOT_BITS-1:0]              outcome_index,
  output logic [WAY_BITS-1:0]               fill_way,
  output tag_way_t [WAYS-1:0]               fill_tag,
  output logic [CTX_BITS-1:0]               fill_context,
  input  logic                              commit_request,
  input  logic [BUCKET_BITS-1:0]            commit_bucket,
  input  logic [WAY_BITS-1:0]               commit_way,
  input  tag_way_t [WAYS-1:0]               commit_tag,
  input  logic [CTX_BITS-1:0]               commit_context,
  output logic                              commit_grant,

  // list manager
  input  logic                              lists_request,
  input  logic                              lists_busy,
  input  logic                              lists_tag_read,
  input  logic [BUCKET_BITS-1:0]            lists_tag_bucket,
  input  logic [WAYS-1:0]                   lists_ctx_enable,
  input  logic [WAYS-1:0]                   lists_ctx_write,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]  lists_ctx_bucket,
  input  record_t [WAYS-1:0]                lists_ctx_data,
  output logic                              lists_grant,
  input  logic [LOCKS-1:0]                  lock_valid,
  input  logic [LOCKS-1:0][BUCKET_BITS-1:0] lock_bucket,
  input  logic [2:0]                        job_free,
  output logic [1:0]                        inflight_valid,
  output logic [1:0][BUCKET_BITS-1:0]       inflight_bucket,
  output logic                              job_push,
  output job_t                              job,
  input  logic [TIME_BITS-1:0]              bank_time,
  input  logic [TIME_BITS-1:0]              arm_limit,
  input  logic [TIME_BITS-1:0]              wait_limit,
  input  logic                              wait_block,

  // SRAMs
  output logic                              tag_enable,
  output logic                              tag_write,
  output logic [BUCKET_BITS-1:0]            tag_address,
  output logic [127:0]                      tag_write_data,
  input  logic [127:0]                      tag_read_data,
  output logic [WAYS-1:0]                   ctx_enable,
  output logic [WAYS-1:0]                   ctx_write,
  output logic [WAYS-1:0][BUCKET_BITS-1:0]  ctx_address,
  output record_t [WAYS-1:0]                ctx_write_data,
  input  record_t [WAYS-1:0]                ctx_read_data,

  // answer
  output logic                              ans_valid,
  output logic                              ans_port,
  output logic [3:0]                        ans_tag,
  output logic [1:0]                        ans_status,
  output logic [2:0]                        ans_load,
  output logic [SLOT_BITS-1:0]              ans_slot,
  output logic [SLICE_BITS-1:0]             ans_slice
);

  // stage 1: tag read done, compare this cycle; one flop per owner
  logic s1_is_op;
  logic s1_writes;
  logic s1_lists;
  bank_op_t s1_op;
  logic [SLOT_BITS-1:0] s1_slot;
  logic [BUCKET_BITS-1:0] s1_write_bucket;
  logic [WAY_BITS-1:0] s1_write_way;
  record_t s1_write_record;

  // stage 2: hit way's record read, answer this cycle
  logic s2_valid;
  bank_op_t s2_op;
  logic [SLOT_BITS-1:0] s2_slot;
  logic s2_hit;
  logic [WAY_BITS-1:0] s2_way;
  logic [2:0] s2_load;
  logic s2_full;
  logic [WAY_BITS-1:0] s2_free_way;
  tag_way_t [WAYS-1:0] s2_tag;

  function automatic logic op_is(input logic [2:0] op, input logic [3:0] code);
    return {1'b0, op} == code;
  endfunction

  function automatic logic may_request_job(input logic [2:0] op);
    return op_is(op, OP_ARM) | op_is(op, OP_DISARM) | op_is(op, OP_DELETE);
  endfunction

  // write-back of stage 2
  logic write_update;
  logic write_delete;
  logic write_back;

  assign write_update = s2_valid & s2_hit & op_is(s2_op.op, OP_UPDATE);
  assign write_delete = s2_valid & s2_hit & op_is(s2_op.op, OP_DELETE);
  assign write_back = write_update | write_delete;

  // buckets in flight
  logic [1:0] inflight_jobs;
  logic answer_job;

  assign inflight_valid = {s2_valid, s1_is_op};
  assign inflight_bucket = {s2_op.bucket, s1_op.bucket};
  assign inflight_jobs = 2'(s1_is_op & may_request_job(s1_op.op)) + 2'(answer_job);
  assign answer_job = s2_valid & may_request_job(s2_op.op);

  // head hazards, for each of the three head candidates
  logic job_room;

  assign job_room = (job_free > 3'(inflight_jobs));

  logic [2:0] candidate_ready;
  logic head_ready;
  logic head_insert;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic pending_match;
      logic inflight_match;
      logic lock_match;
      logic is_insert;
      logic is_job;
      pending_match = 1'b0;
      for (int i = 0; i < PENDING_SLOTS; i++) begin
        pending_match |= slot_valid[i] & (slot_bucket[i] == head_bucket[c]);
      end
      lock_match = 1'b0;
      for (int i = 0; i < LOCKS; i++) begin
        lock_match |= lock_valid[i] & (lock_bucket[i] == head_bucket[c]);
      end
      inflight_match = 1'b0;
      for (int i = 0; i < 2; i++) begin
        inflight_match |= inflight_valid[i] & (inflight_bucket[i] == head_bucket[c]);
      end
      is_insert = op_is(head_op[c], OP_INSERT);
      is_job = may_request_job(head_op[c]);
      candidate_ready[c] = ~pending_match & ~inflight_match & ~lock_match & (~is_insert | free_valid)
                         & (~is_job | job_room);
    end
  end

  assign head_ready = ready & |(head_source & candidate_ready);
  assign head_insert = |(head_source & {op_is(head_op[2], OP_INSERT), op_is(head_op[1], OP_INSERT), op_is(head_op[0], OP_INSERT)});

  logic [BUCKET_BITS-1:0] issue_bucket;

  always_comb begin
    issue_bucket = head_bucket[0];
    for (int c = 1; c < 3; c++) begin
      if (head_source[c]) begin
        issue_bucket = head_bucket[c];
      end
    end
  end

  // Slot owner. The head op also waits while the list manager waits for a slot,
  // so that the manager is granted within two slots.
  logic issue;

  assign lists_grant = ~write_back & lists_request;
  assign commit_grant = ~write_back & ~lists_request & commit_request;
  assign issue = ~write_back & ~lists_busy & ~commit_request & head_ready;

  assign pop = issue;
  assign claim = issue & head_insert;

  // tag SRAM port
  tag_way_t [WAYS-1:0] delete_tag;

  assign delete_tag = s2_tag & ~(($bits(delete_tag))'(1 << QUOT_BITS) << ($bits(tag_way_t) * s2_way));

  assign tag_enable = issue | write_delete | commit_grant | (lists_grant & lists_tag_read);
  assign tag_write = write_delete | commit_grant;
  assign tag_write_data = write_delete ? tag_word(delete_tag) : tag_word(commit_tag);

  logic [BUCKET_BITS-1:0] other_address;

  always_comb begin
    if (write_delete) begin
      other_address = s2_op.bucket;
    end
    else if (~lists_request) begin
      other_address = commit_bucket;
    end
    else begin
      other_address = lists_tag_bucket;
    end
  end

  assign tag_address = issue ? issue_bucket : other_address;

  // answer-cycle record and its update
  record_t found;
  record_t updated;
  logic [CTX_BITS-1:0] update_value;
  logic [CTX_BITS-1:0] update_mask;

  assign found = ctx_read_data[s2_way];
  assign update_value = s2_op.arg[CTX_BITS-1:0];
  assign update_mask = s2_op.arg[2*CTX_BITS-1:CTX_BITS];

  always_comb begin
    updated = found;
    updated.data = (found.data & ~update_mask) | (update_value & update_mask);
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_is_op <= 1'b0;
      s1_writes <= 1'b0;
      s1_lists <= 1'b0;
    end
    else begin
      s1_is_op <= issue;
      s1_writes <= write_update | commit_grant;
      s1_lists <= lists_grant;
    end
  end

  // Stage 1 takes the head and the write data in every cycle, so the late
  // grants drive no enables; the fields only count with their owner.
  always_ff @(posedge clk) begin
    s1_op <= head;
    s1_slot <= free_index;
    if (write_update) begin
      s1_write_bucket <= s2_op.bucket;
      s1_write_way <= s2_way;
      s1_write_record <= updated;
    end
    else begin
      s1_write_bucket <= commit_bucket;
      s1_write_way <= commit_way;
      s1_write_record <= {commit_context, ($bits(record_t) - CTX_BITS)'(0)};
    end
  end

  // compare
  tag_way_t [WAYS-1:0] read_tag;
  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] valid_ways;
  logic [WAY_BITS-1:0] hit_way;
  logic [WAY_BITS-1:0] free_way;
  logic [2:0] load;

  assign read_tag = tag_ways(tag_read_data);

  always_comb begin
    hit_way = '0;
    free_way = '0;
    load = '0;
    for (int w = 0; w < WAYS; w++) begin
      valid_ways[w] = read_tag[w].valid;
      hit_ways[w] = read_tag[w].valid & (read_tag[w].quot == s1_op.quot);
      load = load + 3'(read_tag[w].valid);
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit_ways[w]) begin
        hit_way = WAY_BITS'(w);
      end
      if (~valid_ways[w]) begin
        free_way = WAY_BITS'(w);
      end
    end
  end

  // context SRAM ports, owned by stage 1

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic op_read;
      logic owner_write;
      logic lists_access;
      op_read = s1_is_op & hit_ways[w];
      owner_write = s1_writes & (s1_write_way == WAY_BITS'(w));
      lists_access = s1_lists & lists_ctx_enable[w];
      ctx_enable[w] = op_read | owner_write | lists_access;
      ctx_write[w] = owner_write | (lists_access & lists_ctx_write[w]);
      if (lists_access) begin
        ctx_address[w] = lists_ctx_bucket[w];
        ctx_write_data[w] = lists_ctx_data[w];
      end
      else if (owner_write) begin
        ctx_address[w] = s1_write_bucket;
        ctx_write_data[w] = s1_write_record;
      end
      else begin
        ctx_address[w] = s1_op.bucket;
        ctx_write_data[w] = s1_write_record;
      end
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_is_op;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_is_op) begin
      s2_op <= s1_op;
      s2_slot <= s1_slot;
      s2_hit <= |hit_ways;
      s2_way <= hit_way;
      s2_load <= load;
      s2_full <= &valid_ways;
      s2_free_way <= free_way;
      s2_tag <= read_tag;
    end
  end

  // timer arithmetic for ARM
  logic [TIME_BITS-1:0] delay;
  logic [TIME_BITS-1:0] target;
  logic refused;

  assign delay = s2_op.arg[TIME_BITS-1:0];
  assign target = bank_time + delay + 1'b1;
  assign refused = (delay > arm_limit) | (delay > wait_limit) | wait_block;

  // outcome
  logic is_insert;
  logic is_update;
  logic is_delete;
  logic is_arm;
  logic is_disarm;

  assign is_insert = op_is(s2_op.op, OP_INSERT);
  assign is_update = op_is(s2_op.op, OP_UPDATE);
  assign is_delete = op_is(s2_op.op, OP_DELETE);
  assign is_arm = op_is(s2_op.op, OP_ARM);
  assign is_disarm = op_is(s2_op.op, OP_DISARM);

  logic [1:0] status;
  logic [SLICE_BITS-1:0] slice;

  always_comb begin
    status = ANS_MISS;
    slice = '0;
    if (s2_hit) begin
      status = ANS_HIT;
      slice = {found.armed, found.deadline, found.data};
      if (is_update) begin
        slice = {found.armed, found.deadline, updated.data};
      end
      if (is_arm & refused) begin
        status = ANS_REFUSED;
      end
      if (is_arm & ~refused) begin
        slice = {1'b1, target, found.data};
      end
      if (is_disarm) begin
        slice = {1'b0, found.deadline, found.data};
      end
    end
    else if (is_insert & ~s2_full) begin
      status = ANS_RESERVED;
    end
  end

  // pending-slot outcome
  assign fill = s2_valid & is_insert & ~s2_hit & ~s2_full;
  assign drop = s2_valid & is_insert & (s2_hit | s2_full);
  assign outcome_index = s2_slot;
  assign fill_way = s2_free_way;
  assign fill_context = s2_op.arg[CTX_BITS-1:0];

  always_comb begin
    fill_tag = s2_tag;
    fill_tag[s2_free_way] = {1'b1, s2_op.quot};
  end

  // list-manager job; its lock is visible from the next slot on
  logic arm_job;
  logic unlink_job;

  assign arm_job = s2_valid & s2_hit & is_arm & ~refused;
  assign unlink_job = s2_valid & s2_hit & (is_disarm | is_delete) & found.armed;
  assign job_push = arm_job | unlink_job;

  always_comb begin
    if (arm_job) begin
      job.kind = JOB_ARM;
    end
    else begin
      job.kind = JOB_UNLINK;
    end
    job.record = {s2_op.bucket, s2_way};
    job.armed = found.armed;
    job.deadline = found.deadline;
    job.target = target;
    job.applied = bank_time;
  end

  // answer register
  always_ff @(posedge clk) begin
    if (reset) begin
      ans_valid <= 1'b0;
      credit <= 1'b0;
    end
    else begin
      ans_valid <= s2_valid;
      credit <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      ans_port <= s2_op.port;
      ans_tag <= s2_op.tag;
      ans_status <= status;
      ans_load <= s2_load;
      ans_slot <= (status == ANS_RESERVED) ? s2_slot : '0;
      ans_slice <= slice;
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

  // checks
  always_ff @(posedge clk) begin
    if (checking & ~reset) begin
      assert (~(s1_is_op & s2_valid & (s1_op.bucket == s2_op.bucket)))
        else $error("two ops in flight on bucket %0d", s1_op.bucket);
      for (int w = 0; w < WAYS; w++) begin
        assert (~(s1_lists & lists_ctx_enable[w] & lists_ctx_write[w] & s2_valid
                  & (lists_ctx_bucket[w] == s2_op.bucket)))
          else $error("list manager writes bucket %0d, held by an op in flight", s2_op.bucket);
      end
    end
  end

endmodule
