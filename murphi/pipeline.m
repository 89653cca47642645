-- One bank cycle by cycle, with slot arbiter, op pipeline, pending insert and list manager

-- Records 0 and 2 are ways 0 and 1 of bucket 0 and record 1 is way 0 of
-- bucket 1, so a record in the middle of a list has its neighbours in the
-- other bucket, and records 0 and 1 share a context SRAM. Time runs from 0 to
-- TMAX without wrapping. The fine wheel has two slots and the coarse wheel two.
-- An arm due 1 to FINE_WINDOW ticks after the pointer is linked into fine slot
-- T mod 2, any other into coarse slot T div 2, and a cascade moves coarse slot
-- T div 2 to fine slot T mod 2.

-- Every rule is one clock cycle, and its decisions are taken from the
-- registers as they stand at the start of the cycle. Each cycle is an SRAM
-- slot with one owner: the write-back of the op in stage 2, the list manager,
-- a commit or the head op. The owner's tag and context accesses are made in
-- the slot's own cycle. In the RTL they reach the SRAMs one and two edges
-- later, but every slot keeps that same offset, so each SRAM sees its accesses
-- in the same order. The environment comes last with a new op, a tick, a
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
  -- The credit counts cycles as in the RTL, which holds it at 63. A top of 1
  -- still repays a job with a wheel unit and keeps the run inside its time
  -- limit. The low end is the RTL's own bound, a turn that starts at 1 and
  -- runs a move of 17 cycles.
  CREDIT_TOP : 1;
  CREDIT_LOW : -16;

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
  HOLD_HEAD : 1;
  TURNS : 1;
  -- The wheel's turn also holds the jobs while its step waits for the pause
  -- after the last step or is taken fast (1), or only while it has work that
  -- it can start (0).
  STEP_PAUSE_TURN : 1;
  -- With two fine slots a window of one tick plays the part of 255 ticks in
  -- 256 slots: a fine link never lands in the slot at the pointer.
  FINE_WINDOW : 1;
  -- The new list's wheel word is read after the wheel write of the unlink
  -- (1), or in the cycle of that write and so as it was before it (0).
  LINK_READ_AFTER_WRITE : 1;
  -- A pass locks its buckets as it enters ACCESS (1) or at its grant (0). With
  -- the head op held in ACCESS both give the same runs, so no failing run
  -- clears it.
  EARLY_LOCK : 1;

type
  rec_t : 0..RECORDS-1;
  link_t : 0..RECORDS;
  bucket_t : 0..BUCKETS-1;
  way_t : 0..1;
  time_t : 0..TMAX;
  slot_t : 0..1;
  ctx_t : 0..OPS;
  choice_t : 0..CHOICES;
  config_t : 0..1;
  entry_t : 0..2;

  op_kind_t : enum { UPDATE, DELETE, ARM, DISARM, INSERT };
  job_kind_t : enum { J_ARM, J_UNLINK };
  work_t : enum { W_ARM, W_UNLINK, W_MOVE, W_EXPIRE };
  list_kind_t : enum { L_NONE, L_FINE, L_COARSE, L_DETACHED };
  state_t : enum { IDLE, ACCESS, ACCESS_HOLD, UNLINK_DECIDE, UNLINK_WRITE,
                   LINK_START, LINK_WAIT, LINK_WRITE, MOVE_DECIDE,
                   EXPIRE_HEAD, EXPIRE_DECIDE, STEP_WAIT };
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

  -- armed and deadline as the op read them; prev, next and fine only for the
  -- runs that take links or the wheel from the op
  job_t : record
    kind : job_kind_t;
    rec : rec_t;
    armed : boolean;
    deadline : time_t;
    target : time_t;
    applied : time_t;
    prev : link_t;
    next : link_t;
    fine : boolean;
  end;

  -- list-manager sequencer and access engine (entry 0 the subject R, 1 and 2
  -- its neighbours P and N, or H the head of its new list in entry 1)
  manager_t : record
    state : state_t;
    work : work_t;
    subject : rec_t;
    old_armed : boolean;
    old_deadline : time_t;
    old_reached : boolean;
    target : time_t;
    entry : array [entry_t] of link_t;
    pending : array [entry_t] of boolean;
    writes : boolean;
    back : state_t;
    words : array [entry_t] of word_t;
    held : array [entry_t] of boolean;
    lock : array [entry_t] of boolean;
    head_of : list_kind_t;
    tail_of : list_kind_t;
    prev : link_t;
    next : link_t;
    link_fine : boolean;
    link_word : wheel_t;
    near : boolean;
    claimed : boolean;
    wait : 0..2;
    job_prev : link_t;
    job_next : link_t;
    job_fine : boolean;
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
  stage1 : stage_t;
  stage2 : stage_t;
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

  -- turns, step check, read-ahead and give-way
  credit : CREDIT_LOW..CREDIT_TOP;
  turn : boolean;
  passed : boolean;
  step_clash : boolean;
  stepped : boolean;
  ahead_empty : boolean;
  prefetched : boolean;
  yielded : boolean;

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

function way_of(r : rec_t) : way_t;
begin
  if r = 2 then
    return 1;
  endif;
  return 0;
end;

function in_window(t : time_t; p : time_t) : boolean;
begin
  return t > p & t - p <= FINE_WINDOW;
end;

-- wheel word of a deadline in the fine or the coarse wheel
function list_word(fine_list : boolean; t : time_t) : wheel_t;
begin
  if fine_list then
    return fine[t % 2];
  endif;
  return coarse[t / 2];
end;

procedure clear_wheel(var w : wheel_t);
begin
  w.nonempty := false;
  undefine w.head;
  undefine w.tail;
end;

-- interlocks
function in_flight(b : bucket_t) : boolean;
begin
  return (stage1.valid & bucket_of(stage1.op.rec) = b)
       | (stage2.valid & bucket_of(stage2.op.rec) = b);
end;

-- An entry waiting for its read grant locks nothing in the run that takes
-- the locks at the grant, except the subject of an arm or unlink, which the
-- queued job has held since its op.
function lock_counts(k : entry_t) : boolean;
begin
  if !lm.lock[k] then
    return false;
  endif;
  if EARLY_LOCK = 1 | lm.state != ACCESS | lm.writes | !lm.pending[k] then
    return true;
  endif;
  return k = 0 & (lm.work = W_ARM | lm.work = W_UNLINK);
end;

function manager_locks(b : bucket_t) : boolean;
begin
  for k : entry_t do
    if lock_counts(k) then
      if bucket_of(lm.entry[k]) = b then
        return true;
      endif;
    endif;
  endfor;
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

-- a record that the manager has read and will write back
function half_written(r : rec_t) : boolean;
begin
  for k : entry_t do
    if lm.held[k] then
      if lm.entry[k] = r then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- access engine: one record per context SRAM in a pass
function selected(k : entry_t) : boolean;
var first : boolean;
begin
  if lm.state != ACCESS | !lm.pending[k] then
    return false;
  endif;
  if k = 0 then
    return true;
  endif;
  if lm.pending[0] & way_of(lm.entry[k]) = way_of(lm.entry[0]) then
    return false;
  endif;
  if k = 1 then
    return true;
  endif;
  first := lm.pending[1] & !(lm.pending[0] & way_of(lm.entry[1]) = way_of(lm.entry[0]));
  return !(first & way_of(lm.entry[2]) = way_of(lm.entry[1]));
end;

-- A pass asks for its slot only when no op in flight is on its buckets.
function pass_clash() : boolean;
begin
  for k : entry_t do
    if selected(k) then
      if in_flight(bucket_of(lm.entry[k])) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pass_waits_on(b : bucket_t) : boolean;
begin
  if lm.state != ACCESS then
    return false;
  endif;
  for k : entry_t do
    if lm.pending[k] then
      if bucket_of(lm.entry[k]) = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function expiry_aborts() : boolean;
begin
  return lm.state = ACCESS & lm.work = W_EXPIRE & lm.back = EXPIRE_DECIDE & lm.claimed;
end;

function manager_requests() : boolean;
begin
  return lm.state = ACCESS & !pass_clash() & !expiry_aborts();
end;

-- op stage 2 writes back an UPDATE or DELETE that hit, and owns the slot
function write_back() : boolean;
begin
  return stage2.valid & stage2.hit
       & (stage2.op.kind = UPDATE | stage2.op.kind = DELETE);
end;

function job_op(s : stage_t) : boolean;
begin
  return s.valid & (s.op.kind = ARM | s.op.kind = DISARM | s.op.kind = DELETE);
end;

function head_ready() : boolean;
var b : bucket_t;
var jobs_in_flight : 0..2;
begin
  if qcount = 0 then
    return false;
  endif;
  b := bucket_of(queue[0].rec);
  if pending_valid & bucket_of(pending_rec) = b then
    return false;
  endif;
  if in_flight(b) | manager_locks(b) then
    return false;
  endif;
  if queue[0].kind = INSERT & pending_valid then
    return false;
  endif;
  jobs_in_flight := 0;
  if job_op(stage1) then
    jobs_in_flight := jobs_in_flight + 1;
  endif;
  if job_op(stage2) then
    jobs_in_flight := jobs_in_flight + 1;
  endif;
  if (queue[0].kind = ARM | queue[0].kind = DISARM | queue[0].kind = DELETE)
     & JOBS - jcount <= jobs_in_flight then
    return false;
  endif;
  return true;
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

-- A queued job claims the record that the walk picks when its op was
-- applied before the record fell due, which is at the pointer.
function claims(r : rec_t) : boolean;
begin
  if EXPIRY_CLAIM = 0 then
    return false;
  endif;
  for i : 0..JOBS-1 do
    if i < jcount then
      if jobs[i].rec = r & (EXPIRY_CLAIM = 2 | jobs[i].applied < pointer) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- an arm queued, being queued or running that is due at the next pointer
function arm_due_next(push : boolean; pushed : job_t) : boolean;
var finishing : boolean;
begin
  if push then
    if pushed.kind = J_ARM & pushed.target = pointer + 1 then
      return true;
    endif;
  endif;
  -- the running arm drops out in its last write cycle
  finishing := lm.state = ACCESS_HOLD & lm.writes & lm.back = IDLE;
  if lm.state != IDLE & !finishing & lm.work = W_ARM then
    if lm.target = pointer + 1 then
      return true;
    endif;
  endif;
  for i : 0..JOBS-1 do
    if i < jcount then
      if jobs[i].kind = J_ARM & jobs[i].target = pointer + 1 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- wheel work
function walk_ready() : boolean;
begin
  return walk_pending & !detached.nonempty & !expiry_full & !yielded;
end;

function step_possible() : boolean;
begin
  return pointer < now & !detached.nonempty & !expiry_full
       & (STEP_AFTER_WALK = 0 | !walk_pending);
end;

function step_base() : boolean;
begin
  return step_possible() & (STEP_CHECK = 0 | !step_clash);
end;

function step_ready() : boolean;
begin
  return step_base() & (STEP_SPACING = 0 | !stepped);
end;

function wheel_owes() : boolean;
begin
  return pointer < now | walk_pending | detached.nonempty;
end;

-- wheel work that only a pause of one cycle keeps from starting
function wheel_work() : boolean;
begin
  return detached.nonempty | walk_ready() | step_base();
end;

-- The wheel's turn holds the jobs while it has credit and work, even in a
-- cycle where the step waits for the last step or is taken fast.
function wheel_turn() : boolean;
begin
  if STEP_PAUSE_TURN = 0 then
    return TURNS = 1 & credit > 0
         & (detached.nonempty | walk_ready() | (step_ready() & !ahead_empty));
  endif;
  return TURNS = 1 & credit > 0 & wheel_work();
end;

procedure leave_work();
begin
  for k : entry_t do
    if lm.lock[k] then
      error "list-manager lock left after its work";
    endif;
  endfor;
  undefine lm;
  lm.state := IDLE;
  lm.wait := 0;
  for k : entry_t do
    lm.pending[k] := false;
    lm.held[k] := false;
    lm.lock[k] := false;
  endfor;
end;

procedure expire_record();
var r : word_t;
var w : wheel_t;
begin
  r := lm.words[0];
  if !r.armed then
    error "record in a fine list is not armed";
  endif;
  if r.deadline > pointer then
    error "record expired before its deadline";
  endif;
  if r.deadline < pointer then
    error "record in the fine slot at the pointer is not due";
  endif;
  if ref_armed[lm.subject] & ref_deadline[lm.subject] = r.deadline then
    ref_armed[lm.subject] := false;
    undefine ref_deadline[lm.subject];
  elsif stale_valid[lm.subject] & stale_deadline[lm.subject] = r.deadline then
    cover "old deadline leaves after an event applied once it was due" true;
    stale_valid[lm.subject] := false;
    undefine stale_deadline[lm.subject];
  else
    error "old deadline expired after an event applied before it";
  endif;
  if expiry_full then
    error "expiry queue overflow";
  endif;
  expiry_full := true;

  -- the walk ends only when it finds the slot empty
  w := fine[pointer % 2];
  if w.tail = lm.subject then
    clear_wheel(w);
  else
    w.head := r.next;
  endif;
  fine[pointer % 2] := w;

  -- nothing reads the deadline or links of a disarmed record
  r.armed := false;
  r.deadline := 0;
  r.prev := NIL;
  r.next := NIL;
  lm.words[0] := r;
end;

-- heads and tails of the three lists the record's deadline can be in
procedure find_ends();
var w : wheel_t;
var t : time_t;
begin
  t := lm.old_deadline;
  lm.head_of := L_NONE;
  lm.tail_of := L_NONE;
  for k : list_kind_t do
    if k != L_NONE & (k != L_DETACHED | DETACHED_REGISTERS = 1) then
      if k = L_FINE then
        w := fine[t % 2];
      elsif k = L_COARSE then
        w := coarse[t / 2];
      else
        w := detached;
      endif;
      if w.nonempty then
        if w.head = lm.subject then
          lm.head_of := k;
        endif;
        if w.tail = lm.subject then
          lm.tail_of := k;
        endif;
      endif;
    endif;
  endfor;

  if LINKS_AT_START = 1 then
    lm.prev := lm.words[0].prev;
    lm.next := lm.words[0].next;
  else
    lm.prev := lm.job_prev;
    lm.next := lm.job_next;
  endif;
  if lm.head_of != L_NONE then
    lm.prev := NIL;
  endif;
  if lm.tail_of != L_NONE then
    lm.next := NIL;
  endif;
end;

-- new head or tail of the list the record leaves
procedure close_list(k : list_kind_t; var w : wheel_t);
begin
  if lm.head_of = k & lm.tail_of = k then
    clear_wheel(w);
  elsif lm.head_of = k then
    w.head := lm.next;
  elsif lm.tail_of = k then
    w.tail := lm.prev;
  endif;
end;

procedure unlink_write();
var w : wheel_t;
var r : word_t;
var t : time_t;
begin
  t := lm.old_deadline;
  if LINK_READ_AFTER_WRITE = 0 & lm.work = W_ARM & lm.head_of != L_NONE & lm.tail_of != L_NONE then
    lm.link_word := list_word(lm.link_fine, lm.target);
  endif;
  if DETACHED_REGISTERS = 1 then
    close_list(L_DETACHED, detached);
  endif;
  w := fine[t % 2];
  close_list(L_FINE, w);
  fine[t % 2] := w;
  w := coarse[t / 2];
  close_list(L_COARSE, w);
  coarse[t / 2] := w;

  -- the words that the write pass takes from the records read
  if lm.work = W_UNLINK then
    r := lm.words[0];
    r.armed := false;
    r.deadline := 0;
    r.prev := NIL;
    r.next := NIL;
    lm.words[0] := r;
  endif;
  lm.pending[0] := lm.work = W_UNLINK;
  lm.pending[1] := lm.head_of = L_NONE & lm.prev != NIL;
  lm.pending[2] := lm.tail_of = L_NONE & lm.next != NIL;
  if lm.pending[1] then
    lm.words[1].next := lm.next;
  endif;
  if lm.pending[2] then
    lm.words[2].prev := lm.prev;
  endif;
  lm.writes := true;
  if lm.work = W_ARM then
    lm.back := LINK_START;
  else
    lm.back := IDLE;
  endif;
  if lm.work = W_ARM & lm.head_of != L_NONE & lm.tail_of != L_NONE then
    if LINK_READ_AFTER_WRITE = 1 then
      lm.state := LINK_START;
    else
      lm.state := LINK_WAIT;
    endif;
  else
    lm.state := ACCESS;
  endif;
end;

-- the new list's wheel word as the link reads it
function link_list() : wheel_t;
begin
  if LINK_READ_AFTER_WRITE = 0 & !isundefined(lm.link_word.nonempty) then
    return lm.link_word;
  endif;
  return list_word(lm.link_fine, lm.target);
end;

-- the record becomes the head of its new list, and the wheel word is written
-- before the record and the old head
procedure link_write();
var w : wheel_t;
var r : word_t;
begin
  if lm.work = W_ARM & !lm.old_armed & lm.words[0].armed then
    error "record armed before its arm";
  endif;
  if lm.work = W_ARM & lm.target <= pointer then
    error "arm linked at or behind the pointer";
  endif;
  cover "ARM links into the coarse wheel" lm.work = W_ARM & !lm.link_fine;
  cover "ARM links into the fine wheel across a coarse boundary"
    lm.work = W_ARM & lm.link_fine & lm.target / 2 != pointer / 2;

  w := link_list();
  if w.nonempty & w.head = lm.subject then
    error "record linked in front of itself";
  endif;
  cover "cascade moves a record in front of another" lm.work = W_MOVE & w.nonempty;
  r := lm.words[0];
  r.armed := true;
  r.deadline := lm.target;
  r.prev := NIL;
  if w.nonempty then
    r.next := w.head;
    lm.words[1].prev := lm.subject;
    w.head := lm.subject;
  else
    r.next := NIL;
    w.nonempty := true;
    w.head := lm.subject;
    w.tail := lm.subject;
  endif;
  lm.words[0] := r;
  if lm.link_fine then
    fine[lm.target % 2] := w;
  else
    coarse[lm.target / 2] := w;
  endif;

  lm.pending[0] := true;
  lm.pending[1] := r.next != NIL;
  lm.pending[2] := false;
  lm.writes := true;
  lm.back := IDLE;
  lm.state := ACCESS;
end;

-- one cycle of the sequencer
procedure manager_cycle(grant : boolean; select : array [entry_t] of boolean;
                        abort : boolean; start_job : boolean; start_move : boolean;
                        start_walk : boolean; start_step : boolean; link_read : boolean;
                        to_fine : boolean);
var j : job_t;
var r : word_t;
var w : wheel_t;
var left : boolean;
begin
  -- the new list and the deadline it is chosen by
  if link_read then
    lm.link_fine := to_fine;
    if lm.work = W_MOVE then
      lm.target := lm.words[0].deadline;
    endif;
  endif;

  switch lm.state
  case IDLE:
    if start_job then
      j := jobs[0];
      pop_job();
      if j.kind = J_ARM then
        lm.work := W_ARM;
        lm.target := j.target;
      else
        lm.work := W_UNLINK;
      endif;
      lm.subject := j.rec;
      lm.old_armed := j.armed;
      if j.armed then
        lm.old_deadline := j.deadline;
        lm.old_reached := j.applied >= j.deadline;
      endif;
      lm.lock[0] := true;
      lm.entry[0] := j.rec;
      lm.pending[0] := true;
      lm.writes := false;
      lm.back := UNLINK_DECIDE;
      if LINKS_AT_START = 0 & j.armed then
        lm.job_prev := j.prev;
        lm.job_next := j.next;
      endif;
      if WHEEL_AT_LINK = 0 & j.kind = J_ARM then
        lm.job_fine := j.fine;
      endif;
      -- an arm of a record that is not armed reads it with its new list's head
      if j.kind = J_ARM & !j.armed then
        lm.state := LINK_START;
      else
        lm.state := ACCESS;
      endif;
    elsif start_move then
      lm.work := W_MOVE;
      lm.subject := detached.head;
      lm.lock[0] := true;
      lm.entry[0] := detached.head;
      lm.pending[0] := true;
      lm.writes := false;
      lm.back := MOVE_DECIDE;
      lm.state := ACCESS;
    elsif start_walk then
      lm.work := W_EXPIRE;
      lm.state := EXPIRE_HEAD;
    elsif start_step then
      lm.work := W_EXPIRE;
      walk_pending := true;
      if (pointer + 1) % 2 = 0 then
        lm.state := STEP_WAIT;
      else
        lm.state := EXPIRE_HEAD;
      endif;
    endif;

  -- the next coarse slot becomes the detached list
  case STEP_WAIT:
    w := coarse[pointer / 2];
    if w.nonempty then
      detached := w;
    else
      clear_wheel(detached);
    endif;
    clear_wheel(coarse[pointer / 2]);
    leave_work();

  case ACCESS:
    if abort then
      cover "expiry gives way to a job on its record" true;
      lm.lock[0] := false;
      leave_work();
    elsif grant then
      cover "pass granted after two slots" lm.wait = 2;
      for k : entry_t do
        if select[k] then
          if lm.writes then
            words[lm.entry[k]] := lm.words[k];
            lm.held[k] := false;
            if k != 0 then
              lm.lock[k] := false;
            endif;
          else
            lm.words[k] := words[lm.entry[k]];
            lm.held[k] := true;
          endif;
          lm.pending[k] := false;
        endif;
      endfor;
      left := false;
      for k : entry_t do
        left := left | lm.pending[k];
      endfor;
      cover "records on one way take two passes" left;
      if !left then
        lm.state := ACCESS_HOLD;
      endif;
    endif;

  -- the last pass reaches the SRAMs; a read's data leave them in the next state
  case ACCESS_HOLD:
    if lm.writes & lm.back = LINK_START then
      lm.state := LINK_WAIT;
    elsif lm.back = IDLE then
      lm.lock[0] := false;
      leave_work();
    else
      lm.state := lm.back;
    endif;

  -- arm and unlink: find the neighbours
  case UNLINK_DECIDE:
    r := lm.words[0];
    if r.armed & r.deadline != lm.old_deadline then
      error "record changed its deadline before its job";
    endif;
    if r.armed != lm.old_armed & !(lm.old_armed & lm.old_reached) then
      error "record changed its timer state before its job";
    endif;
    if !r.armed & lm.work = W_ARM then
      lm.state := LINK_WAIT;
    elsif !r.armed then
      lm.lock[0] := false;
      leave_work();
    else
      cover "ARM restarts an armed record" lm.work = W_ARM;
      find_ends();
      cover "unlink of a record in the detached list"
        lm.head_of = L_DETACHED | lm.tail_of = L_DETACHED;
      cover "unlink of a record in the middle of a list"
        lm.prev != NIL & lm.next != NIL;
      if (lm.head_of = L_NONE & lm.prev != NIL) | (lm.tail_of = L_NONE & lm.next != NIL) then
        lm.pending[1] := lm.head_of = L_NONE & lm.prev != NIL;
        lm.pending[2] := lm.tail_of = L_NONE & lm.next != NIL;
        if lm.pending[1] then
          lm.entry[1] := lm.prev;
          lm.lock[1] := NEIGHBOUR_LOCK = 1;
        endif;
        if lm.pending[2] then
          lm.entry[2] := lm.next;
          lm.lock[2] := NEIGHBOUR_LOCK = 1;
        endif;
        lm.writes := false;
        lm.back := UNLINK_WRITE;
        lm.state := ACCESS;
      else
        lm.state := UNLINK_WRITE;
      endif;
    endif;

  -- join the neighbours and fix the list ends
  case UNLINK_WRITE:
    unlink_write();

  -- the wheel word of the new list, after a wheel write or for an arm of a
  -- record that is not armed
  case LINK_START:
    lm.state := LINK_WAIT;

  case LINK_WAIT:
    w := link_list();
    if w.nonempty | (lm.work = W_ARM & !lm.old_armed) then
      cover "ARM of a record not armed reads it with the head of its list"
        w.nonempty & lm.work = W_ARM & !lm.old_armed;
      lm.pending[0] := lm.work = W_ARM & !lm.old_armed;
      lm.pending[1] := w.nonempty;
      lm.pending[2] := false;
      if w.nonempty then
        lm.entry[1] := w.head;
        lm.lock[1] := NEIGHBOUR_LOCK = 1;
      endif;
      lm.writes := false;
      lm.back := LINK_WRITE;
      lm.state := ACCESS;
    else
      lm.state := LINK_WRITE;
    endif;

  case LINK_WRITE:
    link_write();

  -- cascade: take the detached head
  case MOVE_DECIDE:
    r := lm.words[0];
    if !r.armed | r.deadline / 2 != pointer / 2 then
      error "record of the cascade belongs to another coarse slot";
    endif;
    if detached.tail = lm.subject then
      clear_wheel(detached);
    else
      detached.head := r.next;
    endif;
    lm.state := LINK_WAIT;

  -- walk: take the head of the fine slot at the pointer
  case EXPIRE_HEAD:
    w := fine[pointer % 2];
    if !w.nonempty then
      walk_pending := false;
      leave_work();
    else
      lm.subject := w.head;
      lm.lock[0] := true;
      lm.entry[0] := w.head;
      lm.pending[0] := true;
      lm.writes := false;
      lm.back := EXPIRE_DECIDE;
      lm.claimed := claims(w.head);
      lm.state := ACCESS;
    endif;

  case EXPIRE_DECIDE:
    expire_record();
    lm.pending[0] := true;
    lm.writes := true;
    lm.back := IDLE;
    lm.state := ACCESS;
  endswitch;
end;

-- op stage 2: answer, write-back and job request
procedure answer(push : boolean; j : job_t);
var op : op_t;
var word : word_t;
begin
  op := stage2.op;
  if op.kind = INSERT then
    if stage2.hit then
      pending_answered := true;
    endif;
  elsif stage2.hit then
    word := stage2.word;

    -- a deadline already reached may still leave once after the answer
    if op.kind != UPDATE & ref_armed[op.rec] & ref_deadline[op.rec] <= now then
      stale_valid[op.rec] := true;
      stale_deadline[op.rec] := ref_deadline[op.rec];
    endif;

    switch op.kind
    case UPDATE:
      word.ctx := op.id;
      words[op.rec] := word;
      ref_ctx[op.rec] := op.id;
    case DELETE:
      tag_valid[op.rec] := false;
      ref_armed[op.rec] := false;
      undefine ref_deadline[op.rec];
    case DISARM:
      ref_armed[op.rec] := false;
      undefine ref_deadline[op.rec];
    case ARM:
      ref_armed[op.rec] := true;
      ref_deadline[op.rec] := j.target;
    endswitch;
    if push then
      push_job(j);
    endif;
  endif;
end;

-- the job an op in stage 2 requests
procedure stage2_job(var push : boolean; var j : job_t);
var op : op_t;
begin
  undefine j;
  push := false;
  if !stage2.valid | !stage2.hit then
    return;
  endif;
  op := stage2.op;
  if op.kind = INSERT | op.kind = UPDATE then
    return;
  endif;
  j.rec := op.rec;
  j.applied := now;
  j.armed := stage2.word.armed;
  if j.armed then
    j.deadline := stage2.word.deadline;
    if LINKS_AT_START = 0 then
      j.prev := stage2.word.prev;
      j.next := stage2.word.next;
    endif;
  endif;
  switch op.kind
  case ARM:
    j.kind := J_ARM;
    j.target := now + op.delay + 1;
    if WHEEL_AT_LINK = 0 then
      j.fine := in_window(j.target, pointer);
    endif;
    push := true;
  else
    j.kind := J_UNLINK;
    push := j.armed;
  endswitch;
  if !push then
    undefine j;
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

-- issue: tag read, and the hit record's context read of the same slot
procedure issue_head();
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

  undefine stage1;
  stage1.valid := true;
  if op.kind = INSERT then
    free := free_record();
    if free != NIL then
      op.rec := free;
      stage1.hit := true;
      pending_valid := true;
      pending_answered := false;
      pending_rec := free;
      pending_id := op.id;
    else
      stage1.hit := false;
    endif;
  else
    stage1.hit := tag_valid[op.rec];
    if stage1.hit then
      if half_written(op.rec) then
        error "op reads a record that a job has half written";
      endif;
      stage1.word := words[op.rec];
      cover "op reads a neighbour of a record under unlink"
        lm.state != IDLE & lm.work = W_UNLINK & lm.held[0]
        & (op.rec = lm.words[0].prev | op.rec = lm.words[0].next);
    endif;
  endif;
  stage1.op := op;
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
    undefine ref_deadline[pending_rec];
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
  if stage1.valid then
    if stage1.op.kind = ARM & now + stage1.op.delay + 2 > TMAX then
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
  switch kind
  case L_FINE:
    w := fine[slot];
  case L_COARSE:
    w := coarse[slot];
  else
    w := detached;
  endswitch;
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
  return ops_left = 0 & qcount = 0 & !stage1.valid & !stage2.valid
       & !pending_valid & jcount = 0 & lm.state = IDLE & !walk_pending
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
    undefine stage1;
    undefine stage2;
    undefine jobs;
    undefine ref_deadline;
    undefine pending_rec;
    undefine pending_id;
    ops_left := OPS;
    qcount := 0;
    stage1.valid := false;
    stage2.valid := false;
    pending_valid := false;
    pending_answered := false;
    now := 0;
    pointer := 0;
    walk_pending := false;
    jcount := 0;
    lm.lock[0] := false;
    lm.lock[1] := false;
    lm.lock[2] := false;
    leave_work();
    expiry_full := false;
    credit := 0;
    turn := false;
    passed := false;
    step_clash := false;
    stepped := false;
    ahead_empty := false;
    prefetched := false;
    yielded := false;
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

-- one clock cycle
ruleset arrive : choice_t; tick : boolean; commit : commit_choice_t; take : boolean do
  rule "cycle"
    (arrive = 0 | (ops_left > 0 & qcount < QUEUE_DEPTH & arm_fits(arrive, tick)))
    & (!tick | tick_fits())
    & (commit = C_NONE | (pending_valid & pending_answered))
    & (commit != C_COMMIT | (!write_back() & !manager_requests()))
    & (!take | expiry_full)
  ==>
  var op : op_t;
  var select : array [entry_t] of boolean;
  var wb : boolean;
  var abort : boolean;
  var request : boolean;
  var grant : boolean;
  var busy : boolean;
  var issue : boolean;
  var idle : boolean;
  var head_job : boolean;
  var turn_now : boolean;
  var wheel_first : boolean;
  var start_job : boolean;
  var start_move : boolean;
  var start_walk : boolean;
  var start_step : boolean;
  var fast_step : boolean;
  var step_now : boolean;
  var owed : boolean;
  var job_cycle : boolean;
  var wheel_cycle : boolean;
  var push : boolean;
  var j : job_t;
  var clash_now : boolean;
  var prefetch : boolean;
  var fine_write : boolean;
  var ahead_next : boolean;
  var link_read : boolean;
  var to_fine : boolean;
  var near_valid : boolean;
  var near_next : boolean;
  var was_access : boolean;
  var moving : stage_t;
  begin
    -- slot owner
    wb := write_back();
    for k : entry_t do
      select[k] := selected(k);
    endfor;
    abort := expiry_aborts();
    request := manager_requests();
    grant := request & !wb;
    busy := HOLD_HEAD = 1 & lm.state = ACCESS;
    issue := !wb & !busy & !request & commit != C_COMMIT & head_ready();

    if lm.state = ACCESS & !grant & !abort & lm.wait = 2 then
      error "list-manager pass waited more than two slots";
    endif;

    cover "job waits for an op in flight"
      lm.state = ACCESS & (lm.work = W_ARM | lm.work = W_UNLINK) & pass_clash();
    cover "op write-back takes the slot the list manager asks for" request & wb;
    cover "head op held while the list manager waits for its slot"
      busy & !request & !wb & head_ready();
    cover "op waits for a neighbour lock"
      qcount > 0 & !in_flight(bucket_of(queue[0].rec))
      & ((lm.lock[1] & bucket_of(lm.entry[1]) = bucket_of(queue[0].rec))
         | (lm.lock[2] & bucket_of(lm.entry[2]) = bucket_of(queue[0].rec)));
    cover "ticks wait in the backlog" now > pointer + 1;

    -- choice of work
    idle := lm.state = IDLE;
    head_job := jcount > 0;
    turn_now := wheel_turn();
    wheel_first := !head_job | turn_now;
    start_job := idle & head_job & !turn_now;
    start_move := idle & detached.nonempty & wheel_first;
    start_step := idle & step_ready() & !ahead_empty & wheel_first;
    if STEP_AFTER_WALK = 1 then
      start_walk := idle & walk_ready() & wheel_first;
    else
      start_walk := idle & walk_ready() & wheel_first & !start_step;
    endif;
    start_step := start_step & !start_move & !start_walk;
    fast_step := step_ready() & ahead_empty;
    step_now := start_step | fast_step;

    cover "full expiry queue holds the walk" walk_pending & expiry_full & idle;
    cover "step held by an arm due at the next pointer"
      step_clash & pointer < now & !walk_pending & !detached.nonempty & !expiry_full & !stepped;
    cover "job held while the step pauses"
      idle & head_job & turn_now & !start_move & !start_walk & !start_step;
    cover "turn overruns its credit" credit < 0;
    cover "wheel goes ahead of a waiting job"
      (start_move | start_walk | start_step) & head_job;
    cover "step into an empty slot beside a job"
      fast_step & (start_job | (lm.state != IDLE & (lm.work = W_ARM | lm.work = W_UNLINK)));

    -- the two turns, where a step taken fast beside the job does not wait
    if start_job then
      if passed & wheel_work() & !fast_step then
        error "wheel waits behind two jobs in a row";
      endif;
      passed := wheel_work() & !fast_step & credit >= 0;
    endif;
    if start_move | start_walk | start_step then
      passed := false;
    endif;
    owed := wheel_owes();
    job_cycle := start_job | (!idle & (lm.work = W_ARM | lm.work = W_UNLINK));
    wheel_cycle := start_move | start_walk | start_step
                 | (!idle & (lm.work = W_MOVE | lm.work = W_EXPIRE));

    -- step check, read-ahead and the wheel choice of an arm
    stage2_job(push, j);
    clash_now := arm_due_next(push, j);
    prefetch := !ahead_empty & pointer % 2 = 0 & pointer < TMAX
              & (lm.state = ACCESS | (lm.state = ACCESS_HOLD & !lm.writes)
                 | lm.state = LINK_WAIT | lm.state = EXPIRE_HEAD);
    fine_write := lm.state = UNLINK_WRITE | lm.state = LINK_WRITE | lm.state = EXPIRE_DECIDE;
    ahead_next := !step_now & !fine_write;
    if ahead_next & !ahead_empty then
      ahead_next := prefetched & !fine[(pointer + 1) % 2].nonempty;
    endif;
    link_read := lm.state = LINK_START | lm.state = MOVE_DECIDE
               | (lm.state = UNLINK_DECIDE & lm.work = W_ARM & !lm.words[0].armed)
               | (lm.state = ACCESS_HOLD & lm.writes & lm.back = LINK_START)
               | (LINK_READ_AFTER_WRITE = 0 & lm.state = UNLINK_WRITE & lm.work = W_ARM
                  & lm.head_of != L_NONE & lm.tail_of != L_NONE);
    to_fine := false;
    if link_read then
      if lm.work = W_MOVE then
        to_fine := true;
      elsif WHEEL_AT_LINK = 1 then
        to_fine := lm.near;
      else
        to_fine := lm.job_fine;
      endif;
    endif;
    near_valid := false;
    if start_job then
      if jobs[0].kind = J_ARM then
        near_valid := true;
        near_next := in_window(jobs[0].target, pointer);
      endif;
    elsif !idle & lm.work = W_ARM then
      near_valid := true;
      near_next := in_window(lm.target, pointer);
    endif;

    -- the slot's SRAM accesses and the units
    was_access := lm.state = ACCESS;
    moving := stage1;
    if issue then
      issue_head();
    else
      undefine stage1;
      stage1.valid := false;
    endif;
    manager_cycle(grant, select, abort, start_job, start_move, start_walk, start_step,
                  link_read, to_fine);
    if stage2.valid then
      answer(push, j);
    endif;
    if commit != C_NONE then
      commit_insert(commit);
    endif;

    -- pipeline registers
    stage2 := moving;
    if !stage2.valid then
      undefine stage2;
      stage2.valid := false;
    endif;

    -- the pointer moves at the end of the cycle
    if step_now then
      pointer := pointer + 1;
    endif;

    -- credit for the turns, one per cycle
    if TURNS = 1 then
      if !owed then
        credit := 0;
      elsif job_cycle then
        if credit < CREDIT_TOP then
          credit := credit + 1;
        endif;
      elsif wheel_cycle & (credit > 0 | (!idle & turn)) then
        if credit = CREDIT_LOW then
          error "credit below the longest overrun";
        endif;
        credit := credit - 1;
      endif;
    endif;
    if start_move | start_walk | start_step then
      turn := head_job;
    endif;

    step_clash := clash_now;
    stepped := step_now;
    ahead_empty := ahead_next;
    prefetched := prefetch;
    yielded := !start_job & (yielded | abort);
    if lm.state = ACCESS & was_access & !grant & !abort then
      lm.wait := lm.wait + 1;
    else
      lm.wait := 0;
    endif;
    if near_valid & lm.state != IDLE then
      lm.near := near_next;
    endif;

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
    if lm.state = IDLE | lm.work = W_ARM | lm.work = W_UNLINK then
      turn := false;
    endif;
    if !step_possible() then
      step_clash := false;
      stepped := false;
    endif;
  end;
end;

-- properties
invariant "lists are well formed between jobs"
  lm.state != IDLE | lists_ok();

invariant "every record holds the context of its last write"
  forall r : rec_t do
    tag_valid[r] -> words[r].ctx = ref_ctx[r]
  endforall;

invariant "every armed record expires by its deadline"
  quiet() -> forall r : rec_t do !ref_armed[r] endforall;

liveness "ops and jobs all finish"
  quiet();
