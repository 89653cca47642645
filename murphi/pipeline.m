-- One bank cycle by cycle, with op pipeline, pending inserts and list manager

-- Records 0 and 2 are ways 0 and 1 of bucket 0 and record 1 is way 0 of
-- bucket 1, so a record in the middle of a list has its neighbours in the
-- other bucket. Time runs from 0 to TMAX without wrapping. The fine wheel
-- has two slots and the coarse wheel two. An arm due 1 to FINE_WINDOW ticks
-- after the pointer is linked into fine slot T mod 2, any other into coarse
-- slot T div 2, and a cascade moves coarse slot T div 2 to fine slot T mod 2.

-- Every rule is one clock cycle. Within a cycle the list manager's
-- micro-op comes first, then the write-back stage, the context read and
-- arbitration. The environment comes last with a new op, a tick, a
-- commit-bus message and the timeout port.

const
  RECORDS : 3;
  NIL : 3;
  BUCKETS : 2;
  OPS : 2;
  QUEUE_DEPTH : 2;
  JOBS : 2;
  TMAX : 3;
  CHOICES : 16;
  -- The credit counts micro-ops, not cycles, since the model's waits have no
  -- bound. The RTL holds it at 63, and any top of 1 or more still repays a
  -- job with a wheel unit. A turn that starts at 1 ends at -4 at worst, after
  -- the four micro-ops of a move that follow its start.
  CREDIT_TOP : 3;
  CREDIT_LOW : -4;

  -- design rules, each cleared by one failing run
  NEIGHBOUR_LOCK : 1;
  OWN_LOCK_AT_REQUEST : 1;
  LINKS_AT_START : 1;
  WHEEL_AT_LINK : 1;
  DETACHED_REGISTERS : 1;
  STEP_AFTER_WALK : 1;
  STEP_CHECK : 1;
  STEP_SPACING : 1;
  -- An expiry gives way to a job on its record applied before the deadline
  -- (1), to no job (0) or to any job on its record (2).
  EXPIRY_CLAIM : 1;
  EARLY_LOCK : 1;
  TURNS : 1;
  -- With two fine slots a window of one tick plays the part of 255 ticks in
  -- 256 slots: a fine link never lands in the slot at the pointer.
  FINE_WINDOW : 1;

type
  rec_t : 0..RECORDS-1;
  link_t : 0..RECORDS;
  bucket_t : 0..BUCKETS-1;
  time_t : 0..TMAX;
  slot_t : 0..1;
  ctx_t : 0..OPS;
  choice_t : 0..CHOICES;
  config_t : 0..1;

  op_kind_t : enum { UPDATE, DELETE, ARM, DISARM, INSERT };
  job_kind_t : enum { J_ARM, J_UNLINK, J_EXPIRE, J_MOVE, J_STEP };
  list_kind_t : enum { L_NONE, L_FINE, L_COARSE, L_DETACHED };
  step_t : enum { S_READ_R, S_READ_P, S_WRITE_P, S_READ_N, S_WRITE_N, S_WRITE_R,
                  S_READ_L, S_WRITE_L, S_LINK_R, S_EXPIRE_R };
  commit_choice_t : enum { C_NONE, C_COMMIT, C_RELEASE };

  -- context SRAM word of a record, with NIL for a link that is not read
  word_t : record
    ctx : ctx_t;
    armed : boolean;
    deadline : time_t;
    prev : link_t;
    next : link_t;
  end;

  wheel_t : record
    nonempty : boolean;
    head : link_t;
    tail : link_t;
  end;

  op_t : record
    kind : op_kind_t;
    rec : rec_t;
    delay : 0..1;
    id : ctx_t;
  end;

  stage_t : record
    valid : boolean;
    op : op_t;
    hit : boolean;
    word : word_t;
  end;

  job_t : record
    kind : job_kind_t;
    rec : rec_t;
    deadline : time_t;
    prev : link_t;
    next : link_t;
    list : list_kind_t;
    applied : time_t;
  end;

  manager_t : record
    active : boolean;
    job : job_t;
    step : step_t;
    rec : rec_t;
    word : word_t;
    own_open : boolean;
    head_of : list_kind_t;
    tail_of : list_kind_t;
    prev : link_t;
    next : link_t;
    neighbour : link_t;
    neighbour_word : word_t;
    target : list_kind_t;
    target_slot : slot_t;
    last : link_t;
  end;

var
  -- SRAM contents
  tag_valid : array [rec_t] of boolean;
  words : array [rec_t] of word_t;
  fine : array [slot_t] of wheel_t;
  coarse : array [slot_t] of wheel_t;

  -- op queue and pipeline
  ops_left : 0..OPS;
  qcount : 0..QUEUE_DEPTH;
  queue : array [0..QUEUE_DEPTH-1] of op_t;
  stage_c : stage_t;
  stage_w : stage_t;
  pending_valid : boolean;
  pending_answered : boolean;
  pending_rec : rec_t;
  pending_id : ctx_t;

  -- list manager
  now : time_t;
  pointer : time_t;
  walk_pending : boolean;
  detached : wheel_t;
  jcount : 0..JOBS;
  jobs : array [0..JOBS-1] of job_t;
  lm : manager_t;
  expiry_full : boolean;

  -- turns, step check, read-ahead and claim
  credit : CREDIT_LOW..CREDIT_TOP;
  turn : boolean;
  passed : boolean;
  step_clash : boolean;
  stepped : boolean;
  ahead_empty : boolean;
  claimed : boolean;
  yielded : boolean;

  -- events of the current cycle, all false between cycles
  clash_now : boolean;
  step_now : boolean;
  slow_step : boolean;
  fine_written : boolean;
  job_started : boolean;
  wheel_started : boolean;

  -- reference state for the checks
  ref_armed : array [rec_t] of boolean;
  ref_deadline : array [rec_t] of time_t;
  ref_ctx : array [rec_t] of ctx_t;
  stale_valid : array [rec_t] of boolean;
  stale_deadline : array [rec_t] of time_t;

-- geometry
function bucket_of(r : rec_t) : bucket_t;
begin
  if r = 1 then
    return 1;
  endif;
  return 0;
end;

-- wheel words and detached registers by list kind
function list_word(kind : list_kind_t; slot : slot_t) : wheel_t;
begin
  switch kind
  case L_FINE:
    return fine[slot];
  case L_COARSE:
    return coarse[slot];
  else
    return detached;
  endswitch;
end;

procedure set_list_word(kind : list_kind_t; slot : slot_t; w : wheel_t);
begin
  switch kind
  case L_FINE:
    fine[slot] := w;
    fine_written := true;
  case L_COARSE:
    coarse[slot] := w;
  else
    detached := w;
  endswitch;
end;

procedure clear_wheel(var w : wheel_t);
begin
  w.nonempty := false;
  undefine w.head;
  undefine w.tail;
end;

-- locks and interlocks
function in_flight(b : bucket_t) : boolean;
begin
  return (stage_c.valid & bucket_of(stage_c.op.rec) = b)
       | (stage_w.valid & bucket_of(stage_w.op.rec) = b);
end;

-- neighbour that the manager is waiting to read
function neighbour_wanted() : link_t;
begin
  if !lm.active then
    return NIL;
  endif;
  switch lm.step
  case S_READ_P:
    return lm.prev;
  case S_READ_N:
    return lm.next;
  case S_READ_L:
    return lm.last;
  else
    return NIL;
  endswitch;
end;

-- A pass locks the buckets it is about to read from the cycle before its
-- read, so that no op issued while it waits can hold it up again.
function own_locked() : boolean;
begin
  if !lm.active | isundefined(lm.rec) then
    return false;
  endif;
  if lm.job.kind = J_MOVE | lm.job.kind = J_EXPIRE then
    return EARLY_LOCK = 1 | lm.own_open;
  endif;
  return true;
end;

function manager_locks(b : bucket_t) : boolean;
begin
  if own_locked() then
    if bucket_of(lm.rec) = b then
      return true;
    endif;
  endif;
  if NEIGHBOUR_LOCK = 1 & lm.neighbour != NIL then
    if bucket_of(lm.neighbour) = b then
      return true;
    endif;
  endif;
  if NEIGHBOUR_LOCK = 1 & EARLY_LOCK = 1 & neighbour_wanted() != NIL then
    if bucket_of(neighbour_wanted()) = b then
      return true;
    endif;
  endif;
  if OWN_LOCK_AT_REQUEST = 1 then
    for i : 0..JOBS-1 do
      if i < jcount then
        if bucket_of(jobs[i].rec) = b then
          return true;
        endif;
      endif;
    endfor;
  endif;
  return false;
end;

function half_written(r : rec_t) : boolean;
begin
  if lm.active & lm.own_open & lm.rec = r then
    return true;
  endif;
  return lm.neighbour = r;
end;

-- job queue
procedure push_job(j : job_t);
begin
  if jcount = JOBS then
    error "job queue overflow";
  endif;
  jobs[jcount] := j;
  jcount := jcount + 1;
end;

procedure pop_job();
begin
  for i : 0..JOBS-1 do
    if i + 1 < jcount then
      jobs[i] := jobs[i + 1];
    endif;
  endfor;
  jcount := jcount - 1;
  undefine jobs[jcount];
end;

-- the wheel a deadline belongs to, from the manager's own pointers
procedure choose_list(deadline : time_t; var kind : list_kind_t; var slot : slot_t);
begin
  if deadline > pointer & deadline - pointer <= FINE_WINDOW then
    kind := L_FINE;
    slot := deadline % 2;
  else
    kind := L_COARSE;
    slot := deadline / 2;
  endif;
end;

procedure finish_job();
begin
  undefine lm;
  lm.active := false;
  lm.own_open := false;
  lm.neighbour := NIL;
  claimed := false;
  turn := false;
end;

-- wheel work
function move_ready() : boolean;
begin
  return detached.nonempty;
end;

function walk_ready() : boolean;
begin
  return walk_pending & !detached.nonempty & !expiry_full & !yielded;
end;

function step_possible() : boolean;
begin
  return pointer < now & !detached.nonempty & !expiry_full
       & (STEP_AFTER_WALK = 0 | !walk_pending);
end;

function step_owed() : boolean;
begin
  return step_possible() & (STEP_CHECK = 0 | !step_clash);
end;

function step_ready() : boolean;
begin
  return step_owed() & (STEP_SPACING = 0 | !stepped);
end;

-- a step into a slot known to be empty takes no manager cycle and no turn
function wheel_ready() : boolean;
begin
  return move_ready() | walk_ready() | (step_ready() & !ahead_empty);
end;

function wheel_owes() : boolean;
begin
  return pointer < now | walk_pending | detached.nonempty;
end;

-- wheel work that only a pause of one cycle keeps from starting
function wheel_work() : boolean;
begin
  return move_ready() | walk_ready() | step_owed();
end;

-- The wheel's turn holds the jobs while it has credit and work, even in a
-- cycle where the step waits for the last step or is taken fast.
function wheel_turn() : boolean;
begin
  return TURNS = 1 & credit > 0 & wheel_work();
end;

-- queued or running arm due at the next pointer
function arm_due_next(linking : boolean) : boolean;
begin
  if lm.active & !linking & lm.job.kind = J_ARM & lm.job.deadline = pointer + 1 then
    return true;
  endif;
  for i : 0..JOBS-1 do
    if i < jcount then
      if jobs[i].kind = J_ARM & jobs[i].deadline = pointer + 1 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A queued job claims the record that the walk picks when its op was
-- applied before the record fell due, which is at the pointer.
function claims(r : rec_t) : boolean;
begin
  for i : 0..JOBS-1 do
    if i < jcount then
      if jobs[i].rec = r & (EXPIRY_CLAIM = 2 | jobs[i].applied < pointer) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- link the record held in lm.word at the tail of lm.target
procedure start_link();
var w : wheel_t;
begin
  w := list_word(lm.target, lm.target_slot);
  if w.nonempty then
    lm.last := w.tail;
    lm.step := S_READ_L;
  else
    lm.last := NIL;
    lm.step := S_LINK_R;
  endif;
end;

-- a micro-op may read a record only when no op is in flight on its bucket
function manager_blocked() : boolean;
begin
  if !lm.active then
    return !(jcount > 0 & !wheel_turn()) & !wheel_ready();
  endif;
  switch lm.step
  case S_READ_R:
    if lm.job.kind = J_EXPIRE & claimed then
      return false;
    endif;
    return in_flight(bucket_of(lm.rec));
  case S_EXPIRE_R:
    return in_flight(bucket_of(lm.rec));
  case S_READ_P:
    return in_flight(bucket_of(lm.prev));
  case S_READ_N:
    return in_flight(bucket_of(lm.next));
  case S_READ_L:
    return in_flight(bucket_of(lm.last));
  else
    return false;
  endswitch;
end;

-- Jobs and the wheel take turns. The job at the head of the queue starts
-- unless it is the wheel's turn, and the wheel takes every cycle that no job
-- wants.
procedure start_work();
var j : job_t;
var s : slot_t;
begin
  lm.active := true;
  lm.own_open := false;
  lm.neighbour := NIL;

  -- job of an op
  if jcount > 0 & !wheel_turn() then
    if passed & wheel_work() then
      error "wheel waits behind two jobs in a row";
    endif;
    passed := wheel_work() & credit >= 0;
    job_started := true;
    yielded := false;
    j := jobs[0];
    pop_job();
    lm.job := j;
    lm.rec := j.rec;
    lm.step := S_READ_R;
    return;
  endif;

  cover "wheel goes ahead of a waiting job" jcount > 0;
  passed := false;
  wheel_started := true;
  turn := jcount > 0;
  undefine lm.job;

  -- move, then expiry, then step
  if move_ready() then
    lm.job.kind := J_MOVE;
    if detached.head = NIL then
      error "detached list without a head";
    endif;
    lm.rec := detached.head;
    lm.step := S_READ_R;
  elsif walk_ready() & (STEP_AFTER_WALK = 1 | !step_ready() | ahead_empty) then
    lm.job.kind := J_EXPIRE;
    s := pointer % 2;
    if !fine[s].nonempty then
      walk_pending := false;
      finish_job();
    elsif fine[s].head = NIL then
      error "fine list without a head";
    else
      lm.rec := fine[s].head;
      lm.step := S_READ_R;
      claimed := EXPIRY_CLAIM != 0 & claims(lm.rec);
    endif;
  else
    lm.job.kind := J_STEP;
    step_now := true;
    slow_step := true;
    finish_job();
  endif;
end;

-- unlink bookkeeping after reading the record itself
procedure plan_unlink();
var w : wheel_t;
begin
  lm.head_of := L_NONE;
  lm.tail_of := L_NONE;
  for k : list_kind_t do
    if k != L_NONE & (k != L_DETACHED | DETACHED_REGISTERS = 1) then
      if k = L_FINE then
        w := fine[lm.word.deadline % 2];
      elsif k = L_COARSE then
        w := coarse[lm.word.deadline / 2];
      else
        w := detached;
      endif;
      if w.nonempty then
        if w.head = lm.rec then
          lm.head_of := k;
        endif;
        if w.tail = lm.rec then
          lm.tail_of := k;
        endif;
      endif;
    endif;
  endfor;

  if LINKS_AT_START = 1 then
    lm.prev := lm.word.prev;
    lm.next := lm.word.next;
  else
    lm.prev := lm.job.prev;
    lm.next := lm.job.next;
  endif;
  if lm.head_of != L_NONE then
    lm.prev := NIL;
  endif;
  if lm.tail_of != L_NONE then
    lm.next := NIL;
  endif;

  cover "unlink of a record in the detached list"
    lm.head_of = L_DETACHED | lm.tail_of = L_DETACHED;
  cover "unlink of a record in the middle of a list"
    lm.prev != NIL & lm.next != NIL;

  if lm.prev != NIL then
    lm.step := S_READ_P;
  elsif lm.next != NIL then
    lm.step := S_READ_N;
  else
    lm.step := S_WRITE_R;
  endif;
end;

-- head and tail updates of the list the record leaves
procedure close_unlink();
var w : wheel_t;
begin
  for k : list_kind_t do
    if k != L_NONE & (lm.head_of = k | lm.tail_of = k) then
      if k = L_FINE then
        w := fine[lm.word.deadline % 2];
      elsif k = L_COARSE then
        w := coarse[lm.word.deadline / 2];
      else
        w := detached;
      endif;
      if lm.head_of = k & lm.tail_of = k then
        clear_wheel(w);
      elsif lm.head_of = k then
        w.head := lm.next;
      else
        w.tail := lm.prev;
      endif;
      if k = L_FINE then
        fine[lm.word.deadline % 2] := w;
        fine_written := true;
      elsif k = L_COARSE then
        coarse[lm.word.deadline / 2] := w;
      else
        detached := w;
      endif;
    endif;
  endfor;
  lm.word.armed := false;
  lm.word.prev := NIL;
  lm.word.next := NIL;
end;

procedure after_unlink();
begin
  if lm.job.kind = J_ARM then
    lm.word.deadline := lm.job.deadline;
    if WHEEL_AT_LINK = 1 then
      choose_list(lm.job.deadline, lm.target, lm.target_slot);
    else
      lm.target := lm.job.list;
      if lm.target = L_FINE then
        lm.target_slot := lm.job.deadline % 2;
      else
        lm.target_slot := lm.job.deadline / 2;
      endif;
    endif;
    start_link();
  else
    words[lm.rec] := lm.word;
    finish_job();
  endif;
end;

procedure expire_record();
var s : slot_t;
begin
  s := pointer % 2;
  if !lm.word.armed then
    error "record in a fine list is not armed";
  endif;
  if lm.word.deadline > pointer then
    error "record expired before its deadline";
  endif;
  if ref_armed[lm.rec] & ref_deadline[lm.rec] = lm.word.deadline then
    ref_armed[lm.rec] := false;
  elsif stale_valid[lm.rec] & stale_deadline[lm.rec] = lm.word.deadline then
    cover "old deadline leaves after an event applied once it was due" true;
    stale_valid[lm.rec] := false;
    undefine stale_deadline[lm.rec];
  else
    error "old deadline expired after an event applied before it";
  endif;

  if fine[s].tail = lm.rec then
    clear_wheel(fine[s]);
    walk_pending := false;
  else
    fine[s].head := lm.word.next;
  endif;
  fine_written := true;
  lm.word.armed := false;
  lm.word.prev := NIL;
  lm.word.next := NIL;
  words[lm.rec] := lm.word;
  expiry_full := true;
  finish_job();
end;

procedure manager_step();
var w : wheel_t;
begin
  if !lm.active then
    start_work();
    return;
  endif;

  -- An expiry gives way before its read to a job that claims its record.
  -- It keeps the credit, and the walk waits until a job has left the queue.
  if lm.step = S_READ_R & lm.job.kind = J_EXPIRE & claimed then
    cover "expiry gives way to a job on its record" true;
    yielded := true;
    finish_job();
    return;
  endif;

  switch lm.step
  case S_READ_R:
    lm.word := words[lm.rec];
    lm.own_open := true;
    switch lm.job.kind
    case J_EXPIRE:
      lm.step := S_EXPIRE_R;
    case J_MOVE:
      if detached.tail = lm.rec then
        clear_wheel(detached);
      else
        detached.head := lm.word.next;
      endif;
      lm.word.prev := NIL;
      lm.word.next := NIL;
      lm.target := L_FINE;
      lm.target_slot := lm.word.deadline % 2;
      start_link();
    else
      if lm.word.armed then
        cover "ARM restarts an armed record" lm.job.kind = J_ARM;
        plan_unlink();
      else
        after_unlink();
      endif;
    endswitch;

  case S_EXPIRE_R:
    expire_record();

  case S_READ_P:
    lm.neighbour := lm.prev;
    lm.neighbour_word := words[lm.prev];
    lm.step := S_WRITE_P;

  case S_WRITE_P:
    if lm.next = NIL then
      lm.neighbour_word.next := NIL;
    else
      lm.neighbour_word.next := lm.next;
    endif;
    words[lm.prev] := lm.neighbour_word;
    lm.neighbour := NIL;
    undefine lm.neighbour_word;
    if lm.next != NIL then
      lm.step := S_READ_N;
    else
      lm.step := S_WRITE_R;
    endif;

  case S_READ_N:
    lm.neighbour := lm.next;
    lm.neighbour_word := words[lm.next];
    lm.step := S_WRITE_N;

  case S_WRITE_N:
    lm.neighbour_word.prev := lm.prev;
    words[lm.next] := lm.neighbour_word;
    lm.neighbour := NIL;
    undefine lm.neighbour_word;
    lm.step := S_WRITE_R;

  case S_WRITE_R:
    close_unlink();
    after_unlink();

  case S_READ_L:
    lm.neighbour := lm.last;
    lm.neighbour_word := words[lm.last];
    lm.step := S_WRITE_L;

  case S_WRITE_L:
    lm.neighbour_word.next := lm.rec;
    words[lm.last] := lm.neighbour_word;
    lm.neighbour := NIL;
    undefine lm.neighbour_word;
    lm.step := S_LINK_R;

  case S_LINK_R:
    if lm.job.kind = J_ARM & lm.job.deadline <= pointer then
      error "arm linked at or behind the pointer";
    endif;
    w := list_word(lm.target, lm.target_slot);
    if w.nonempty then
      w.tail := lm.rec;
    else
      w.nonempty := true;
      w.head := lm.rec;
      w.tail := lm.rec;
    endif;
    set_list_word(lm.target, lm.target_slot, w);
    cover "ARM links into the coarse wheel" lm.job.kind = J_ARM & lm.target = L_COARSE;
    cover "ARM links into the fine wheel across a coarse boundary"
      lm.job.kind = J_ARM & lm.target = L_FINE & lm.job.deadline / 2 != pointer / 2;
    cover "cascade moves a record behind another" lm.job.kind = J_MOVE & lm.last != NIL;
    lm.word.armed := true;
    lm.word.prev := lm.last;
    lm.word.next := NIL;
    words[lm.rec] := lm.word;
    finish_job();
  endswitch;
end;

-- write-back stage with answer, record write and job request
procedure write_back();
var op : op_t;
var j : job_t;
var deadline : time_t;
begin
  op := stage_w.op;
  undefine j;
  j.rec := op.rec;
  j.list := L_NONE;
  j.applied := now;

  if op.kind = INSERT then
    if stage_w.hit then
      pending_answered := true;
    endif;
  elsif stage_w.hit then
    j.prev := stage_w.word.prev;
    j.next := stage_w.word.next;

    -- a deadline already reached may still leave once after the answer
    if op.kind != UPDATE & ref_armed[op.rec] & ref_deadline[op.rec] <= now then
      stale_valid[op.rec] := true;
      stale_deadline[op.rec] := ref_deadline[op.rec];
    endif;

    switch op.kind
    case UPDATE:
      stage_w.word.ctx := op.id;
      words[op.rec] := stage_w.word;
      ref_ctx[op.rec] := op.id;
    case DELETE:
      tag_valid[op.rec] := false;
      ref_armed[op.rec] := false;
      if stage_w.word.armed then
        j.kind := J_UNLINK;
        push_job(j);
      endif;
    case DISARM:
      ref_armed[op.rec] := false;
      if stage_w.word.armed then
        j.kind := J_UNLINK;
        push_job(j);
      endif;
    case ARM:
      deadline := now + op.delay + 1;
      ref_armed[op.rec] := true;
      ref_deadline[op.rec] := deadline;
      j.kind := J_ARM;
      j.deadline := deadline;
      if deadline > pointer & deadline - pointer <= FINE_WINDOW then
        j.list := L_FINE;
      else
        j.list := L_COARSE;
      endif;
      push_job(j);
      if deadline = pointer + 1 then
        clash_now := true;
      endif;
    endswitch;
  endif;
  undefine stage_w;
  stage_w.valid := false;
end;

-- context read stage
procedure context_read();
begin
  if stage_c.hit & stage_c.op.kind != INSERT then
    if half_written(stage_c.op.rec) then
      error "op reads a record that a job has half written";
    endif;
    stage_c.word := words[stage_c.op.rec];
    cover "op reads a neighbour of a record under unlink"
      lm.active & lm.job.kind = J_UNLINK & lm.own_open
      & (stage_c.op.rec = lm.prev | stage_c.op.rec = lm.next);
  endif;
end;

function free_record() : link_t;
begin
  if !tag_valid[0] then
    return 0;
  endif;
  if !tag_valid[2] then
    return 2;
  endif;
  return NIL;
end;

function arbiter_stalls() : boolean;
var b : bucket_t;
begin
  b := bucket_of(queue[0].rec);
  if pending_valid & bucket_of(pending_rec) = b then
    return true;
  endif;
  return in_flight(b) | manager_locks(b);
end;

-- A pass waits only for the ops in flight when it asks for its read. The
-- run without neighbour locks checks the half-written read instead, so the
-- neighbour reads are left out of this check there.
function pass_waits_on(b : bucket_t) : boolean;
begin
  if !lm.active | claimed then
    return false;
  endif;
  if lm.step = S_READ_R & !isundefined(lm.rec) then
    if bucket_of(lm.rec) = b then
      return true;
    endif;
  endif;
  if NEIGHBOUR_LOCK = 1 & neighbour_wanted() != NIL then
    if bucket_of(neighbour_wanted()) = b then
      return true;
    endif;
  endif;
  return false;
end;

-- arbitration and tag read
procedure arbitrate();
var op : op_t;
var free : link_t;
begin
  op := queue[0];
  if pass_waits_on(bucket_of(op.rec)) then
    error "op issued on a bucket that a waiting pass reads";
  endif;
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < qcount then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  qcount := qcount - 1;
  undefine queue[qcount];

  undefine stage_c;
  stage_c.valid := true;
  if op.kind = INSERT then
    free := free_record();
    if free != NIL then
      op.rec := free;
      stage_c.hit := true;
      pending_valid := true;
      pending_answered := false;
      pending_rec := free;
      pending_id := op.id;
    else
      stage_c.hit := false;
    endif;
  else
    stage_c.hit := tag_valid[op.rec];
  endif;
  stage_c.op := op;
end;

procedure commit_insert(choice : commit_choice_t);
begin
  if choice = C_COMMIT then
    cover "insert commits into a way freed by DELETE" true;
    if half_written(pending_rec) then
      error "commit writes a record that a job has half written";
    endif;
    tag_valid[pending_rec] := true;
    stale_valid[pending_rec] := false;
    undefine stale_deadline[pending_rec];
    words[pending_rec].ctx := pending_id;
    words[pending_rec].armed := false;
    words[pending_rec].deadline := 0;
    words[pending_rec].prev := NIL;
    words[pending_rec].next := NIL;
    ref_ctx[pending_rec] := pending_id;
    ref_armed[pending_rec] := false;
  endif;
  pending_valid := false;
  pending_answered := false;
  undefine pending_rec;
  undefine pending_id;
end;

-- op choices of the environment, by record: 1 to 3 update, 4 to 6 delete,
-- 7 to 9 disarm, 10 to 15 arm with delay 0 or 1, and 16 an insert into
-- bucket 0
function choice_op(c : choice_t) : op_t;
var op : op_t;
begin
  undefine op;
  op.delay := 0;
  if c <= 3 then
    op.kind := UPDATE;
    op.rec := c - 1;
  elsif c <= 6 then
    op.kind := DELETE;
    op.rec := c - 4;
  elsif c <= 9 then
    op.kind := DISARM;
    op.rec := c - 7;
  elsif c <= 15 then
    op.kind := ARM;
    op.rec := (c - 10) / 2;
    op.delay := (c - 10) % 2;
  else
    op.kind := INSERT;
    op.rec := 0;
  endif;
  return op;
end;

function arm_fits(c : choice_t; tick : boolean) : boolean;
begin
  if c < 10 | c > 15 then
    return true;
  endif;
  if tick then
    return now + (c - 10) % 2 + 2 <= TMAX;
  endif;
  return now + (c - 10) % 2 + 1 <= TMAX;
end;

-- ticks stop where a waiting ARM would pass TMAX
function tick_fits() : boolean;
begin
  if now = TMAX then
    return false;
  endif;
  for i : 0..QUEUE_DEPTH-1 do
    if i < qcount then
      if queue[i].kind = ARM & now + queue[i].delay + 2 > TMAX then
        return false;
      endif;
    endif;
  endfor;
  if stage_c.valid then
    if stage_c.op.kind = ARM & now + stage_c.op.delay + 2 > TMAX then
      return false;
    endif;
  endif;
  return true;
end;

-- list checks
function list_ok(kind : list_kind_t; slot : slot_t; var seen : array [rec_t] of 0..2) : boolean;
var w : wheel_t;
var cursor : rec_t;
var before : link_t;
var done : boolean;
begin
  w := list_word(kind, slot);
  if !w.nonempty then
    return true;
  endif;
  if w.head = NIL | w.tail = NIL then
    return false;
  endif;
  cursor := w.head;
  before := NIL;
  done := false;
  for i : 0..RECORDS-1 do
    if !done then
      if before != NIL & words[cursor].prev != before then
        return false;
      endif;
      if !words[cursor].armed then
        return false;
      endif;
      switch kind
      case L_FINE:
        if words[cursor].deadline % 2 != slot | words[cursor].deadline < pointer then
          return false;
        endif;
        if words[cursor].deadline = pointer & !walk_pending then
          return false;
        endif;
      case L_COARSE:
        if words[cursor].deadline / 2 != slot | slot <= pointer / 2 then
          return false;
        endif;
      else
        if words[cursor].deadline / 2 != pointer / 2 then
          return false;
        endif;
      endswitch;
      if seen[cursor] = 2 then
        return false;
      endif;
      seen[cursor] := seen[cursor] + 1;
      if cursor = w.tail then
        done := true;
      elsif words[cursor].next = NIL then
        return false;
      else
        before := cursor;
        cursor := words[cursor].next;
      endif;
    endif;
  endfor;
  return done;
end;

function lists_ok() : boolean;
var seen : array [rec_t] of 0..2;
begin
  for r : rec_t do
    seen[r] := 0;
  endfor;
  for s : slot_t do
    if !list_ok(L_FINE, s, seen) | !list_ok(L_COARSE, s, seen) then
      return false;
    endif;
  endfor;
  if !list_ok(L_DETACHED, 0, seen) then
    return false;
  endif;
  for r : rec_t do
    if words[r].armed & seen[r] != 1 then
      return false;
    endif;
    if !words[r].armed & seen[r] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function quiet() : boolean;
begin
  return ops_left = 0 & qcount = 0 & !stage_c.valid & !stage_w.valid
       & !pending_valid & jcount = 0 & !lm.active & !walk_pending
       & !detached.nonempty & pointer = now & now = TMAX;
end;

-- start states with three records in one fine list, or with a two-record
-- coarse list that cascades at the wrap and the third record in a fine list
procedure link_start(r : rec_t; deadline : time_t; prev : link_t; next : link_t);
begin
  words[r].armed := true;
  words[r].deadline := deadline;
  words[r].prev := prev;
  words[r].next := next;
  ref_armed[r] := true;
  ref_deadline[r] := deadline;
end;

ruleset config : config_t do
  startstate "start"
  begin
    undefine queue;
    undefine stage_c;
    undefine stage_w;
    undefine jobs;
    undefine lm;
    undefine ref_deadline;
    undefine pending_rec;
    undefine pending_id;
    ops_left := OPS;
    qcount := 0;
    stage_c.valid := false;
    stage_w.valid := false;
    pending_valid := false;
    pending_answered := false;
    now := 0;
    pointer := 0;
    walk_pending := false;
    jcount := 0;
    lm.active := false;
    lm.own_open := false;
    lm.neighbour := NIL;
    expiry_full := false;
    credit := 0;
    turn := false;
    passed := false;
    step_clash := false;
    stepped := false;
    ahead_empty := false;
    claimed := false;
    yielded := false;
    clash_now := false;
    step_now := false;
    slow_step := false;
    fine_written := false;
    job_started := false;
    wheel_started := false;
    undefine stale_deadline;
    for r : rec_t do
      stale_valid[r] := false;
    endfor;
    for r : rec_t do
      tag_valid[r] := true;
      words[r].ctx := 0;
      words[r].armed := false;
      words[r].deadline := 0;
      words[r].prev := NIL;
      words[r].next := NIL;
      ref_armed[r] := false;
      ref_ctx[r] := 0;
    endfor;
    for s : slot_t do
      clear_wheel(fine[s]);
      clear_wheel(coarse[s]);
    endfor;
    clear_wheel(detached);

    if config = 0 then
      link_start(0, 1, NIL, 1);
      link_start(1, 1, 0, 2);
      link_start(2, 1, 1, NIL);
      fine[1].nonempty := true;
      fine[1].head := 0;
      fine[1].tail := 2;
    else
      link_start(2, 1, NIL, NIL);
      fine[1].nonempty := true;
      fine[1].head := 2;
      fine[1].tail := 2;
      link_start(0, 2, NIL, 1);
      link_start(1, 3, 0, NIL);
      coarse[1].nonempty := true;
      coarse[1].head := 0;
      coarse[1].tail := 1;
    endif;
  end;
end;

-- The fine slot after the pointer is read while the manager is busy, and
-- a wrap is never read ahead.
function read_ahead_empty() : boolean;
begin
  return lm.active & pointer % 2 = 0 & pointer < TMAX
       & !fine[(pointer + 1) % 2].nonempty;
end;

-- one clock cycle
ruleset arrive : choice_t; tick : boolean; go : boolean; commit : commit_choice_t; take : boolean do
  rule "cycle"
    (arrive = 0 | (ops_left > 0 & qcount < QUEUE_DEPTH & arm_fits(arrive, tick)))
    & (!tick | tick_fits())
    & (!go | !manager_blocked())
    & (commit = C_NONE | (pending_valid & pending_answered))
    & (!take | expiry_full)
  ==>
  var op : op_t;
  var stall : boolean;
  var owed : boolean;
  var job_busy : boolean;
  var wheel_busy : boolean;
  var turned : boolean;
  var looked : boolean;
  begin
    cover "job waits for an op in flight" lm.active & manager_blocked();
    cover "op waits for a neighbour lock"
      qcount > 0 & lm.neighbour != NIL & bucket_of(lm.neighbour) = bucket_of(queue[0].rec)
      & !in_flight(bucket_of(queue[0].rec));
    cover "ticks wait in the backlog" now > pointer + 1;
    cover "full expiry queue holds the walk" walk_pending & expiry_full & !lm.active;
    cover "step held by an arm due at the next pointer"
      step_clash & pointer < now & !walk_pending & !detached.nonempty & !expiry_full & !stepped;
    cover "job held while the step pauses" !lm.active & jcount > 0 & wheel_turn() & !wheel_ready();
    cover "turn overruns its credit" credit < 0;

    -- registered state that steers the cycle
    owed := wheel_owes();
    job_busy := lm.active & (lm.job.kind = J_ARM | lm.job.kind = J_UNLINK);
    wheel_busy := lm.active & !job_busy;
    turned := turn;
    clash_now := arm_due_next(go & lm.active & lm.step = S_LINK_R);
    looked := read_ahead_empty();
    if ahead_empty & step_ready() then
      step_now := true;
    endif;

    if go then
      manager_step();
    endif;
    cover "step into an empty slot beside a job" step_now & !slow_step & (job_busy | job_started);

    -- the arbiter sees the ops in both later stages and this cycle's locks
    stall := true;
    if qcount > 0 then
      stall := arbiter_stalls();
    endif;

    if stage_w.valid then
      write_back();
    endif;

    if stage_c.valid then
      context_read();
      stage_w := stage_c;
      undefine stage_c;
      stage_c.valid := false;
    endif;

    -- a commit-bus message takes the tag and context ports for the cycle
    if commit != C_NONE then
      commit_insert(commit);
    elsif !stall then
      arbitrate();
    endif;

    -- the pointer moves at the end of the cycle, and only a slow step walks
    if step_now then
      pointer := pointer + 1;
      if slow_step then
        walk_pending := true;
        if pointer % 2 = 0 & coarse[pointer / 2].nonempty then
          detached := coarse[pointer / 2];
          clear_wheel(coarse[pointer / 2]);
        endif;
      endif;
    endif;

    -- credit for the turns, one per micro-op
    if TURNS = 1 & go then
      if !owed then
        credit := 0;
      elsif job_busy | job_started then
        if credit < CREDIT_TOP then
          credit := credit + 1;
        endif;
      elsif (wheel_busy | wheel_started) & (credit > 0 | (wheel_busy & turned)) then
        if credit = CREDIT_LOW then
          error "credit below the longest overrun";
        endif;
        credit := credit - 1;
      endif;
    endif;

    step_clash := clash_now;
    stepped := step_now;
    if step_now | fine_written then
      ahead_empty := false;
    elsif looked then
      ahead_empty := true;
    endif;

    clash_now := false;
    step_now := false;
    slow_step := false;
    fine_written := false;
    job_started := false;
    wheel_started := false;

    if tick then
      now := now + 1;
    endif;
    if take then
      expiry_full := false;
    endif;
    if arrive != 0 then
      op := choice_op(arrive);
      op.id := OPS - ops_left + 1;
      queue[qcount] := op;
      qcount := qcount + 1;
      ops_left := ops_left - 1;
    endif;

    -- Registers that no decision of the next cycle reads are cleared, which
    -- keeps the state count down and changes no behaviour.
    if !wheel_owes() then
      credit := 0;
      passed := false;
    endif;
    if !step_possible() then
      step_clash := false;
      stepped := false;
    endif;
  end;
end;

-- properties
invariant "lists are well formed between jobs"
  lm.active | lists_ok();

invariant "every record holds the context of its last write"
  forall r : rec_t do
    tag_valid[r] -> words[r].ctx = ref_ctx[r]
  endforall;

invariant "every armed record expires by its deadline"
  quiet() -> forall r : rec_t do !ref_armed[r] endforall;

liveness "ops and jobs all finish"
  quiet();
