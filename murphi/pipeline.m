-- One bank cycle by cycle, with op pipeline, pending inserts and list manager

-- Records 0 and 2 are ways 0 and 1 of bucket 0 and record 1 is way 0 of
-- bucket 1, so a record in the middle of a list has its neighbours in the
-- other bucket. Time runs from 0 to TMAX
-- without wrapping. The fine wheel has two slots and the coarse wheel two,
-- so deadline T sits in fine slot T mod 2 while T div 2 equals the fine
-- revolution of the pointers, and in coarse slot T div 2 before that.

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
  JOBS : 3;
  TMAX : 3;
  CHOICES : 16;

  -- design rules, each cleared by one failing run
  NEIGHBOUR_LOCK : 1;
  OWN_LOCK_AT_REQUEST : 1;
  LINKS_AT_START : 1;
  WHEEL_AT_LINK : 1;
  DETACHED_REGISTERS : 1;
  STEP_AFTER_WALK : 1;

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
  phase_t : enum { IDLE, CASCADE, WALK };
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
  phase : phase_t;
  detached : wheel_t;
  jcount : 0..JOBS;
  jobs : array [0..JOBS-1] of job_t;
  timer_job_out : boolean;
  lm : manager_t;
  expiry_full : boolean;
  expiry_rec : rec_t;

  -- reference state for the checks
  ref_armed : array [rec_t] of boolean;
  ref_deadline : array [rec_t] of time_t;
  ref_ctx : array [rec_t] of ctx_t;
  expiry_race : array [rec_t] of boolean;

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

function manager_locks(b : bucket_t) : boolean;
begin
  if lm.active & !isundefined(lm.rec) then
    if bucket_of(lm.rec) = b then
      return true;
    endif;
  endif;
  if NEIGHBOUR_LOCK = 1 & lm.neighbour != NIL then
    if bucket_of(lm.neighbour) = b then
      return true;
    endif;
  endif;
  if OWN_LOCK_AT_REQUEST = 1 then
    for i : 0..JOBS-1 do
      if i < jcount then
        if (jobs[i].kind = J_ARM | jobs[i].kind = J_UNLINK) & bucket_of(jobs[i].rec) = b then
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
  if deadline / 2 = pointer / 2 then
    kind := L_FINE;
    slot := deadline % 2;
  else
    kind := L_COARSE;
    slot := deadline / 2;
  endif;
end;

procedure finish_job();
begin
  if lm.job.kind = J_EXPIRE | lm.job.kind = J_MOVE | lm.job.kind = J_STEP then
    timer_job_out := false;
  endif;
  if lm.job.kind = J_EXPIRE then
    for r : rec_t do
      expiry_race[r] := false;
    endfor;
  endif;
  undefine lm;
  lm.active := false;
  lm.own_open := false;
  lm.neighbour := NIL;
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
    return jcount = 0;
  endif;
  switch lm.step
  case S_READ_R:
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

procedure start_job();
var j : job_t;
var s : slot_t;
begin
  j := jobs[0];
  pop_job();
  lm.active := true;
  lm.job := j;
  lm.own_open := false;
  lm.neighbour := NIL;

  switch j.kind
  case J_STEP:
    pointer := pointer + 1;
    if pointer % 2 = 0 & coarse[pointer / 2].nonempty then
      detached := coarse[pointer / 2];
      clear_wheel(coarse[pointer / 2]);
      phase := CASCADE;
    else
      phase := WALK;
    endif;
    finish_job();
  case J_EXPIRE:
    s := pointer % 2;
    if !fine[s].nonempty then
      phase := IDLE;
      finish_job();
    elsif fine[s].head = NIL then
      error "fine list without a head";
    else
      lm.rec := fine[s].head;
      lm.step := S_READ_R;
    endif;
  case J_MOVE:
    if !detached.nonempty then
      phase := WALK;
      finish_job();
    elsif detached.head = NIL then
      error "detached list without a head";
    else
      lm.rec := detached.head;
      lm.step := S_READ_R;
    endif;
  else
    lm.rec := j.rec;
    lm.step := S_READ_R;
  endswitch;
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
  elsif !expiry_race[lm.rec] then
    error "disarmed or deleted record expired";
  else
    cover "old deadline leaves after a DISARM, DELETE or ARM" true;
  endif;

  if fine[s].tail = lm.rec then
    clear_wheel(fine[s]);
    phase := IDLE;
  else
    fine[s].head := lm.word.next;
  endif;
  lm.word.armed := false;
  lm.word.prev := NIL;
  lm.word.next := NIL;
  words[lm.rec] := lm.word;
  expiry_full := true;
  expiry_rec := lm.rec;
  finish_job();
end;

procedure manager_step();
var w : wheel_t;
begin
  if !lm.active then
    start_job();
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
    cover "cascade moves a record behind another" lm.job.kind = J_MOVE & lm.last != NIL;
    lm.word.armed := true;
    lm.word.prev := lm.last;
    lm.word.next := NIL;
    words[lm.rec] := lm.word;
    finish_job();
  endswitch;
end;

function expiry_under_way() : boolean;
begin
  if lm.active & lm.job.kind = J_EXPIRE then
    return true;
  endif;
  for i : 0..JOBS-1 do
    if i < jcount then
      if jobs[i].kind = J_EXPIRE then
        return true;
      endif;
    endif;
  endfor;
  return false;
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

  if op.kind = INSERT then
    if stage_w.hit then
      pending_answered := true;
    endif;
  elsif stage_w.hit then
    j.prev := stage_w.word.prev;
    j.next := stage_w.word.next;

    -- an expiry already requested may still send the old deadline
    if op.kind != UPDATE & expiry_under_way() then
      expiry_race[op.rec] := true;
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
      if deadline / 2 = pointer / 2 then
        j.list := L_FINE;
      else
        j.list := L_COARSE;
      endif;
      push_job(j);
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

-- arbitration and tag read
procedure arbitrate();
var op : op_t;
var free : link_t;
begin
  op := queue[0];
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

-- timer requests, one job at a time and a step only after the walk
procedure request_timer_job();
var j : job_t;
begin
  if timer_job_out then
    return;
  endif;
  undefine j;
  switch phase
  case CASCADE:
    j.kind := J_MOVE;
  case WALK:
    if expiry_full then
      return;
    endif;
    if STEP_AFTER_WALK = 0 & pointer < now then
      j.kind := J_STEP;
    else
      j.kind := J_EXPIRE;
    endif;
  else
    if pointer = now | expiry_full then
      return;
    endif;
    j.kind := J_STEP;
  endswitch;
  push_job(j);
  timer_job_out := true;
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
        if words[cursor].deadline % 2 != slot | words[cursor].deadline / 2 != pointer / 2 then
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
       & !pending_valid & jcount = 0 & !lm.active & phase = IDLE
       & pointer = now & now = TMAX;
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
    undefine expiry_rec;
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
    phase := IDLE;
    jcount := 0;
    timer_job_out := false;
    lm.active := false;
    lm.own_open := false;
    lm.neighbour := NIL;
    expiry_full := false;
    for r : rec_t do
      expiry_race[r] := false;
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
  begin
    cover "job waits for an op in flight" lm.active & manager_blocked();
    cover "op waits for a neighbour lock"
      qcount > 0 & lm.neighbour != NIL & bucket_of(lm.neighbour) = bucket_of(queue[0].rec)
      & !in_flight(bucket_of(queue[0].rec));
    cover "ticks wait in the backlog" now > pointer + 1;
    cover "full expiry queue holds the walk" phase = WALK & expiry_full & !timer_job_out;

    if go then
      manager_step();
    endif;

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

    request_timer_job();

    if tick then
      now := now + 1;
    endif;
    if take then
      expiry_full := false;
      undefine expiry_rec;
    endif;
    if arrive != 0 then
      op := choice_op(arrive);
      op.id := OPS - ops_left + 1;
      queue[qcount] := op;
      qcount := qcount + 1;
      ops_left := ops_left - 1;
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
