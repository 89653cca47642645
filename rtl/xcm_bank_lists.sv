// Timer list manager of the bank.
// It keeps the bank time, the wheel pointers and the backlog, and makes one
// list change at a time: an arm or unlink handed over by an op, a pointer step,
// the move of one record of a cascade, or the expiry of one record. Jobs and
// the wheel take turns: while the wheel owes work, a signed credit counts the
// cycles the jobs have used less those the wheel has used, so the wheel's
// overruns are repaid. Record reads and writes go through an access engine that
// takes SRAM slots of the op pipeline ahead of the queue head, one pass a slot;
// the wheel SRAMs belong to the list manager alone.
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
  output logic [TIME_BITS-1:0]              bank_time,
  output logic [TIME_BITS-1:0]              arm_limit,
  input  logic                              waiting,
  input  logic [TIME_BITS-1:0]              waiting_deadline,
  output logic [TIME_BITS-1:0]              wait_limit,
  output logic                              wait_block,
  output logic                              tick_hold,
  output logic [TIME_BITS-1:0]              live_deadline,
  output logic                              live_block,
  input  logic [TIME_BITS-1:0]              other_deadline,
  input  logic                              other_block,

  // jobs from the op pipeline
  input  logic                              job_push,
  input  job_t                              job_in,
  output logic [2:0]                        job_free,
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
  localparam int CREDIT_BITS = 7;

  typedef enum logic [4:0] {
    IDLE,
    ACCESS,
    ACCESS_HOLD,
    UNLINK_DECIDE,
    UNLINK_WRITE,
    LINK_START,
    LINK_WAIT,
    LINK_WRITE,
    MOVE_DECIDE,
    EXPIRE_HEAD,
    EXPIRE_DECIDE,
    STEP_WAIT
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
  logic [TIME_BITS-1:0] pointer_next;
  logic detached_valid;
  link_t detached_head;
  link_t detached_tail;
  logic walk_pending;
  logic [BACKLOG_BITS-1:0] backlog;
  logic ticks_owed;

  assign pointer_next = pointer + 1'b1;

  // bank time and backlog

  logic tick_accept;
  logic step_now;

  assign tick_accept = tick & ~(&backlog);

  // An ARM with delay d is accepted when backlog + d + 1 <= 16383, that is
  // d <= arm_limit, which is kept in a register beside the backlog, and so is
  // a flag for a backlog above zero. All move by one at most, and the step,
  // which is known late, only selects.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_time <= '0;
      backlog <= '0;
      ticks_owed <= 1'b0;
      arm_limit <= TIME_BITS'((1 << TIME_BITS) - 2);
    end
    else begin
      bank_time <= bank_time + TIME_BITS'(tick_accept);
      if (tick_accept & ~step_now) begin
        backlog <= backlog + 1'b1;
        ticks_owed <= 1'b1;
        arm_limit <= arm_limit - 1'b1;
      end
      else if (step_now & ~tick_accept) begin
        backlog <= backlog - 1'b1;
        ticks_owed <= (backlog != BACKLOG_BITS'(1));
        arm_limit <= arm_limit + 1'b1;
      end
    end
  end

  // An ARM must not give a deadline that a timeout of the bank still waiting
  // at the port carries, so d + 1 plus the age of the oldest waiting deadline
  // must stay below 16384. The age is taken at the new bank time, and a push
  // is seen a cycle late, which is safe because an ARM of that record waits
  // for the expiry's record write. Once the age reaches 16383 it can no
  // longer be told from a young one, so every ARM is refused until no
  // timeout waits.
  //
  // A key has one bucket in each subtable, so a DELETE and an INSERT can move
  // it to a bank of the other subtable while its old timeout still waits in or
  // behind the bank it left. The spine therefore sends us the oldest live
  // deadline of the other subtable's four banks, and the same rule applies to
  // it. That deadline only moves forward, so its delay through the spine only
  // makes the limit tighter.
  logic [TIME_BITS-1:0] wait_age;
  logic [TIME_BITS-1:0] other_age;
  logic [TIME_BITS-1:0] own_wait_limit;
  logic [TIME_BITS-1:0] other_limit;
  logic own_wait_block;

  assign wait_age = bank_time + TIME_BITS'(tick_accept) - waiting_deadline;
  assign other_age = bank_time + TIME_BITS'(tick_accept) - other_deadline;
  assign own_wait_limit = waiting ? TIME_BITS'((1 << TIME_BITS) - 2) - wait_age : TIME_BITS'((1 << TIME_BITS) - 1);
  assign other_limit = TIME_BITS'((1 << TIME_BITS) - 2) - other_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_limit <= TIME_BITS'((1 << TIME_BITS) - 1);
      own_wait_block <= 1'b0;
      wait_block <= 1'b0;
    end
    else begin
      wait_limit <= (other_limit < own_wait_limit) ? other_limit : own_wait_limit;
      own_wait_block <= waiting & (own_wait_block | (&wait_age));
      wait_block <= (waiting & (own_wait_block | (&wait_age))) | other_block;
    end
  end

  // live deadline for the other subtable
  //
  // The oldest deadline whose timeout may still leave: the oldest waiting one,
  // or the pointer, since records from the pointer to the bank time may be due
  // but not yet expired. A step in this cycle is left out, which only makes
  // the deadline older. Its age only grows by ticks, so the block flag is raised
  // LIVE_MARGIN ticks before the age can no longer be told, which covers the
  // ticks that pass while the deadline travels to the other banks.
  localparam int LIVE_MARGIN = 16;

  logic [TIME_BITS-1:0] pointer_age;
  logic live_waiting;

  assign pointer_age = TIME_BITS'(backlog) + TIME_BITS'(tick_accept);
  assign live_waiting = waiting & (wait_age > pointer_age);

  always_ff @(posedge clk) begin
    if (reset) begin
      live_deadline <= '0;
      live_block <= 1'b0;
    end
    else begin
      live_deadline <= live_waiting ? waiting_deadline : pointer;
      live_block <= waiting & (live_block | (wait_age >= TIME_BITS'((1 << TIME_BITS) - 1 - LIVE_MARGIN)));
    end
  end

  // A bank whose backlog is nearly full holds the ticks of every bank, so the
  // banks keep one time. The hold reaches the prescaler's gate two cycles
  // later, so at most two more ticks arrive and the backlog never reaches the
  // level at which a tick is dropped here.
  localparam int HOLD_LEVEL = (1 << BACKLOG_BITS) - 6;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_hold <= 1'b0;
    end
    else begin
      tick_hold <= (backlog >= BACKLOG_BITS'(HOLD_LEVEL));
    end
  end

  // job queue, a shift register with its head in entry 0

  job_t [JOB_DEPTH-1:0] jobs;
  logic [2:0] job_count;
  logic job_pop;
  logic idle_job;
  logic [2:0] kept;
  logic head_job;
  logic jobs_clk;

  assign kept = job_pop ? job_count - 1'b1 : job_count;
  assign job_free = 3'(JOB_DEPTH) - job_count;
  assign head_job = (job_count != '0);

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job_lock
    assign lock_valid[ENTRIES+i] = (3'(i) < job_count);
    assign lock_bucket[ENTRIES+i] = jobs[i].record.bucket;
  end

  logic [2:0] count_pushed;
  logic [2:0] count_popped;

  assign count_pushed = job_count + 3'(job_push);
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
    .enable(job_push | job_pop | reset),
    .test_enable(scan_en),
    .gclk(jobs_clk)
  );

  // The new entry goes behind the last one, one place lower when the head
  // leaves in the same cycle; both places are decoded ahead of the pop.
  always_ff @(posedge jobs_clk) begin
    for (int i = 0; i < JOB_DEPTH; i++) begin
      logic push_here;
      logic push_below;
      push_here = job_push & (3'(i) == job_count);
      push_below = job_push & (3'(i + 1) == job_count);
      if (job_pop) begin
        if (push_below) begin
          jobs[i] <= job_in;
        end
        else if (i < JOB_DEPTH - 1) begin
          jobs[i] <= jobs[(i + 1) % JOB_DEPTH];
        end
      end
      else if (push_here) begin
        jobs[i] <= job_in;
      end
    end
  end

  // access engine: up to three records, one pass per slot, one record per way

  logic [ENTRIES-1:0] access_pending;
  logic [ENTRIES-1:0] access_selected;
  logic [ENTRIES-1:0] access_captured;
  logic access_writes;
  logic access_tag;
  link_t [ENTRIES-1:0] access_record;
  record_t [ENTRIES-1:0] write_word;
  logic writing_link;
  state_t access_return;
  record_t [ENTRIES-1:0] words;
  record_t [ENTRIES-1:0] words_now;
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

  logic abort;

  assign request = (state == ACCESS) & ~inflight_clash & ~abort;
  assign tag_read = access_tag & select[0];
  assign tag_bucket = access_record[0].bucket;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ctx_enable[w] = 1'b0;
      ctx_write[w] = access_writes;
      ctx_bucket[w] = access_record[0].bucket;
      ctx_data[w] = write_word[0];
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (access_selected[k] & (access_record[k].way == WAY_BITS'(w))) begin
          ctx_enable[w] = 1'b1;
          ctx_bucket[w] = access_record[k].bucket;
          ctx_data[w] = write_word[k];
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
  logic prefetch;

  assign fine_now = fine_read_data[$bits(wheel_t)-1:0];
  assign coarse_now = coarse_read_data[$bits(wheel_t)-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_capture <= 1'b0;
      coarse_capture <= 1'b0;
    end
    else begin
      fine_capture <= fine_enable & ~fine_write & ~prefetch;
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

  // pointer steps

  // The fine word one slot ahead of the pointer is read in cycles that leave
  // the fine SRAM free. While that slot is known to be empty, a step into it
  // is only a count and runs beside any other work. A fine write or a step
  // makes the knowledge stale. A wrap always takes the slow step, which reads
  // the coarse word.
  logic prefetched;
  logic ahead_empty;

  assign prefetch = ready & ~ahead_empty & (pointer_next[7:0] != 8'd0)
                  & ((state == ACCESS) | ((state == ACCESS_HOLD) & ~access_writes) | (state == LINK_WAIT) | (state == EXPIRE_HEAD));

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetched <= 1'b0;
      ahead_empty <= 1'b0;
    end
    else begin
      prefetched <= prefetch;
      ahead_empty <= ~step_now & ~fine_write & (ahead_empty | (prefetched & ~fine_now.nonempty));
    end
  end

  // A step may pass queued jobs, but not an arm that is due at the next
  // pointer, since the arm must be linked before the pointer reaches its
  // deadline. The check covers the queue, the arm being queued and the arm
  // running. An arm still in the pipeline is never due there, because its
  // deadline lies after the bank time, which lies after the pointer. The
  // check is registered, so no step follows a step in the next cycle.
  logic clash_now;
  logic step_clash;
  logic stepped;
  logic step_base;
  logic step_ready;
  logic finishing;

  // The running arm drops out in its last write cycle, so that the flag is
  // clear when the manager is back in IDLE and the step can go first.
  assign finishing = (state == ACCESS_HOLD) & access_writes & (access_return == IDLE);

  always_comb begin
    clash_now = job_push & (job_in.kind == JOB_ARM) & (job_in.target == pointer_next);
    clash_now |= (state != IDLE) & ~finishing & (work == WORK_ARM) & (target == pointer_next);
    for (int i = 0; i < JOB_DEPTH; i++) begin
      clash_now |= (3'(i) < job_count) & (jobs[i].kind == JOB_ARM) & (jobs[i].target == pointer_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_clash <= 1'b0;
      stepped <= 1'b0;
    end
    else begin
      step_clash <= clash_now;
      stepped <= step_now;
    end
  end

  assign step_base = ready & ticks_owed & ~walk_pending & ~detached_valid & expiry_room & ~step_clash;
  assign step_ready = step_base & ~stepped;

  // An expiry that has not read its record yet gives way to a job queued on
  // that record by an op applied before the record fell due, so a disarm
  // answered before the deadline wins. A job applied later loses to the
  // expiry and finds the record disarmed. The walked record is due at the
  // pointer, and every job pushed from here on is applied at a bank time at or
  // after it, so only the queue is checked. After giving way the walk waits
  // until a job has left the queue.
  logic [JOB_DEPTH-1:0] early;
  logic claimed_now;
  logic claimed;
  logic yielded;

  always_comb begin
    claimed_now = 1'b0;
    for (int i = 0; i < JOB_DEPTH; i++) begin
      logic [TIME_BITS-1:0] age;
      age = jobs[i].applied - pointer;
      early[i] = age[TIME_BITS-1];
      claimed_now |= (3'(i) < job_count) & early[i] & (jobs[i].record == fine_now.head);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claimed <= 1'b0;
      yielded <= 1'b0;
    end
    else begin
      if (state == EXPIRE_HEAD) begin
        claimed <= claimed_now;
      end
      yielded <= ~job_pop & (yielded | abort);
    end
  end

  assign abort = (state == ACCESS) & (work == WORK_EXPIRE) & (access_return == EXPIRE_DECIDE) & claimed;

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

  // The return state of a read uses the data as it leaves the SRAM, and the
  // write passes use the copy kept in words.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      words_now[k] = access_captured[k] ? ctx_read_data[access_record[k].way] : words[k];
    end
  end

  assign record = words_now[0];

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
  // deadline lies within the 255 ticks after the pointer, else to the coarse
  // wheel. A deadline 256 ticks ahead would land in the slot at the pointer,
  // whose walk may still be waiting. The distance is registered from the
  // job's deadline when the job starts, and the steps since then stay within
  // one coarse slot, which leaves the choice valid.
  logic [TIME_BITS-1:0] distance;
  logic near;

  assign distance = (idle_job ? jobs[0].target : target) - pointer - 1'b1;

  always_ff @(posedge clk) begin
    near <= (distance < TIME_BITS'(255));
  end

  assign link_deadline = (work == WORK_MOVE) ? record.deadline : target;
  assign to_fine = (work == WORK_MOVE) | near;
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

  // The write passes take their words from the records read, which stay put
  // until the passes are over.
  assign write_word[0] = writing_link ? subject_linked : subject_disarmed;
  assign write_word[1] = writing_link ? head_updated : previous_updated;
  assign write_word[2] = next_updated;

  // choice of work

  logic fresh;
  logic idle_move;
  logic idle_walk;
  logic idle_step;
  logic fast_step;
  logic walk_ready;
  logic wheel_owed;
  logic wheel_turn;
  logic wheel_first;

  assign walk_ready = walk_pending & ~detached_valid & expiry_room & ~yielded;
  assign wheel_owed = ticks_owed | walk_pending | detached_valid;
  assign wheel_first = ~head_job | wheel_turn;

  assign idle_job = (state == IDLE) & ready & head_job & ~wheel_turn;
  assign idle_move = (state == IDLE) & ready & detached_valid & wheel_first;
  assign idle_walk = (state == IDLE) & ready & walk_ready & wheel_first;
  assign idle_step = (state == IDLE) & step_ready & ~ahead_empty & wheel_first;
  assign fast_step = step_ready & ahead_empty;
  assign step_now = idle_step | fast_step;
  assign job_pop = idle_job;
  assign fresh = (work == WORK_ARM) & ~old_armed;

  // Turns. While the wheel owes work, each cycle of a job adds one to a signed
  // credit (held at 63) and each cycle of the wheel's turn takes one off, and
  // the wheel goes ahead of a waiting job while the credit is above zero. Work
  // once started runs to its end, and the credit goes below zero by the
  // overrun of a turn, which the jobs get back before the next turn. Wheel
  // work that started with no job waiting is charged only down to zero. The
  // credit is dropped when the wheel owes nothing.
  //
  // A job is also held while the wheel has credit and a step is owed that is
  // masked only by the last step (stepped) or is being taken as a fast step,
  // since the job would otherwise start in the one cycle the step waits.
  logic signed [CREDIT_BITS-1:0] credit;
  logic credit_left;
  logic turn;
  logic job_cycle;
  logic wheel_cycle;
  logic at_most;

  assign wheel_turn = credit_left & (detached_valid | walk_ready | step_base);
  assign job_cycle = idle_job | ((state != IDLE) & ((work == WORK_ARM) | (work == WORK_UNLINK)));
  assign wheel_cycle = idle_move | idle_walk | idle_step | ((state != IDLE) & ((work == WORK_MOVE) | (work == WORK_EXPIRE)));
  assign at_most = (credit == CREDIT_BITS'(63));

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end
    else if (idle_move | idle_walk | idle_step) begin
      turn <= head_job;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | ~wheel_owed) begin
      credit <= '0;
      credit_left <= 1'b0;
    end
    else if (job_cycle & ~at_most) begin
      credit <= credit + 1'b1;
      credit_left <= ~credit[CREDIT_BITS-1];
    end
    else if (wheel_cycle & (credit_left | ((state != IDLE) & turn))) begin
      credit <= credit - 1'b1;
      credit_left <= ~credit[CREDIT_BITS-1] & (credit[CREDIT_BITS-2:1] != '0);
    end
  end

  // The wheel word of the new list is read in the last cycle before
  // LINK_WAIT, or in LINK_START after an UNLINK_WRITE, which writes a wheel
  // word itself in that cycle.
  logic link_read;

  assign link_read = (state == LINK_START)
                   | (state == MOVE_DECIDE)
                   | ((state == UNLINK_DECIDE) & ~record.armed & (work == WORK_ARM))
                   | ((state == ACCESS_HOLD) & access_writes & (access_return == LINK_START));

  // wheel SRAM ports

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
    if (link_read) begin
      fine_enable = to_fine;
      fine_address = link_deadline[7:0];
      coarse_enable = ~to_fine;
      coarse_address = link_deadline[13:8];
    end
    if (prefetch) begin
      fine_enable = 1'b1;
      fine_address = pointer_next[7:0];
    end
  end

  // expiry
  assign expiry_push = (state == EXPIRE_DECIDE);
  assign expiry_entry = {subject.bucket, expiry_quot, record.deadline};

  // a pass waits for its slot
  assign busy = (state == ACCESS);

  // sequencer

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      work <= WORK_ARM;
      pointer <= '0;
      detached_valid <= 1'b0;
      walk_pending <= 1'b0;
      access_pending <= '0;
      access_selected <= '0;
      access_captured <= '0;
      access_writes <= 1'b0;
      access_tag <= 1'b0;
      access_return <= IDLE;
      lock_held <= '0;
      link_fine <= 1'b0;
    end
    else begin
      if (fast_step) begin
        pointer <= pointer_next;
      end

      if (link_read) begin
        link_fine <= to_fine;
        target <= link_deadline;
      end

      // pass at the SRAMs, then read data to capture
      access_selected <= (state == ACCESS) & grant ? select : '0;
      access_captured <= access_writes ? '0 : access_selected;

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
            // An arm of a record that is not armed reads it together with
            // the head of its new list.
            if ((jobs[0].kind == JOB_ARM) & ~jobs[0].armed) begin
              state <= LINK_START;
            end
            else begin
              state <= ACCESS;
            end
          end
          else if (idle_move) begin
            work <= WORK_MOVE;
            subject <= detached_head;
            lock_held[0] <= 1'b1;
            lock_held_bucket[0] <= detached_head.bucket;
            access_pending <= 3'b001;
            access_writes <= 1'b0;
            access_tag <= 1'b0;
            access_record[0] <= detached_head;
            access_return <= MOVE_DECIDE;
            state <= ACCESS;
          end
          else if (idle_walk) begin
            work <= WORK_EXPIRE;
            state <= EXPIRE_HEAD;
          end
          else if (idle_step) begin
            work <= WORK_EXPIRE;
            pointer <= pointer_next;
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
            lock_held[0] <= 1'b0;
            state <= IDLE;
          end
          else if (grant) begin
            access_pending <= access_pending & ~select;
            for (int k = 1; k < ENTRIES; k++) begin
              if (select[k] & access_writes) begin
                lock_held[k] <= 1'b0;
              end
            end
            if ((access_pending & ~select) == '0) begin
              state <= ACCESS_HOLD;
            end
          end
        end

        // last pass at the SRAMs; a read's data arrives in the return state
        ACCESS_HOLD: begin
          if (access_tag & access_selected[0]) begin
            expiry_quot <= read_tag[access_record[0].way].quot;
          end
          if (access_writes & (access_return == LINK_START)) begin
            state <= LINK_WAIT;
          end
          else begin
            if (access_writes & (access_return == IDLE)) begin
              lock_held[0] <= 1'b0;
            end
            state <= access_return;
          end
        end

        // arm and unlink: find the neighbours
        UNLINK_DECIDE: begin
          if (~record.armed & (work == WORK_ARM)) begin
            state <= LINK_WAIT;
          end
          else if (~record.armed) begin
            lock_held[0] <= 1'b0;
            state <= IDLE;
          end
          else if (~(|head_now) | ~(|tail_now)) begin
            access_pending <= {~(|tail_now), ~(|head_now), 1'b0};
            access_writes <= 1'b0;
            access_tag <= 1'b0;
            access_record[1] <= record.prev;
            access_record[2] <= record.next;
            lock_held[1] <= ~(|head_now);
            lock_held_bucket[1] <= record.prev.bucket;
            lock_held[2] <= ~(|tail_now);
            lock_held_bucket[2] <= record.next.bucket;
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
          writing_link <= 1'b0;
          if (work == WORK_ARM) begin
            access_return <= LINK_START;
          end
          else begin
            access_return <= IDLE;
          end
          if ((work == WORK_ARM) & is_head & is_tail) begin
            state <= LINK_START;
          end
          else begin
            state <= ACCESS;
          end
        end

        // the wheel word of the new list, after an UNLINK_WRITE or for an arm
        // of a record that is not armed
        LINK_START: begin
          state <= LINK_WAIT;
        end

        LINK_WAIT: begin
          if (link_now_nonempty | fresh) begin
            access_pending <= {1'b0, link_now_nonempty, fresh};
            access_writes <= 1'b0;
            access_tag <= 1'b0;
            access_record[1] <= link_now_head;
            lock_held[1] <= link_now_nonempty;
            lock_held_bucket[1] <= link_now_head.bucket;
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
          writing_link <= 1'b1;
          access_return <= IDLE;
          state <= ACCESS;
        end

        // cascade: take the detached head
        MOVE_DECIDE: begin
          if (detached_tail == subject) begin
            detached_valid <= 1'b0;
          end
          detached_head <= record.next;
          state <= LINK_WAIT;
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
            lock_held[0] <= 1'b1;
            lock_held_bucket[0] <= fine_now.head.bucket;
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
          writing_link <= 1'b0;
          access_return <= IDLE;
          state <= ACCESS;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // records read
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (access_captured[k]) begin
        words[k] <= ctx_read_data[access_record[k].way];
      end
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

  logic [2:0] access_wait;

  always_ff @(posedge clk) begin
    if ((state != ACCESS) | grant) begin
      access_wait <= '0;
    end
    else begin
      access_wait <= access_wait + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking & ~reset) begin
      assert (arm_limit == TIME_BITS'((1 << TIME_BITS) - 2) - TIME_BITS'(backlog))
        else $error("ARM limit does not match the backlog");
      assert (~(tick & (&backlog)))
        else $error("tick dropped at a full backlog while the ticks were held");
      assert (ticks_owed == (backlog != '0))
        else $error("backlog flag does not match the backlog");
      assert (credit_left == (credit > 0))
        else $error("credit flag does not match the credit");
      assert (credit > -CREDIT_BITS'(17))
        else $error("credit %0d below the longest overrun", credit);
      assert (~job_push | (kept < 3'(JOB_DEPTH)))
        else $error("list-manager job queue overflow");
      assert (~((state == ACCESS) & ~grant & ~abort & (access_wait == 3'd2)))
        else $error("list-manager pass waited more than two slots");
      assert (~(idle_job & credit_left & step_base))
        else $error("job started while the wheel had credit and a step was owed");
      assert (~((state == UNLINK_DECIDE) & record.armed & (record.deadline != old_deadline)))
        else $error("record %0d.%0d changed its deadline before its job", subject.bucket, subject.way);
      assert (~((state == EXPIRE_DECIDE) & (~record.armed | (record.deadline != pointer))))
        else $error("record %0d.%0d in the fine slot at the pointer is not due", subject.bucket, subject.way);
      assert (~((state == LINK_WRITE) & fresh & record.armed))
        else $error("record %0d.%0d armed before its arm", subject.bucket, subject.way);
      assert (~((state == LINK_WRITE) & (work == WORK_ARM) & (target == pointer)))
        else $error("record %0d.%0d linked at the pointer", subject.bucket, subject.way);
      assert (~((state == MOVE_DECIDE) & (~record.armed | (record.deadline[13:8] != pointer[13:8]))))
        else $error("record %0d.%0d of the cascade belongs to another coarse slot", subject.bucket, subject.way);
    end
  end

`ifndef SYNTHESIS
  // A record may change its timer state before its job only when an expiry took it
  // first, which is allowed once the bank time had reached the deadline when the op
  // was applied. The bank time wraps at 16,384 ticks, so it cannot tell a deadline
  // passed from one nearly a revolution ahead. We count ticks without a wrap here
  // instead, and note for every record the count at its last ARM and the delay to its
  // deadline. Synthesis defines SYNTHESIS and never sees this block.
  longint tick_total;
  longint armed_at [BUCKETS*WAYS];
  logic [TIME_BITS-1:0] armed_delay [BUCKETS*WAYS];
  logic reached_when_applied [BUCKETS*WAYS];

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_total <= 0;
    end
    else begin
      tick_total <= tick_total + longint'(tick_accept);
    end
  end

  // history of the record at each job push
  always_ff @(posedge clk) begin
    if (job_push) begin
      reached_when_applied[job_in.record] <= job_in.armed
          & (tick_total - armed_at[job_in.record] >= longint'(armed_delay[job_in.record]));
      if (job_in.kind == JOB_ARM) begin
        armed_at[job_in.record] <= tick_total;
        armed_delay[job_in.record] <= job_in.target - job_in.applied;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking & ~reset) begin
      assert (~((state == UNLINK_DECIDE) & (record.armed != old_armed) & ~(old_armed & reached_when_applied[subject])))
        else $error("record %0d.%0d changed its timer state before its job", subject.bucket, subject.way);
    end
  end
`endif

endmodule
