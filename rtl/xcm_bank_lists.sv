// Timer list manager of the bank.
// It keeps the bank time, the wheel pointers and the backlog, and makes one
// list change at a time: an arm or unlink handed over by an op, a pointer step,
// the move of one record of a cascade, or the expiry of one record. Record
// reads and writes go through an access engine that waits for an SRAM slot of
// the op pipeline; the wheel SRAMs belong to the list manager alone.
module xcm_bank_lists
  import xcm_pkg::*;
  import xcm_bank_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              ready,

  // time
  input  logic                              tick,
  output logic                              tick_lost,
  output logic [TIME_BITS-1:0]              bank_time,
  output logic [TIME_BITS-1:0]              arm_limit,

  // jobs from the op pipeline
  input  logic                              job_push,
  input  job_t                              job_in,
  output logic [2:0]                        job_free,
  input  logic [1:0]                        inflight_jobs,
  input  logic                              answer_job,
  input  logic [1:0]                        inflight_valid,
  input  logic [1:0][BUCKET_BITS-1:0]       inflight_bucket,
  output logic [LOCKS-1:0]                  lock_valid,
  output logic [LOCKS-1:0][BUCKET_BITS-1:0] lock_bucket,

  // record access through a pipeline slot
  output logic                              request,
  output logic                              busy,
  input  logic                              grant,
  output logic                              tag_read,
  output logic [BUCKET_BITS-1:0]            tag_bucket,
  input  logic [127:0]                      tag_read_data,
  output logic [WAYS-1:0]                   ctx_enable,
  output logic [WAYS-1:0]                   ctx_write,
  output logic [WAYS-1:0][BUCKET_BITS-1:0]  ctx_bucket,
  output record_t [WAYS-1:0]                ctx_data,
  input  record_t [WAYS-1:0]                ctx_read_data,

  // wheels
  output logic                              fine_enable,
  output logic                              fine_write,
  output logic [7:0]                        fine_address,
  output logic [31:0]                       fine_write_data,
  input  logic [31:0]                       fine_read_data,
  output logic                              coarse_enable,
  output logic                              coarse_write,
  output logic [5:0]                        coarse_address,
  output logic [27:0]                       coarse_write_data,
  input  logic [27:0]                       coarse_read_data,

  // expiries
  output logic                              expiry_push,
  output expiry_t                           expiry_entry,
  input  logic                              expiry_room
);

  localparam int ENTRIES = 3;

  typedef enum logic [4:0] {
    IDLE,
    ACCESS,
    ACCESS_HOLD,
    ACCESS_WAIT,
    UNLINK_DECIDE,
    UNLINK_WRITE,
    LINK_START,
    LINK_WAIT,
    LINK_WRITE,
    MOVE_DECIDE,
    EXPIRE_HEAD,
    EXPIRE_DECIDE,
    STEP_WAIT,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    WORK_ARM,
    WORK_UNLINK,
    WORK_MOVE,
    WORK_EXPIRE
  } work_t;

  state_t state;
  work_t work;
  link_t subject;
  logic [TIME_BITS-1:0] old_deadline;
  logic old_armed;
  logic [TIME_BITS-1:0] target;

  // wheel pointers and detached cascade list
  logic [TIME_BITS-1:0] pointer;
  logic detached_valid;
  link_t detached_head;
  link_t detached_tail;
  logic walk_pending;
  logic step_queued;
  logic [BACKLOG_BITS-1:0] backlog;

  // bank time and backlog

  logic tick_accept;
  logic step_now;

  assign tick_accept = tick & ~(&backlog);

  // An ARM with delay d is accepted when backlog + d + 1 <= 16383, that is
  // d <= arm_limit, which is kept in a register beside the backlog. Both
  // move by one at most, and the step, which is known late, only selects.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_time <= '0;
      backlog <= '0;
      arm_limit <= TIME_BITS'((1 << TIME_BITS) - 2);
      tick_lost <= 1'b0;
    end
    else begin
      bank_time <= bank_time + TIME_BITS'(tick_accept);
      if (tick_accept & ~step_now) begin
        backlog <= backlog + 1'b1;
        arm_limit <= arm_limit - 1'b1;
      end
      else if (step_now & ~tick_accept) begin
        backlog <= backlog - 1'b1;
        arm_limit <= arm_limit + 1'b1;
      end
      tick_lost <= tick & (&backlog);
    end
  end

  // job queue, a shift register with its head in entry 0

  job_t [JOB_DEPTH-1:0] jobs;
  logic [2:0] job_count;
  logic job_pop;
  logic step_push;
  logic queue_push;
  job_t queue_entry;
  logic [2:0] kept;
  logic [JOB_DEPTH-1:0] op_job;
  logic op_job_queued;
  logic head_op_job;
  logic head_step;
  logic jobs_clk;

  assign queue_push = job_push | step_push;
  assign queue_entry = job_push ? job_in : {JOB_STEP, ($bits(job_t) - 2)'(0)};
  assign kept = job_pop ? job_count - 1'b1 : job_count;
  assign job_free = 3'(JOB_DEPTH) - job_count;

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job_lock
    assign op_job[i] = (3'(i) < job_count) & ((jobs[i].kind == JOB_ARM) | (jobs[i].kind == JOB_UNLINK));
    assign lock_valid[ENTRIES+i] = op_job[i];
    assign lock_bucket[ENTRIES+i] = jobs[i].record.bucket;
  end

  assign op_job_queued = |op_job;
  assign head_op_job = op_job[0];
  assign head_step = (job_count != 0) & (jobs[0].kind == JOB_STEP);

  logic [2:0] count_pushed;
  logic [2:0] count_popped;

  assign count_pushed = job_count + 3'(queue_push);
  assign count_popped = count_pushed - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_count <= '0;
    end
    else begin
      job_count <= job_pop ? count_popped : count_pushed;
    end
  end

  xcm_clock_gate u_jobs_gate (
    .clk(clk),
    .enable(queue_push | job_pop | reset),
    .test_enable(scan_en),
    .gclk(jobs_clk)
  );

  // The new entry goes behind the last one, one place lower when the head
  // leaves in the same cycle; both places are decoded ahead of the pop.
  always_ff @(posedge jobs_clk) begin
    for (int i = 0; i < JOB_DEPTH; i++) begin
      logic push_here;
      logic push_below;
      push_here = queue_push & (3'(i) == job_count);
      push_below = queue_push & (3'(i + 1) == job_count);
      if (job_pop) begin
        if (push_below) begin
          jobs[i] <= queue_entry;
        end
        else if (i < JOB_DEPTH - 1) begin
          jobs[i] <= jobs[(i + 1) % JOB_DEPTH];
        end
      end
      else if (push_here) begin
        jobs[i] <= queue_entry;
      end
    end
  end

  // A step is queued behind the jobs already requested, once the previous
  // walk is over. It leaves one entry for an op that issues now and waits
  // while the op in its answer cycle may queue a job. The slow part of the
  // condition is registered, which is safe because only a step already in
  // the queue can make it false.
  logic step_wanted;
  logic step_request;
  logic step_direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_wanted <= 1'b0;
    end
    else begin
      step_wanted <= ready & (backlog != '0) & ~step_queued & ~step_request & ~walk_pending & ~detached_valid
                   & expiry_room;
    end
  end

  // With the job queue empty and the manager idle, the step runs at once.
  // The queue then has room for the ops in flight, so only the queued step
  // checks it.
  assign step_direct = step_wanted & ~answer_job & (state == IDLE) & (job_count == '0);
  assign step_push = step_wanted & ~answer_job & (job_count != '0) & (job_free >= 3'(inflight_jobs) + 3'd2);
  assign step_request = step_direct | step_push;

  // access engine: up to three records, one pass per slot, one record per way

  logic [ENTRIES-1:0] access_pending;
  logic [ENTRIES-1:0] access_selected;
  logic access_writes;
  logic access_tag;
  link_t [ENTRIES-1:0] access_record;
  record_t [ENTRIES-1:0] access_data;
  state_t access_return;
  record_t [ENTRIES-1:0] words;
  logic [QUOT_BITS-1:0] expiry_quot;
  logic [ENTRIES-1:0] lock_held;
  logic [ENTRIES-1:0][BUCKET_BITS-1:0] lock_held_bucket;

  logic [ENTRIES-1:0] select;
  tag_way_t [WAYS-1:0] read_tag;

  assign read_tag = tag_ways(tag_read_data);

  always_comb begin
    select[0] = access_pending[0];
    select[1] = access_pending[1] & ~(select[0] & (access_record[1].way == access_record[0].way));
    select[2] = access_pending[2] & ~(select[0] & (access_record[2].way == access_record[0].way))
                                  & ~(select[1] & (access_record[2].way == access_record[1].way));
  end

  // The access waits while an op on one of its buckets is between its tag
  // read and its write-back.
  logic inflight_clash;

  always_comb begin
    inflight_clash = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int i = 0; i < 2; i++) begin
        inflight_clash |= select[k] & inflight_valid[i] & (inflight_bucket[i] == access_record[k].bucket);
      end
    end
  end

  // An expiry that has not read its record yet gives way to a job that an op
  // has requested, so a disarm answered before the expiry takes effect wins.
  logic abort;

  assign abort = (state == ACCESS) & (work == WORK_EXPIRE) & (access_return == EXPIRE_DECIDE) & op_job_queued;

  assign request = (state == ACCESS) & ~inflight_clash & ~abort;
  assign tag_read = access_tag & select[0];
  assign tag_bucket = access_record[0].bucket;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ctx_enable[w] = 1'b0;
      ctx_write[w] = access_writes;
      ctx_bucket[w] = access_record[0].bucket;
      ctx_data[w] = access_data[0];
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (access_selected[k] & (access_record[k].way == WAY_BITS'(w))) begin
          ctx_enable[w] = (state == ACCESS_HOLD);
          ctx_bucket[w] = access_record[k].bucket;
          ctx_data[w] = access_data[k];
        end
      end
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_lock
    assign lock_valid[k] = lock_held[k];
    assign lock_bucket[k] = lock_held_bucket[k];
  end

  // wheel words


  wheel_t fine_now;
  wheel_t coarse_now;
  wheel_t fine_word;
  wheel_t coarse_word;
  logic fine_capture;
  logic coarse_capture;

  assign fine_now = fine_read_data[$bits(wheel_t)-1:0];
  assign coarse_now = coarse_read_data[$bits(wheel_t)-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_capture <= 1'b0;
      coarse_capture <= 1'b0;
    end
    else begin
      fine_capture <= fine_enable & ~fine_write;
      coarse_capture <= coarse_enable & ~coarse_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_capture) begin
      fine_word <= fine_now;
    end
    if (coarse_capture) begin
      coarse_word <= coarse_now;
    end
  end

  // list positions of the subject

  record_t record;
  logic [2:0] head_now;
  logic [2:0] tail_now;
  logic head_fine;
  logic head_coarse;
  logic head_detached;
  logic tail_fine;
  logic tail_coarse;
  logic tail_detached;
  logic is_head;
  logic is_tail;
  logic link_fine;
  logic [TIME_BITS-1:0] link_deadline;
  logic to_fine;
  logic link_now_nonempty;
  link_t link_now_head;
  wheel_t link_word;

  assign record = words[0];

  // A record is the head (tail) of its list exactly when it is the head (tail)
  // of one of the three lists its deadline can be in; otherwise its previous
  // (next) link is valid. The order is fine, coarse, detached.
  assign head_now = {detached_valid & (detached_head == subject),
                     coarse_word.nonempty & (coarse_word.head == subject),
                     fine_word.nonempty & (fine_word.head == subject)};
  assign tail_now = {detached_valid & (detached_tail == subject),
                     coarse_word.nonempty & (coarse_word.tail == subject),
                     fine_word.nonempty & (fine_word.tail == subject)};

  always_ff @(posedge clk) begin
    if (state == UNLINK_DECIDE) begin
      {head_detached, head_coarse, head_fine} <= head_now;
      {tail_detached, tail_coarse, tail_fine} <= tail_now;
    end
  end

  assign is_head = head_fine | head_coarse | head_detached;
  assign is_tail = tail_fine | tail_coarse | tail_detached;

  // A moved record goes to the fine wheel. An armed one goes there when its
  // deadline falls in the current fine revolution, else to the coarse wheel.
  assign link_deadline = (work == WORK_MOVE) ? record.deadline : target;
  assign to_fine = (work == WORK_MOVE)
                 | ((link_deadline[13:8] == pointer[13:8]) & (link_deadline[7:0] > pointer[7:0]));
  assign link_now_nonempty = link_fine ? fine_now.nonempty : coarse_now.nonempty;
  assign link_now_head = link_fine ? fine_now.head : coarse_now.head;
  assign link_word = link_fine ? fine_word : coarse_word;

  // new words of the unlink, the link and the expiry

  record_t previous_updated;
  record_t next_updated;
  record_t subject_disarmed;
  record_t subject_linked;
  record_t head_updated;
  wheel_t fine_unlinked;
  wheel_t coarse_unlinked;
  wheel_t linked;
  wheel_t expired;

  always_comb begin
    previous_updated = words[1];
    previous_updated.next = record.next;
    next_updated = words[2];
    next_updated.prev = record.prev;
    subject_disarmed = record;
    subject_disarmed.armed = 1'b0;
    subject_linked = record;
    subject_linked.armed = 1'b1;
    subject_linked.deadline = link_deadline;
    subject_linked.prev = '0;
    subject_linked.next = link_word.nonempty ? link_word.head : '0;
    head_updated = words[1];
    head_updated.prev = subject;

    fine_unlinked.nonempty = ~(head_fine & tail_fine);
    fine_unlinked.head = head_fine ? record.next : fine_word.head;
    fine_unlinked.tail = tail_fine ? record.prev : fine_word.tail;
    coarse_unlinked.nonempty = ~(head_coarse & tail_coarse);
    coarse_unlinked.head = head_coarse ? record.next : coarse_word.head;
    coarse_unlinked.tail = tail_coarse ? record.prev : coarse_word.tail;

    linked.nonempty = 1'b1;
    linked.head = subject;
    linked.tail = link_word.nonempty ? link_word.tail : subject;

    expired.nonempty = (fine_word.tail != subject);
    expired.head = record.next;
    expired.tail = fine_word.tail;
  end

  // wheel SRAM ports

  logic idle_job;
  logic idle_move;
  logic idle_walk;
  logic idle_step;
  logic [TIME_BITS-1:0] pointer_next;

  assign idle_job = (state == IDLE) & ready & head_op_job;
  assign idle_move = (state == IDLE) & ready & ~head_op_job & detached_valid;
  assign idle_walk = (state == IDLE) & ready & ~head_op_job & ~detached_valid & walk_pending & expiry_room;
  assign idle_step = (state == IDLE) & ready & ~head_op_job & ~detached_valid & ~walk_pending
                   & (head_step | step_direct);
  assign pointer_next = pointer + 1'b1;
  assign step_now = idle_step;
  assign job_pop = idle_job | (idle_step & head_step);

  always_comb begin
    fine_enable = 1'b0;
    fine_write = 1'b0;
    fine_address = pointer[7:0];
    fine_write_data = '0;
    coarse_enable = 1'b0;
    coarse_write = 1'b0;
    coarse_address = pointer[13:8];
    coarse_write_data = '0;
    case (state)
      IDLE: begin
        if (idle_job) begin
          fine_enable = 1'b1;
          fine_address = jobs[0].deadline[7:0];
          coarse_enable = 1'b1;
          coarse_address = jobs[0].deadline[13:8];
        end
        if (idle_walk) begin
          fine_enable = 1'b1;
        end
        if (idle_step & (pointer_next[7:0] == 8'd0)) begin
          coarse_enable = 1'b1;
          coarse_address = pointer_next[13:8];
        end
        if (idle_step & (pointer_next[7:0] != 8'd0)) begin
          fine_enable = 1'b1;
          fine_address = pointer_next[7:0];
        end
      end
      STEP_WAIT: begin
        coarse_enable = 1'b1;
        coarse_write = 1'b1;
      end
      UNLINK_WRITE: begin
        fine_enable = head_fine | tail_fine;
        fine_write = 1'b1;
        fine_address = old_deadline[7:0];
        fine_write_data = 32'(fine_unlinked);
        coarse_enable = head_coarse | tail_coarse;
        coarse_write = 1'b1;
        coarse_address = old_deadline[13:8];
        coarse_write_data = 28'(coarse_unlinked);
      end
      LINK_START: begin
        fine_enable = to_fine;
        fine_address = link_deadline[7:0];
        coarse_enable = ~to_fine;
        coarse_address = link_deadline[13:8];
      end
      LINK_WRITE: begin
        fine_enable = link_fine;
        fine_write = 1'b1;
        fine_address = link_deadline[7:0];
        fine_write_data = 32'(linked);
        coarse_enable = ~link_fine;
        coarse_write = 1'b1;
        coarse_address = link_deadline[13:8];
        coarse_write_data = 28'(linked);
      end
      EXPIRE_DECIDE: begin
        fine_enable = 1'b1;
        fine_write = 1'b1;
        fine_write_data = 32'(expired);
      end
      default: begin
      end
    endcase
  end

  // expiry
  assign expiry_push = (state == EXPIRE_DECIDE);
  assign expiry_entry = {subject.bucket, expiry_quot, record.deadline};

  assign busy = (state != IDLE) | op_job_queued | detached_valid | (walk_pending & expiry_room) | head_step;

  // sequencer

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      work <= WORK_ARM;
      pointer <= '0;
      detached_valid <= 1'b0;
      walk_pending <= 1'b0;
      step_queued <= 1'b0;
      access_pending <= '0;
      access_selected <= '0;
      access_writes <= 1'b0;
      access_tag <= 1'b0;
      access_return <= IDLE;
      lock_held <= '0;
      link_fine <= 1'b0;
    end
    else begin
      if (step_push) begin
        step_queued <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (idle_job) begin
            if (jobs[0].kind == JOB_ARM) begin
              work <= WORK_ARM;
            end
            else begin
              work <= WORK_UNLINK;
            end
            subject <= jobs[0].record;
            old_armed <= jobs[0].armed;
            old_deadline <= jobs[0].deadline;
            target <= jobs[0].target;
            lock_held[0] <= 1'b1;
            lock_held_bucket[0] <= jobs[0].record.bucket;
            access_pending <= 3'b001;
            access_writes <= 1'b0;
            access_tag <= 1'b0;
            access_record[0] <= jobs[0].record;
            access_return <= UNLINK_DECIDE;
            state <= ACCESS;
          end
          else if (idle_move) begin
            work <= WORK_MOVE;
            subject <= detached_head;
            access_pending <= 3'b001;
            access_writes <= 1'b0;
            access_tag <= 1'b0;
            access_record[0] <= detached_head;
            access_return <= MOVE_DECIDE;
            state <= ACCESS;
          end
          else if (idle_walk) begin
            state <= EXPIRE_HEAD;
          end
          else if (idle_step) begin
            pointer <= pointer_next;
            step_queued <= 1'b0;
            walk_pending <= 1'b1;
            if (pointer_next[7:0] == 8'd0) begin
              state <= STEP_WAIT;
            end
            else begin
              state <= EXPIRE_HEAD;
            end
          end
        end

        // the next coarse slot becomes the detached list
        STEP_WAIT: begin
          detached_valid <= coarse_now.nonempty;
          detached_head <= coarse_now.head;
          detached_tail <= coarse_now.tail;
          state <= IDLE;
        end

        ACCESS: begin
          if (abort) begin
            state <= IDLE;
          end
          else if (grant) begin
            access_selected <= select;
            access_pending <= access_pending & ~select;
            for (int k = 0; k < ENTRIES; k++) begin
              if (select[k] & ~access_writes) begin
                lock_held[k] <= 1'b1;
                lock_held_bucket[k] <= access_record[k].bucket;
              end
              if (select[k] & access_writes & (k != 0)) begin
                lock_held[k] <= 1'b0;
              end
            end
            state <= ACCESS_HOLD;
          end
        end

        ACCESS_HOLD: begin
          if (access_tag & access_selected[0]) begin
            expiry_quot <= read_tag[access_record[0].way].quot;
          end
          if (~access_writes) begin
            state <= ACCESS_WAIT;
          end
          else if (access_pending != '0) begin
            state <= ACCESS;
          end
          else begin
            state <= access_return;
          end
        end

        ACCESS_WAIT: begin
          for (int k = 0; k < ENTRIES; k++) begin
            if (access_selected[k]) begin
              words[k] <= ctx_read_data[access_record[k].way];
            end
          end
          if (access_pending != '0) begin
            state <= ACCESS;
          end
          else begin
            state <= access_return;
          end
        end

        // arm and unlink: find the neighbours
        UNLINK_DECIDE: begin
          if (~record.armed & (work == WORK_ARM)) begin
            state <= LINK_START;
          end
          else if (~record.armed) begin
            state <= DONE;
          end
          else if (~(|head_now) | ~(|tail_now)) begin
            access_pending <= {~(|tail_now), ~(|head_now), 1'b0};
            access_writes <= 1'b0;
            access_tag <= 1'b0;
            access_record[1] <= record.prev;
            access_record[2] <= record.next;
            access_return <= UNLINK_WRITE;
            state <= ACCESS;
          end
          else begin
            state <= UNLINK_WRITE;
          end
        end

        // join the neighbours and fix the list ends
        UNLINK_WRITE: begin
          if (head_detached & tail_detached) begin
            detached_valid <= 1'b0;
          end
          if (head_detached) begin
            detached_head <= record.next;
          end
          if (tail_detached) begin
            detached_tail <= record.prev;
          end
          access_pending <= {~is_tail, ~is_head, work == WORK_UNLINK};
          access_writes <= 1'b1;
          access_tag <= 1'b0;
          access_record[0] <= subject;
          access_record[1] <= record.prev;
          access_record[2] <= record.next;
          access_data[0] <= subject_disarmed;
          access_data[1] <= previous_updated;
          access_data[2] <= next_updated;
          if (work == WORK_ARM) begin
            access_return <= LINK_START;
          end
          else begin
            access_return <= DONE;
          end
          if ((work == WORK_ARM) & is_head & is_tail) begin
            state <= LINK_START;
          end
          else begin
            state <= ACCESS;
          end
        end

        // arm and move: read the wheel word of the new list
        LINK_START: begin
          link_fine <= to_fine;
          target <= link_deadline;
          state <= LINK_WAIT;
        end

        LINK_WAIT: begin
          if (link_now_nonempty) begin
            access_pending <= 3'b010;
            access_writes <= 1'b0;
            access_tag <= 1'b0;
            access_record[1] <= link_now_head;
            access_return <= LINK_WRITE;
            state <= ACCESS;
          end
          else begin
            state <= LINK_WRITE;
          end
        end

        // the subject becomes the head of the new list
        LINK_WRITE: begin
          access_pending <= {1'b0, link_word.nonempty, 1'b1};
          access_writes <= 1'b1;
          access_tag <= 1'b0;
          access_record[0] <= subject;
          access_record[1] <= link_word.head;
          access_data[0] <= subject_linked;
          access_data[1] <= head_updated;
          access_return <= DONE;
          state <= ACCESS;
        end

        // cascade: take the detached head
        MOVE_DECIDE: begin
          if (detached_tail == subject) begin
            detached_valid <= 1'b0;
          end
          detached_head <= record.next;
          state <= LINK_START;
        end

        // walk: take the head of the fine slot at the pointer
        EXPIRE_HEAD: begin
          if (~fine_now.nonempty) begin
            walk_pending <= 1'b0;
            state <= IDLE;
          end
          else begin
            work <= WORK_EXPIRE;
            subject <= fine_now.head;
            access_pending <= 3'b001;
            access_writes <= 1'b0;
            access_tag <= 1'b1;
            access_record[0] <= fine_now.head;
            access_return <= EXPIRE_DECIDE;
            state <= ACCESS;
          end
        end

        EXPIRE_DECIDE: begin
          access_pending <= 3'b001;
          access_writes <= 1'b1;
          access_tag <= 1'b0;
          access_data[0] <= subject_disarmed;
          access_return <= DONE;
          state <= ACCESS;
        end

        DONE: begin
          lock_held[0] <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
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
      assert (arm_limit == TIME_BITS'((1 << TIME_BITS) - 2) - TIME_BITS'(backlog))
        else $error("ARM limit does not match the backlog");
      assert (~queue_push | (kept < 3'(JOB_DEPTH)))
        else $error("list-manager job queue overflow");
      assert (~((state == UNLINK_DECIDE) & (record.armed != old_armed)))
        else $error("record %0d.%0d changed its timer state before its job", subject.bucket, subject.way);
      assert (~((state == UNLINK_DECIDE) & record.armed & (record.deadline != old_deadline)))
        else $error("record %0d.%0d changed its deadline before its job", subject.bucket, subject.way);
      assert (~((state == EXPIRE_DECIDE) & (~record.armed | (record.deadline != pointer))))
        else $error("record %0d.%0d in the fine slot at the pointer is not due", subject.bucket, subject.way);
      assert (~((state == MOVE_DECIDE) & (~record.armed | (record.deadline[13:8] != pointer[13:8]))))
        else $error("record %0d.%0d of the cascade belongs to another coarse slot", subject.bucket, subject.way);
    end
  end

endmodule
