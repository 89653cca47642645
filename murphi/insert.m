-- Insert and ordering protocol of the spine and two banks, message level

-- We model one bank of each side. Keys 0 and 1 share bucket 0 on both
-- sides, so every event on them meets on both banks. Key 2 sits in
-- bucket 1 on both sides and only exists to give the issue stage a
-- disjoint event that may pass. A start state fills bucket 0 with up to
-- two records of other keys on each side, so that loads differ and FULL
-- can be reached.

const
  KEYS : 3;
  WAYS : 2;
  BUCKETS : 2;
  EVENTS : 3;
  PORT_FIFO : 2;
  QUEUE_DEPTH : 1;
  ROB_DEPTH : 1;
  SLOTS : 1;
  ANSWERS : 2;

  -- design rules, each cleared by one failing run
  -- PASS_RULE 2 compares a younger event with every older unissued event
  -- of the other port, 1 with its head only, and 0 lets it pass freely
  PASS_RULE : 2;
  PAIRED_CREDIT : 1;
  EARLY_COMMIT : 1;
  RELEASE_ON_EXISTS : 1;
  BUCKET_STALL : 1;
  SLOT_STALL : 1;

type
  port_t : 0..1;
  side_t : 0..1;
  key_t : 0..KEYS-1;
  owner_t : 0..KEYS;
  way_t : 0..WAYS-1;
  load_t : 0..WAYS;
  bucket_t : 0..BUCKETS-1;
  seq_t : 0..EVENTS-1;
  count_t : 0..EVENTS;
  ctx_t : 0..EVENTS-1;
  slot_t : 0..SLOTS-1;

  op_t : enum { LOOKUP, INSERT, UPDATE, DELETE };
  status_t : enum { ST_OK, ST_NOT_FOUND, ST_EXISTS, ST_FULL };
  answer_t : enum { MISS, HIT, RESERVED };
  commit_t : enum { NONE, COMMIT, RELEASE };

  -- a context value is the sequence number of the event that wrote it
  record_t : record
    valid : boolean;
    owner : owner_t;
    ctx : ctx_t;
  end;

  bucket_word_t : array [way_t] of record_t;
  table_t : array [bucket_t] of bucket_word_t;

  event_t : record
    port : port_t;
    key : key_t;
    op : op_t;
    status : status_t;
    ctx : ctx_t;
  end;

  fifo_t : record
    count : 0..PORT_FIFO;
    entry : array [0..PORT_FIFO-1] of seq_t;
  end;

  answer_msg_t : record
    seq : seq_t;
    status : answer_t;
    load : load_t;
    slot : slot_t;
    ctx : ctx_t;
  end;

  commit_msg_t : record
    seq : seq_t;
    slot : slot_t;
    commit : boolean;
  end;

  pending_t : record
    valid : boolean;
    seq : seq_t;
    key : key_t;
    bucket : bucket_t;
    way : way_t;
  end;

  bank_t : record
    table : table_t;
    qcount : 0..QUEUE_DEPTH;
    queue : array [0..QUEUE_DEPTH-1] of seq_t;
    slots : array [slot_t] of pending_t;
    acount : 0..ANSWERS;
    answers : array [0..ANSWERS-1] of answer_msg_t;
    ccount : array [port_t] of 0..ROB_DEPTH;
    commits : array [port_t] of array [0..ROB_DEPTH-1] of commit_msg_t;
  end;

  rob_entry_t : record
    seq : seq_t;
    have_first : boolean;
    first_side : side_t;
    first : answer_msg_t;
    done : boolean;
    status : status_t;
    ctx : ctx_t;
    send : array [side_t] of commit_t;
    slot : array [side_t] of slot_t;
  end;

  rob_t : record
    count : 0..ROB_DEPTH;
    entry : array [0..ROB_DEPTH-1] of rob_entry_t;
  end;

var
  accepted : count_t;
  events : array [seq_t] of event_t;
  reference : array [side_t] of table_t;
  ingress : array [port_t] of fifo_t;
  banks : array [side_t] of bank_t;
  robs : array [port_t] of rob_t;
  tcp_stalled : boolean;

-- hashing
function bucket_of(key : key_t; side : side_t) : bucket_t;
begin
  if key = 2 then
    return 1;
  endif;
  return 0;
end;

function disjoint(a : seq_t; b : seq_t) : boolean;
begin
  for s : side_t do
    if bucket_of(events[a].key, s) = bucket_of(events[b].key, s) then
      return false;
    endif;
  endfor;
  return true;
end;

-- table helpers
function load_of(var word : bucket_word_t) : load_t;
var n : load_t;
begin
  n := 0;
  for w : way_t do
    if word[w].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function hit_way(var word : bucket_word_t; key : key_t) : 0..WAYS;
begin
  for w : way_t do
    if word[w].valid & word[w].owner = key then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function free_way(var word : bucket_word_t) : 0..WAYS;
begin
  for w : way_t do
    if !word[w].valid then
      return w;
    endif;
  endfor;
  return WAYS;
end;

procedure clear_record(var r : record_t);
begin
  r.valid := false;
  undefine r.owner;
  undefine r.ctx;
end;

-- reference table, applied in acceptance order
procedure apply_reference(seq : seq_t);
var key : key_t;
var found : boolean;
var side : side_t;
var way : 0..WAYS;
var load : array [side_t] of load_t;
begin
  key := events[seq].key;
  found := false;
  for s : side_t do
    way := hit_way(reference[s][bucket_of(key, s)], key);
    if way < WAYS then
      found := true;
      side := s;
    endif;
  endfor;
  if found then
    way := hit_way(reference[side][bucket_of(key, side)], key);
  endif;

  switch events[seq].op
  case LOOKUP:
    if found then
      events[seq].status := ST_OK;
      events[seq].ctx := reference[side][bucket_of(key, side)][way].ctx;
    else
      events[seq].status := ST_NOT_FOUND;
    endif;
  case UPDATE:
    if found then
      reference[side][bucket_of(key, side)][way].ctx := seq;
      events[seq].status := ST_OK;
      events[seq].ctx := seq;
    else
      events[seq].status := ST_NOT_FOUND;
    endif;
  case DELETE:
    if found then
      events[seq].status := ST_OK;
      events[seq].ctx := reference[side][bucket_of(key, side)][way].ctx;
      clear_record(reference[side][bucket_of(key, side)][way]);
    else
      events[seq].status := ST_NOT_FOUND;
    endif;
  case INSERT:
    if found then
      events[seq].status := ST_EXISTS;
      events[seq].ctx := reference[side][bucket_of(key, side)][way].ctx;
    else
      for s : side_t do
        load[s] := load_of(reference[s][bucket_of(key, s)]);
      endfor;
      if load[0] = WAYS & load[1] = WAYS then
        events[seq].status := ST_FULL;
      else
        if load[0] <= load[1] then
          side := 0;
        else
          side := 1;
        endif;
        way := free_way(reference[side][bucket_of(key, side)]);
        reference[side][bucket_of(key, side)][way].valid := true;
        reference[side][bucket_of(key, side)][way].owner := key;
        reference[side][bucket_of(key, side)][way].ctx := seq;
        events[seq].status := ST_OK;
        events[seq].ctx := seq;
      endif;
    endif;
  endswitch;
end;

-- issue stage
function older_clear(port : port_t; seq : seq_t) : boolean;
var other : port_t;
begin
  other := 1 - port;
  if PASS_RULE = 2 then
    for i : 0..PORT_FIFO-1 do
      if i < ingress[other].count then
        if ingress[other].entry[i] < seq & !disjoint(ingress[other].entry[i], seq) then
          return false;
        endif;
      endif;
    endfor;
  elsif PASS_RULE = 1 then
    if ingress[other].count > 0 then
      if ingress[other].entry[0] < seq & !disjoint(ingress[other].entry[0], seq) then
        return false;
      endif;
    endif;
  endif;
  return true;
end;

procedure pop_ingress(port : port_t);
begin
  for i : 0..PORT_FIFO-1 do
    if i + 1 < ingress[port].count then
      ingress[port].entry[i] := ingress[port].entry[i + 1];
    endif;
  endfor;
  ingress[port].count := ingress[port].count - 1;
  undefine ingress[port].entry[ingress[port].count];
end;

procedure issue(port : port_t);
var seq : seq_t;
var n : 0..ROB_DEPTH;
begin
  seq := ingress[port].entry[0];
  pop_ingress(port);
  if ingress[1 - port].count > 0 then
    if ingress[1 - port].entry[0] < seq then
      cover "a younger event passes an older one of the other port" true;
    endif;
  endif;

  for s : side_t do
    if banks[s].qcount = QUEUE_DEPTH then
      error "op queue overflow";
    endif;
    banks[s].queue[banks[s].qcount] := seq;
    banks[s].qcount := banks[s].qcount + 1;
  endfor;

  n := robs[port].count;
  robs[port].entry[n].seq := seq;
  robs[port].entry[n].have_first := false;
  robs[port].entry[n].done := false;
  for s : side_t do
    robs[port].entry[n].send[s] := NONE;
  endfor;
  robs[port].count := n + 1;
end;

-- bank
function bucket_pending(var bank : bank_t; bucket : bucket_t) : boolean;
begin
  for i : slot_t do
    if bank.slots[i].valid & bank.slots[i].bucket = bucket then
      return true;
    endif;
  endfor;
  return false;
end;

function free_slot(var bank : bank_t) : 0..SLOTS;
begin
  for i : slot_t do
    if !bank.slots[i].valid then
      return i;
    endif;
  endfor;
  return SLOTS;
end;

function bank_stalled(side : side_t) : boolean;
var seq : seq_t;
begin
  seq := banks[side].queue[0];
  if BUCKET_STALL = 1 & bucket_pending(banks[side], bucket_of(events[seq].key, side)) then
    return true;
  endif;
  if SLOT_STALL = 1 & events[seq].op = INSERT & free_slot(banks[side]) = SLOTS then
    return true;
  endif;
  return false;
end;

procedure serve(side : side_t);
var seq : seq_t;
var key : key_t;
var bucket : bucket_t;
var way : 0..WAYS;
var slot : 0..SLOTS;
var msg : answer_msg_t;
begin
  seq := banks[side].queue[0];
  key := events[seq].key;
  bucket := bucket_of(key, side);

  -- nothing older on this bucket may still wait at issue
  for p : port_t do
    for i : 0..PORT_FIFO-1 do
      if i < ingress[p].count then
        if ingress[p].entry[i] < seq & bucket_of(events[ingress[p].entry[i]].key, side) = bucket then
          error "bank serves an op ahead of an older op on its bucket";
        endif;
      endif;
    endfor;
  endfor;

  -- pop the queue and return the credit
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < banks[side].qcount then
      banks[side].queue[i] := banks[side].queue[i + 1];
    endif;
  endfor;
  banks[side].qcount := banks[side].qcount - 1;
  undefine banks[side].queue[banks[side].qcount];

  -- tag compare and record update
  undefine msg;
  msg.seq := seq;
  msg.load := load_of(banks[side].table[bucket]);
  way := hit_way(banks[side].table[bucket], key);
  if way < WAYS then
    msg.status := HIT;
    switch events[seq].op
    case UPDATE:
      banks[side].table[bucket][way].ctx := seq;
      msg.ctx := seq;
    case DELETE:
      msg.ctx := banks[side].table[bucket][way].ctx;
      clear_record(banks[side].table[bucket][way]);
    else
      msg.ctx := banks[side].table[bucket][way].ctx;
    endswitch;
  elsif events[seq].op = INSERT & msg.load < WAYS then
    slot := free_slot(banks[side]);
    if slot = SLOTS then
      error "insert reserved with no free slot";
    endif;
    banks[side].slots[slot].valid := true;
    banks[side].slots[slot].seq := seq;
    banks[side].slots[slot].key := key;
    banks[side].slots[slot].bucket := bucket;
    banks[side].slots[slot].way := free_way(banks[side].table[bucket]);
    msg.status := RESERVED;
    msg.slot := slot;
  else
    msg.status := MISS;
  endif;

  banks[side].answers[banks[side].acount] := msg;
  banks[side].acount := banks[side].acount + 1;
end;

procedure take_commit(side : side_t; lane : port_t);
var msg : commit_msg_t;
var slot : pending_t;
begin
  msg := banks[side].commits[lane][0];
  for i : 0..ROB_DEPTH-1 do
    if i + 1 < banks[side].ccount[lane] then
      banks[side].commits[lane][i] := banks[side].commits[lane][i + 1];
    endif;
  endfor;
  banks[side].ccount[lane] := banks[side].ccount[lane] - 1;
  undefine banks[side].commits[lane][banks[side].ccount[lane]];

  slot := banks[side].slots[msg.slot];
  if banks[side].qcount > 0 then
    if bucket_of(events[banks[side].queue[0]].key, side) = slot.bucket then
      cover "commit-bus message frees a stalled op" true;
    endif;
  endif;
  if !slot.valid | slot.seq != msg.seq then
    error "commit-bus message for a slot that holds no such insert";
  endif;
  if msg.commit then
    if banks[side].table[slot.bucket][slot.way].valid then
      error "commit over a valid way";
    endif;
    banks[side].table[slot.bucket][slot.way].valid := true;
    banks[side].table[slot.bucket][slot.way].owner := slot.key;
    banks[side].table[slot.bucket][slot.way].ctx := msg.seq;
  endif;
  banks[side].slots[msg.slot].valid := false;
  undefine banks[side].slots[msg.slot].seq;
  undefine banks[side].slots[msg.slot].key;
  undefine banks[side].slots[msg.slot].bucket;
  undefine banks[side].slots[msg.slot].way;
end;

-- combiner
procedure send_commit(side : side_t; port : port_t; seq : seq_t; slot : slot_t; commit : boolean);
var n : 0..ROB_DEPTH;
begin
  n := banks[side].ccount[port];
  if n = ROB_DEPTH then
    error "commit lane overflow";
  endif;
  banks[side].commits[port][n].seq := seq;
  banks[side].commits[port][n].slot := slot;
  banks[side].commits[port][n].commit := commit;
  banks[side].ccount[port] := n + 1;
end;

procedure pair(port : port_t; n : 0..ROB_DEPTH-1; west : answer_msg_t; east : answer_msg_t);
var seq : seq_t;
var op : op_t;
var winner : side_t;
var ans : array [side_t] of answer_msg_t;
begin
  seq := robs[port].entry[n].seq;
  op := events[seq].op;
  ans[0] := west;
  ans[1] := east;
  robs[port].entry[n].done := true;

  if ans[0].status = HIT & ans[1].status = HIT then
    error "key present on both sides";
  endif;
  for s : side_t do
    if ans[s].status = RESERVED & op != INSERT then
      error "reservation answered for an op other than insert";
    endif;
    if ans[s].status = MISS & op = INSERT & ans[s].load != WAYS then
      error "insert missed without reserving a bucket with a free way";
    endif;
  endfor;

  if ans[0].status = HIT | ans[1].status = HIT then
    if ans[0].status = HIT then
      robs[port].entry[n].ctx := ans[0].ctx;
    else
      robs[port].entry[n].ctx := ans[1].ctx;
    endif;
    if op = INSERT then
      robs[port].entry[n].status := ST_EXISTS;
      for s : side_t do
        if ans[s].status = RESERVED then
          cover "insert hits one side and reserves the other" true;
          if RELEASE_ON_EXISTS = 1 then
            robs[port].entry[n].send[s] := RELEASE;
          endif;
        endif;
      endfor;
    else
      robs[port].entry[n].status := ST_OK;
    endif;
  elsif op != INSERT then
    robs[port].entry[n].status := ST_NOT_FOUND;
  elsif ans[0].status = MISS & ans[1].status = MISS then
    robs[port].entry[n].status := ST_FULL;
  else
    if ans[0].status = RESERVED & (ans[1].status != RESERVED | ans[0].load <= ans[1].load) then
      winner := 0;
    else
      winner := 1;
      cover "east side wins an insert" true;
    endif;
    for s : side_t do
      if s = winner then
        robs[port].entry[n].send[s] := COMMIT;
      elsif ans[s].status = RESERVED then
        robs[port].entry[n].send[s] := RELEASE;
      endif;
    endfor;
    robs[port].entry[n].status := ST_OK;
    robs[port].entry[n].ctx := seq;
  endif;

  -- the ROB entry keeps only the response and the slots leave with the messages
  for s : side_t do
    if robs[port].entry[n].send[s] != NONE then
      if EARLY_COMMIT = 1 then
        send_commit(s, port, seq, ans[s].slot, robs[port].entry[n].send[s] = COMMIT);
        robs[port].entry[n].send[s] := NONE;
      else
        robs[port].entry[n].slot[s] := ans[s].slot;
      endif;
    endif;
  endfor;
  robs[port].entry[n].have_first := false;
  undefine robs[port].entry[n].first_side;
  undefine robs[port].entry[n].first;
end;

procedure receive(side : side_t);
var msg : answer_msg_t;
var port : port_t;
var n : 0..ROB_DEPTH;
begin
  msg := banks[side].answers[0];
  for i : 0..ANSWERS-1 do
    if i + 1 < banks[side].acount then
      banks[side].answers[i] := banks[side].answers[i + 1];
    endif;
  endfor;
  banks[side].acount := banks[side].acount - 1;
  undefine banks[side].answers[banks[side].acount];

  port := events[msg.seq].port;
  n := ROB_DEPTH;
  for i : 0..ROB_DEPTH-1 do
    if i < robs[port].count then
      if robs[port].entry[i].seq = msg.seq then
        n := i;
      endif;
    endif;
  endfor;
  if n = ROB_DEPTH then
    error "answer for no reorder-buffer entry";
  endif;
  if robs[port].entry[n].done then
    error "answer for an entry already paired";
  endif;

  if !robs[port].entry[n].have_first then
    robs[port].entry[n].have_first := true;
    robs[port].entry[n].first_side := side;
    robs[port].entry[n].first := msg;
  elsif robs[port].entry[n].first_side = side then
    error "second answer from the same bank";
  elsif side = 0 then
    pair(port, n, msg, robs[port].entry[n].first);
  else
    pair(port, n, robs[port].entry[n].first, msg);
  endif;
end;

procedure drain(port : port_t);
var entry : rob_entry_t;
var seq : seq_t;
begin
  entry := robs[port].entry[0];
  seq := entry.seq;

  -- response check against the reference
  for i : 0..PORT_FIFO-1 do
    if i < ingress[port].count then
      if ingress[port].entry[i] < seq then
        error "response ahead of an older event of its port";
      endif;
    endif;
  endfor;
  if entry.status = ST_FULL then
    cover "insert answered FULL" true;
  endif;
  if entry.status != events[seq].status then
    error "response status differs from the reference";
  endif;
  if (entry.status = ST_OK | entry.status = ST_EXISTS) & entry.ctx != events[seq].ctx then
    error "response context differs from the reference";
  endif;

  -- late commit, only in the failing run that holds commits for the port
  for s : side_t do
    if entry.send[s] != NONE then
      send_commit(s, port, seq, entry.slot[s], entry.send[s] = COMMIT);
    endif;
  endfor;

  for i : 0..ROB_DEPTH-1 do
    if i + 1 < robs[port].count then
      robs[port].entry[i] := robs[port].entry[i + 1];
    endif;
  endfor;
  robs[port].count := robs[port].count - 1;
  undefine robs[port].entry[robs[port].count];
  undefine events[seq];
end;

-- start states with other keys in bucket 0, giving a tie, a less-loaded
-- east side, and a full west side with one free way in the east
ruleset fill : 0..2; stalled : boolean do
  startstate "start"
  var west_fill : load_t;
  var east_fill : load_t;
  begin
    west_fill := fill;
    if fill = 0 then
      east_fill := 0;
    else
      east_fill := fill - 1;
    endif;
    undefine events;
    undefine reference;
    undefine banks;
    undefine robs;
    undefine ingress;
    accepted := 0;
    tcp_stalled := stalled;
    for p : port_t do
      ingress[p].count := 0;
      robs[p].count := 0;
    endfor;
    for s : side_t do
      for b : bucket_t do
        for w : way_t do
          clear_record(reference[s][b][w]);
        endfor;
      endfor;
      for w : way_t do
        if (s = 0 & w < west_fill) | (s = 1 & w < east_fill) then
          reference[s][0][w].valid := true;
          reference[s][0][w].owner := KEYS;
          reference[s][0][w].ctx := 0;
        endif;
      endfor;
      banks[s].table := reference[s];
      banks[s].qcount := 0;
      banks[s].acount := 0;
      for p : port_t do
        banks[s].ccount[p] := 0;
      endfor;
      for i : slot_t do
        banks[s].slots[i].valid := false;
      endfor;
    endfor;
  end;
end;

-- an engine offers an event and the port accepts it
ruleset port : port_t; key : key_t; op : op_t do
  rule "accept"
    accepted < EVENTS & ingress[port].count < PORT_FIFO & (key != 2 | op = INSERT)
  ==>
  var seq : seq_t;
  begin
    seq := accepted;
    accepted := accepted + 1;
    events[seq].port := port;
    events[seq].key := key;
    events[seq].op := op;
    apply_reference(seq);
    ingress[port].entry[ingress[port].count] := seq;
    ingress[port].count := ingress[port].count + 1;
  end;
end;

ruleset port : port_t do
  rule "issue"
    ingress[port].count > 0
    & robs[port].count < ROB_DEPTH
    & banks[0].qcount < QUEUE_DEPTH
    & banks[1].qcount < QUEUE_DEPTH
    & older_clear(port, ingress[port].entry[0])
  ==>
  begin
    issue(port);
  end;
end;

-- both heads in one cycle: the older takes its credits first
rule "issue both"
  ingress[0].count > 0
  & ingress[1].count > 0
  & robs[0].count < ROB_DEPTH
  & robs[1].count < ROB_DEPTH
  & banks[0].qcount + 1 + PAIRED_CREDIT <= QUEUE_DEPTH
  & banks[1].qcount + 1 + PAIRED_CREDIT <= QUEUE_DEPTH
==>
var older : port_t;
begin
  if ingress[0].entry[0] < ingress[1].entry[0] then
    older := 0;
  else
    older := 1;
  endif;
  issue(older);
  if older_clear(1 - older, ingress[1 - older].entry[0]) then
    issue(1 - older);
  endif;
end;

ruleset side : side_t do
  rule "bank serves its queue head"
    banks[side].qcount > 0 & !bank_stalled(side)
  ==>
  begin
    serve(side);
  end;

  rule "combiner takes an answer"
    banks[side].acount > 0
  ==>
  begin
    receive(side);
  end;

  ruleset lane : port_t do
    rule "bank takes a commit-bus message"
      banks[side].ccount[lane] > 0
    ==>
    begin
      take_commit(side, lane);
    end;
  end;
end;

rule "combiner takes both answers together"
  banks[0].acount > 0 & banks[1].acount > 0
  & banks[0].answers[0].seq = banks[1].answers[0].seq
==>
begin
  cover "both answers arrive together" true;
  receive(0);
  receive(1);
end;

ruleset port : port_t do
  rule "response leaves"
    robs[port].count > 0 & robs[port].entry[0].done & (port = 1 | !tcp_stalled)
  ==>
  begin
    drain(port);
  end;
end;

-- properties
function copies(key : key_t) : 0..2 * BUCKETS * WAYS;
var n : 0..2 * BUCKETS * WAYS;
begin
  n := 0;
  for s : side_t do
    for b : bucket_t do
      for w : way_t do
        if banks[s].table[b][w].valid & banks[s].table[b][w].owner = key then
          n := n + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return n;
end;
cover "insert waits for a free slot"
  exists s : side_t do
    banks[s].qcount > 0
    & events[banks[s].queue[0]].op = INSERT
    & free_slot(banks[s]) = SLOTS
    & !bucket_pending(banks[s], bucket_of(events[banks[s].queue[0]].key, s))
  endexists;

invariant "a key is held at most once"
  forall k : key_t do copies(k) <= 1 endforall;

invariant "tables equal the reference when nothing is in flight"
  (ingress[0].count = 0 & ingress[1].count = 0 & robs[0].count = 0 & robs[1].count = 0
   & banks[0].qcount = 0 & banks[1].qcount = 0
   & banks[0].acount = 0 & banks[1].acount = 0
   & banks[0].ccount[0] = 0 & banks[0].ccount[1] = 0
   & banks[1].ccount[0] = 0 & banks[1].ccount[1] = 0)
  -> (banks[0].table = reference[0] & banks[1].table = reference[1]);

liveness "every issued RDMA event is answered while the TCP port is stalled"
  robs[1].count = 0;

liveness "every event is answered"
  tcp_stalled
  | (ingress[0].count = 0 & ingress[1].count = 0 & robs[0].count = 0 & robs[1].count = 0
     & forall s : side_t do
         banks[s].qcount = 0 & banks[s].acount = 0
         & banks[s].ccount[0] = 0 & banks[s].ccount[1] = 0
         & forall i : slot_t do !banks[s].slots[i].valid endforall
       endforall);
