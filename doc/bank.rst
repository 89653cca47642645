=====================================
coriander-xcm bank micro-architecture
=====================================

A bank partition (``xcm_bank``) holds 256 buckets of four ways and the
timers of those 1,024 records. Ops arrive on two lanes, wait in an in-order
queue, and go through a three-stage pipeline that reads the bucket's tag
word, compares the four ways and reads the hit way's record. Timer changes
are handed to a list manager, which keeps the timer lists in the same
context SRAMs and borrows SRAM cycles from the pipeline. Expired records
leave through a small expiry queue. The pins, the SRAM word layouts and the
answer codes are given in the interface specification (sections "Bank
partition pins" and "SRAM words") and are not repeated here.

.. list-table:: Units of the bank
   :header-rows: 1
   :widths: 26 74

   * - module
     - contents
   * - ``xcm_bank``
     - pin registers, reset and clearing sweep, SRAM instances
   * - ``xcm_bank_queue``
     - op queue with bypass and the registered head key
   * - ``xcm_bank_pipe``
     - slot arbiter, tag compare, answer, write-backs, SRAM port selection
   * - ``xcm_bank_pending``
     - the eight pending-insert slots and the commit bus
   * - ``xcm_bank_lists``
     - bank time, wheel pointers, job queue, list-manager sequencer
   * - ``xcm_bank_expiry``
     - expiry queue
   * - ``xcm_bank_pkg``
     - record, wheel, tag and job types shared by the units

Every input pin goes into a register and every output pin comes from one.
The exceptions are ``clk``, ``scan_en`` (it drives the clock gates' test
enable directly, since a registered shift enable would break the shift) and
``scan_in``/``scan_out``, which the flow stitches. ``rst_n`` is registered
once more at the pin, and its register output is the bank's synchronous
reset.

Slots and the pipeline
======================

We think of every cycle as an SRAM slot. The owner of slot *x* (the cycle
between edges *x* and *x+1*) may use the tag SRAM at edge *x+1* and the four
context SRAMs at edge *x+2*. A slot has exactly one owner, so no two users
ever meet on an SRAM port. The wheel SRAMs belong to the list manager alone
and are not part of the slot scheme.

An op that leaves the queue in slot *x* runs as follows. Edge *n* is the
bank input register, t0+3 in the specification (section "Pipeline and
latency").

.. list-table:: Op pipeline, uncontended
   :header-rows: 1
   :widths: 16 84

   * - edge
     - what happens
   * - *n*
     - lane pin registers capture the op
   * - *n* to *n+1*
     - the op is the queue head (bypass), the arbiter grants it slot *n*,
       and the tag SRAM address and enable are driven from the head's
       bucket
   * - *n+1*
     - tag SRAM read. In the following cycle the four ways are compared
       with the quotient, and the hit way's context SRAM gets its chip
       enable straight from the compare
   * - *n+2*
     - compare result registered (stage 2), hit way's record read. In the
       following cycle the answer is computed from the record
   * - *n+3*
     - answer register, job queued, pending slot filled or freed
   * - *n+3*, *n+4*
     - write-back of an UPDATE (context, at *n+4*) or a DELETE (tag word, at
       *n+3*), both in slot *n+2*

Only the hit way's context SRAM is enabled, and a miss reads no context
SRAM. The context SRAMs give read data one edge after the read and garbage
after a cycle without a read, so every read is captured in the cycle right
after it.

An op is in flight from its slot until the end of the slot two later: in
slot *x+1* it is in stage 1 and in slot *x+2* in stage 2, where its
write-back (if any) takes the slot. Its bucket is held for those two slots.
From slot *x+3* on, an op on the same bucket reads the tag at *x+4* and the
record at *x+5*, after both write-backs.

Queue and credits
=================

The spine keeps one credit per queue entry (``QUEUE_DEPTH``, 12) and sends
at most one op per lane and cycle. The bank returns one credit (pin
``credit``, registered) for every op it issues, including an op that
bypasses. The two lane registers count against the credits as well, so the
ring never holds more than ``QUEUE_DEPTH`` ops. An assertion checks it.

Every valid lane op is written into the ring in the cycle after its pin
register, the older op first: lane A, unless both lanes are valid and
``lane_b_first`` is set. The head is the oldest ring entry, or the older
lane op when the ring is empty. A bypassing op is written as well and
skipped at once. This keeps the ring writes independent of the issue
decision, which is the latest signal of the cycle. Each entry takes lane A
or lane B directly, so the order bit only reaches the write decoders.

The head's op and bucket are needed first thing in the cycle, so the queue
keeps them in a register that is loaded one cycle ahead. It is computed
from the first two ring positions after the cycle's writes, and the issue
decision only picks one of the two. The arbiter gets three candidates for
the head (that register and both lane registers) with a one-hot select,
checks all three in parallel and picks the result at the end. The ring's
read pointer is one-hot for the same reason. The arbiter takes only the
head, so ops leave in acceptance order and a stalled head blocks the
queue.

Arbiter
=======

The slot goes to the first of these that wants it:

#. the write-back of the op in stage 2 (an UPDATE or DELETE that hit),
#. the list manager,
#. a commit,
#. the head op, when no stall rule holds.

The list manager is the bank's scarce resource on a table whose records are
armed, so it goes ahead of the queue. It asks for a slot only in state
ACCESS, and while it is there the head op is held even in cycles in which
the manager cannot take the slot yet (``busy``). An op issued then could
write back into the slot the manager wants next. A pass is therefore
granted within two slots of entering ACCESS: the ops in flight on its
buckets have left by then, and so have the write-backs of the ops issued
before it. A commit never writes back later, so it may take a slot that
the manager cannot use. It waits only for write-backs and for the list
manager.

.. list-table:: Stall rules for the head op
   :header-rows: 1
   :widths: 36 64

   * - rule
     - held bucket or resource
   * - pending insert
     - a valid pending-insert slot holds the head's bucket
   * - op in flight
     - the op in stage 1 or stage 2 is on the head's bucket
   * - list-manager lock
     - one of the seven locks holds the head's bucket (see `Locks`_)
   * - INSERT
     - no pending-insert slot is free
   * - ARM, DISARM, DELETE
     - the job queue has no entry left after the jobs of the ops in
       stages 1 and 2
   * - every op
     - the list manager waits for a slot

The bucket compares (8 pending slots, 2 stages, 9 locks, for each of the
three head candidates) start from registers: the head key and lane
registers, the slot and lock registers and the stage registers. This is
the longest logic of the bank, together with the issue decision's fanout
into the tag SRAM address, the queue pointers and the list manager.

Ops and answers
===============

Both banks of a pair do the same tag read and compare, but only a bank
that hits changes anything. ``ans_load`` is the number of valid ways as
read, for every op. ``ans_slice`` is zero for MISS and RESERVED.

.. list-table:: Outcome of each op
   :header-rows: 1
   :widths: 12 30 34 24

   * - op
     - on a hit
     - answer
     - on a miss
   * - LOOKUP
     - nothing
     - HIT, the record
     - MISS
   * - INSERT
     - pending slot freed
     - HIT, the record
     - RESERVED with the slot, or MISS with load 4
   * - UPDATE
     - context merged, written back
     - HIT, the record after the merge
     - MISS
   * - DELETE
     - valid bit cleared (tag write-back), unlink job if armed
     - HIT, the record as removed
     - MISS
   * - ARM
     - arm job, or nothing when refused
     - HIT with armed 1 and the new deadline, or REFUSED with the record
     - MISS
   * - DISARM
     - unlink job if armed
     - HIT with armed 0 and the old deadline
     - MISS

The merge of an UPDATE is ``context = (context & ~mask) | (value & mask)``
with ``value = arg[28:0]`` and ``mask = arg[57:29]``. The pipeline writes
only the context field of a record. An ARM or DISARM writes nothing in the
pipeline. Its answer shows the armed bit and deadline that its job will
write, and the job's bucket lock keeps every later op away until it has.

Bank time and ARM
-----------------

The bank counts the time (14 bits) and a backlog (12 bits). A tick advances
the time and the backlog by one. Every pointer step takes one from the
backlog, so the pointer time is always the bank time minus the backlog. All
banks see the same ticks, so they keep the same time. Once the backlog
reaches 4,090 the bank raises ``tick_hold``, and the spine stops the ticks
of every bank until it falls. The spine registers the flag and closes its
gate from the second edge after the flag rises, so up to three ticks already
past the gate still arrive, and the backlog reaches 4,093 at most. A tick that found the backlog at 4,095 would be dropped by
this bank alone, and an assertion checks that it never happens.

An ARM in stage 2 reads the time *t* and backlog *b* of that cycle. With
``d = arg[13:0]`` it is refused when ``b + d + 1 > 16383``, else the new
deadline is ``T = (t + d + 1) mod 16384``. The list manager keeps
``16382 - b`` in a register beside the backlog, so the range check is a
single compare with ``d``.

A second compare keeps *T* off the deadlines of the bank's timeouts that
have not yet left the block. If the oldest of them has deadline *D* and
age ``a = t - D``, the ARM is also refused when ``a + d + 1 > 16383``. Every
waiting deadline lies between *D* and *t*, and *T* lies after *t* and at most
16,383 ticks after *D*, so *T* equals none of them modulo 16,384. The list
manager keeps ``16382 - a`` in a register too, computed each cycle from the
next bank time and the oldest waiting deadline. Because the age can no
longer be told once it reaches 16,383, a sticky flag then refuses every ARM
until no timeout waits. The oldest deadline comes from the expiry queue (see
`Expiry queue`_) a cycle late after a push, which is safe because an ARM of
the expired record waits behind the expiry's bucket lock until the record is
written.

A third compare does the same for the other subtable. A key has one bucket
there, and a DELETE and an INSERT can move the key across while its old
timeout still waits in or behind that bank, or while its old record is due
but not yet expired, which the expiry may still pick up. The bank shows its
live deadline, the older of its oldest waiting deadline and its pointer
time, which is older than every deadline whose timeout can still leave it.
The spine sends back the oldest live deadline of the other subtable's four
banks (``other_deadline``), and the list manager folds ``16382`` less its age
into the same limit register. The value is six edges old when an ARM uses
it, but live deadlines only move forward, so it can only be older than the
true one and refuse more. That still holds when the value was taken a cycle
before the ARM was accepted: a record armed later in the other bank gets a
deadline after that bank's pointer time, which only grows. Its age can no longer be told beyond 16,383 either.
The owning bank therefore raises ``live_block`` once its oldest waiting
timeout is 16,367 ticks old and holds it until none of its timeouts waits,
since the younger ones' ages are no longer told apart either. The spine
passes the OR of those flags with
the deadline, so the 16 ticks of margin cover any ticks during the delay. For
example, at *t* = 0x5FF with
*b* = 0, ``d`` = 4 gives *T* = 0x604. The pointer time *P* is ``t - b`` at
the ARM and only grows, so ``T - P`` is at most ``b + d + 1``, which is
16,383 or less. Pointer steps may pass a queued arm, so *P* can move closer
to *T* before the job links the record, but no step reaches an arm's
deadline while the arm waits (see `List manager`_). When the job links the
record, ``T - P`` therefore lies between 1 and 16,383, so the record is
never due at once and never more than one revolution ahead.

Pending-insert slots
====================

An INSERT claims the lowest free slot when it issues, and the slot holds
the insert's bucket from that slot on, which covers the insert's own flight.
In the answer cycle the slot is filled (a miss with a free way) or freed
(a hit, or a full bucket).

.. list-table:: Pending-slot states
   :header-rows: 1
   :widths: 18 52 30

   * - state
     - holds
     - leaves on
   * - free
     -
     - an INSERT issue
   * - claimed
     - bucket
     - the answer: reserved or free
   * - reserved
     - bucket, lowest free way, tag word with the new way, context
     - commit message, or release message (free)
   * - committing
     - as reserved
     - a slot grant
   * - writing
     - as reserved
     - free, one cycle after the grant

A commit message sets the slot to committing. The lowest committing slot
asks for an SRAM slot, ahead of the head op. That choice is registered a
cycle ahead, once for a grant in the current cycle and once for none. The
commit writes the stored tag word at the next edge and the record
``{context, armed 0, deadline 0, links 0}`` of the stored way at the edge
after, and the pending slot is free from the edge after that. A release frees the slot and touches no SRAM. The commit bus
can carry two messages a cycle, for two different slots, and needs no
credit.

The tag word is stored as read because no other op can change it while
the bucket is held: a DELETE on the bucket waits, and the list manager
never writes a tag word. Only the valid bit and quotient of each way are
stored (92 bits), since the other bits of a tag word are zero.

For example, an INSERT registered at edge *n* is answered RESERVED at
*n+3*. The spine's commit reaches the commit pin register at edge *m*,
the slot asks from cycle *m+1*, the tag word is written at *m+2* and the
record at *m+3* when the slot is granted at once, and a LOOKUP on the same
bucket can issue in slot *m+3*.

List manager
============

The list manager makes one list change at a time. Its work comes from two
places: a job queue of four entries, written by ops in their answer cycle
(arm, unlink), and the wheel, which owes a pointer step for every tick in the
backlog, a cascade while the detached list is not empty, and a fine-slot walk
in progress.

.. list-table:: Work of the list manager
   :header-rows: 1
   :widths: 14 24 62

   * - work
     - requested by
     - steps
   * - arm
     - ARM hit, not refused
     - read the record and both wheel words at its old deadline. If armed,
       unlink it as below. Then read the wheel word of the new list and
       its head H, write H with ``prev = R``, write R with armed 1, the new
       deadline and ``next = H``, and write the wheel word with head R.
       When the op saw R not armed, read the new list's wheel word first
       and then R and H in the same pass
   * - unlink
     - DISARM or DELETE of an armed record
     - read the record and both wheel words, read the previous record P
       unless R is a head and the next record N unless R is a tail, write
       ``P.next = N`` and ``N.prev = P``, write R disarmed, and fix the
       head or tail of R's list (wheel word or detached registers)
   * - step
     - the backlog, once the last walk and cascade are over, the expiry
       queue has room and no arm due at the next pointer is queued or
       running
     - pointer plus one, backlog minus one. When the fine pointer wraps,
       read the coarse word of the new coarse pointer, write it empty, and
       make its list the detached list. Then start the walk of the fine
       slot at the pointer, unless the slot is known to be empty
   * - move
     - a non-empty detached list
     - read the detached head R, make ``R.next`` the detached head (or
       empty the list when R was the tail), and link R into fine slot
       ``T[7:0]`` as in an arm
   * - expiry
     - a walk in progress, once the detached list is empty and the expiry
       queue has room
     - read the fine word at the pointer. If it is empty the walk is over.
       Else read its head R and R's tag word, make ``R.next`` the head (or
       empty the slot when R was the tail), push ``{bucket, quotient,
       deadline}`` to the expiry queue and write R disarmed

Jobs and the wheel take turns. While the wheel owes work, a signed credit
(``credit``, seven bits) goes up by one in each cycle that the manager spends
on a job, up to 63, and down by one in each cycle of a wheel turn. When the
manager is idle, the wheel goes first if the credit is above zero and it has
work that it can start. Otherwise the job at the head of the queue goes
first, and the wheel takes every cycle that no job wants. Work once started
runs to its end, so a turn can take the credit below zero by the rest of its
unit (at most 16 cycles), and the jobs get those cycles back before the
wheel's next turn. Wheel work that starts with no job waiting is not a turn
and is charged only down to zero. The credit is dropped when the wheel owes
nothing. For example, a re-arm of 20 cycles followed by a queued unlink lets
the wheel run moves and expiries for at least 20 cycles before the unlink
starts, if the wheel has that much work. If the last of them is a move that
starts at a credit of 2 and takes 17 cycles, the credit ends at -15, and the
jobs run for at least 16 cycles before the wheel goes first again. Among its
own work the wheel takes moves first, then expiries, then steps, so fine slot
0 of a new revolution is walked only after the cascade, and a step only after
the walk.

A step may pass queued jobs, except an arm whose deadline is the next
pointer. That arm must be linked before the pointer reaches its deadline. A
registered check (``step_clash``) compares the deadlines of the queued arms,
of the arm being queued and of the arm running with the pointer plus one, and
holds the step while one matches. The running arm leaves the check in its
last write cycle, so the flag is already clear when the manager is back in
IDLE. An arm still in the op pipeline cannot match, because its deadline lies
after the bank time, which lies after the pointer while the backlog is above
zero. Because the check is registered, it does not see the pointer of a step
until the cycle after, and no step is taken in that cycle (``stepped``). That
cycle and the cycle of a fast step (see `Wheel, cascade and walk`_) can mask
a step that is owed. The wheel's turn ignores both, so while the wheel has
credit no job starts in them, and the step follows one cycle later.

An arm's record is linked into fine slot ``T[7:0]`` when ``T`` lies 1 to 255
ticks after the pointer, otherwise into coarse slot ``T[13:8]``. Every fine
slot is walked once in 256 ticks, so the first walk of ``T[7:0]`` after the
link comes at ``T``. A deadline exactly 256 ticks ahead goes to the coarse
wheel, since its fine slot would be the one at the pointer, whose walk may
still be waiting, and it would expire a revolution early. The distance to
the pointer is registered (``near``). During a job the pointer moves only by
steps into slots known to be empty, which never wrap, so a fine link still
lies 1 to 255 ticks ahead and a coarse slot chosen 256 or more ticks ahead
has not been cascaded yet. A moved record always goes to fine slot
``T[7:0]``. Records are linked at the head of their list.

Access engine
-------------

Record reads and writes go through an access engine. It takes up to three
records at once (the subject R and up to two neighbours, P and N or H),
and in one slot reads or writes one record per context SRAM. Records on the
same way go in successive slots, and the engine asks for the next one in the
cycle after a grant. It asks only when no op in stage 1 or stage 2 is on one
of its buckets. Each pass drives its SRAM signals in the cycle after its
grant (the slot's context edge), and a read's data leave the SRAM in the
cycle after that.

The state that follows a read (UNLINK_DECIDE, UNLINK_WRITE, LINK_WRITE,
MOVE_DECIDE or EXPIRE_DECIDE) works on the data as they leave the SRAM and
keeps a copy in ``words`` for the write passes. A read therefore costs the
grant, the SRAM cycle and the decision, and a write the grant and the SRAM
cycle. Note that this puts a context SRAM output, a way select and a few
gates in front of the wheel SRAM address in MOVE_DECIDE and in front of the
wheel enables in UNLINK_DECIDE.

For example, a DISARM of a record R whose neighbours P and N sit on two
other ways, with no slot taken by others, runs as follows.

.. list-table:: Unlink with two neighbours, uncontended
   :header-rows: 1
   :widths: 12 28 60

   * - cycle
     - state
     - what happens
   * - 1
     - IDLE
     - job taken from the queue, both wheel words at the old deadline read
   * - 2
     - ACCESS
     - slot granted for R
   * - 3
     - ACCESS_HOLD
     - context SRAM of R's way read
   * - 4
     - UNLINK_DECIDE
     - R's links and the heads and tails of its three lists compared
   * - 5
     - ACCESS
     - slot granted for P and N together
   * - 6
     - ACCESS_HOLD
     - P and N read
   * - 7
     - UNLINK_WRITE
     - wheel word or detached list fixed, write passes set up
   * - 8
     - ACCESS
     - slot granted for R, P and N, neighbour locks dropped
   * - 9
     - ACCESS_HOLD
     - R, P and N written, own lock dropped

The fine and coarse wheel words are read when a job starts, in parallel
with the record. The wheel word of the new list is read in the last cycle
before LINK_WAIT, which is UNLINK_DECIDE, MOVE_DECIDE or the unlink's last
write pass. Only after an UNLINK_WRITE that writes a wheel word itself does
the manager spend a cycle in LINK_START first. The write passes take their
words from the records read, which stay in place until the passes are over,
so no second copy of the records is kept.

A pass locks the buckets it reads before it waits for a slot (see
`Locks`_), and the first pass of a sequence waits at most two slots (see
`Arbiter`_). An op issued just before the sequence began to wait can still
write back in one of its slots, so the sequence's last pass is granted at
most two slots after the slot it would take with every grant at once. With
every sequence waiting its two slots, a job takes at most 28 cycles (a re-arm of a record
with both neighbours into a non-empty list, all on one way), a move 17, an
expiry 11 and a step 2.

An expiry that has not read its record yet gives way when a job whose op was
applied before the record fell due is queued on the same record
(``claimed``). Without this, a DISARM answered before the deadline could
still be followed by the timeout. Each job entry keeps the bank time at which
its op was applied (``applied``, 14 bits), and the walk compares it with the
pointer, which is the walked record's deadline. A job pushed after the walk
has picked its record was applied at or after that deadline, so only the
queue is checked. After giving way the expiry releases its lock and keeps the
credit, and the walk waits until a job has left the queue. A job applied at
or after the deadline does not stop the expiry. The timeout then leaves, and
the job finds the record disarmed. An unlink then ends after reading the
record, and an arm links it as a new one. This limits the giving way after
any tick to the four jobs that were queued or in flight when the tick came.
Jobs on other records do not stop the expiry either, because it changes only
its own record and the head of its slot, and every job finds the heads by
comparing with the wheel words it reads when it starts.

Locks
-----

.. list-table:: List-manager locks
   :header-rows: 1
   :widths: 22 22 28 28

   * - lock
     - bucket
     - from
     - until
   * - queued job (4)
     - the record's
     - the edge the job is queued
     - the job starts (own lock)
   * - own (1)
     - the subject's
     - job start (arm, unlink), or the start of the read pass (move,
       expiry)
     - the end of the last write pass, or an expiry giving way
   * - neighbour (2)
     - P, N or H
     - the start of the read pass
     - the write's grant

A pass takes its locks in the cycle before it enters ACCESS, not at its
grant. An op on the same bucket that issued before then stays in flight for
at most two more slots, and no later one issues, so the pass asks for its
slot within those two slots. With the lock taken at the grant, a stream of
ops on the bucket would keep the manager from asking for its slot for as
long as the stream lasted.

The own lock ends one cycle after the last SRAM write has been driven, like
the neighbour locks, so an op issued in the next slot reads after the write.

A job never waits for another job's lock. It waits only for ops in flight on
the buckets it reads, which leave within two slots whatever else happens,
and for the wheel's turns, which end when the credit reaches zero or the
wheel's work is done. The wheel waits for ops in flight, for its reserved
slot, which no op can take while the manager has work, and for room in the
expiry queue (steps and expiries). After an expiry has given way, the walk
also waits for the next job to leave the queue, which then holds at least the
claiming job. An op waits for locks, which the running unit releases as it
finishes and the queued jobs hand on in order. No wait can therefore close a
cycle, and the bank cannot deadlock.

Heads and tails without a list field
------------------------------------

A record has no spare bit that names its list, yet an unlink must know
whether R's previous and next links are valid. An armed record R with
deadline T can only be in fine slot ``T[7:0]``, coarse slot ``T[13:8]``
or the detached list. The arm linked it by T, a move takes it from the
detached list (cut from coarse slot ``T[13:8]``) into fine slot ``T[7:0]``,
and nothing changes T while R is linked. Every list has exactly one head
and one tail, and R is in exactly one list. So R is the head of its list
exactly when it equals the head of one of those three (a wheel word with
non-empty set, or the detached registers while valid). If R is the head
of one of the three, it cannot be in another, since a head is a member of
its own list. The same holds for tails. The manager reads the fine and
coarse words in one cycle (they are separate SRAMs) and compares the three
heads and three tails with R.

Wheel, cascade and walk
=======================

The pointer time *P* is ``{coarse pointer, fine pointer}``. A step adds
one to *P* and then expires the fine slot at the new pointer. The fine wheel
only holds records due 1 to 255 ticks after *P*, and records due at *P*
during the walk of its slot. Every record of coarse slot *c* is due within
256 ticks of the wrap into *c*. A record linked there while the coarse
pointer was elsewhere is due in the coming visit of the pointer. One linked
while the pointer was already in *c* is at least 256 ticks ahead, which is
the next revolution.

When the fine pointer wraps into coarse slot *c*, the step reads the
coarse word and writes it empty in the next cycle, and its list becomes
the detached list, whose head and tail are registers. Moves take the
detached head one record at a time. An arm during the cascade sees the new
pointers and goes straight to the fine wheel, and an unlink of a detached
record updates the detached registers like a wheel word. Fine slot 0 of
the new revolution is walked only after the detached list is empty, so a
record due at ``{c, 0}`` is moved before it is expired.

A walk expires the fine slot at the pointer one record at a time. Every
record in that slot is due (an assertion checks it), and no arm can add
one, because a linked deadline is always at least one tick ahead of the
pointer. The next step is only taken when the walk is over.

The manager reads the fine word one slot ahead of the pointer in cycles that
leave the fine SRAM free (ACCESS, ACCESS_HOLD of a read, LINK_WAIT and EXPIRE_HEAD) and
keeps a flag (``ahead_empty``) while that slot is empty. A step into a slot
known to be empty is only a count. It takes no cycle of the manager and may
run beside a job, even one that starts in the same cycle. A step clears the
flag, and so does every write cycle of a link or an unlink, since the fine
write strobe is raised there even when only the coarse word is written. That
costs a read-ahead now and then but never gives a wrong count. A wrap always
takes the full step, which reads the coarse word. The read-ahead is never captured into the wheel word that jobs
and walks use. Because of ``stepped``, the pointer advances at most once in
two cycles.

A full expiry queue pauses the walk. The backlog then grows, and once it
reaches 4,090 the bank holds the ticks of every bank (see `Bank time and
ARM`_). Arms, unlinks and moves continue meanwhile,
so an arm behind a stalled walk never holds its bucket lock for long. A
timer is never early, because its deadline counts the ticks the bank
accepted and it expires only when the pointer reaches it. Dropped ticks
make every timer of every bank late by the number dropped.

Expiry queue
============

The expiry queue holds ``EXPIRY_DEPTH`` (4) entries of ``{bucket,
quotient, deadline}`` in a shift register, whose entry 0 drives ``exp_*``.
An expiry starts only with room in the queue, so it never drops an entry,
and an assertion checks it. ``exp_take`` is registered at the pin and pops
the head at the next edge, so the next head shows from the second cycle
after the pulse. The spine registers the head once more and
waits until the fourth cycle before it takes from the same bank again.

A popped entry's deadline moves to a list of up to three timeouts that the
spine holds but has not sent. The spine pulses ``exp_left`` when the bank's
oldest of them is transferred on the timeout port, and the list drops its
head at the second edge after the pulse. The spine holds at most two
timeouts, and its pulse comes no earlier than three cycles after the take,
so three entries are enough, and assertions check both the overflow and a
pulse with the list empty. The oldest waiting deadline is the list's head,
or the queue's head when the list is empty.

Reset and clearing
==================

The registered ``rst_n`` is a synchronous reset of every control flop.
Data flops (queue entries, slot contents, stage data, record words) have
none. After the reset ends the bank writes zero into all 256 tag words, all
256 fine words and the 64 coarse words, one address of each per cycle, and
raises ``ready`` 256 cycles after the pin register has seen ``rst_n``
high. Until then the arbiter grants nothing and the list manager stays
idle. Ticks during the sweep are counted into the backlog. Context words
are not cleared, because nothing reads a record before a commit writes it.

Clock gates (``xcm_clock_gate``) clock each queue entry, each pending slot's
contents, the expiry queue and the job queue. Each gate's enable is its
write enable ORed with the reset, so a synchronous reset reaches the gated
flops. The gates' test enable is ``scan_en``.

Order and ownership
===================

These are the arguments the design rests on. The assertions named in
parentheses check them in simulation.

* One writer per record at a time. An op writes a record only in its
  write-back, within two slots of its own read, and no other op on the
  bucket issues meanwhile (two ops in flight on one bucket). A job reads
  or writes a record only when no op in flight holds its bucket, and from
  the start of its read pass to its write the bucket is locked (a job
  writing a bucket held by an op in flight). A commit writes a way that is
  free, and the list manager only touches linked records, which are valid,
  or deleted with their unlink still queued and their bucket locked.
* Every key's ops in acceptance order. The queue is in order, one op
  leaves per slot, and an op waits while an older op on its bucket is in
  flight, pending or has a job outstanding. A key always maps to the same
  bucket of a bank.
* Jobs see current links. A job reads every link and wheel word when it
  runs, never from the op's read. The armed bit and old deadline that the
  op saw are still current when the job starts, because the op's lock keeps
  other ops away and an expiry gives way to a job queued on its record,
  unless the op was applied after the record fell due. The expiry may then
  disarm the record first (record changed its timer state before its job).
  A record that the op saw not armed is still not armed, because only a job
  arms it and the bucket lock keeps the next ARM out until this job is done
  (record armed before its arm).
  The bank time wraps every 16,384 ticks and cannot tell a deadline just
  passed from one nearly a revolution ahead, so that assertion keeps its own
  tick count without a wrap, in simulation only. For every record it notes
  the count and the delay at its last ARM, and at each job push whether the
  delay had run out. For example, a record armed 16,000 ticks ahead and
  disarmed 10 ticks later has not reached its deadline, and an expiry ahead
  of that DISARM's job fails the assertion.
* No arm is passed by the pointer. A step waits while an arm due at the
  next pointer is queued or running, so every deadline is 1 to 16,383 ticks
  after the pointer when its record is linked (record linked at the
  pointer).
* No pass waits without limit. A pass locks its buckets before it asks for
  a slot, and no op issues while it waits, so it is granted within two
  slots (pass waited more than two slots).
* No record in two lists. Every list change is one job, and a record is
  unlinked before it is linked again.
* No overflow: op queue (credits), job queue (issue rule), expiry queue
  (room check), pending slots (claim at issue). Each has an assertion, and
  one checks that no two pending slots hold the same bucket.

Figures
=======

.. list-table:: Measured in a simulation of the bank alone, outside the project testbench
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - uncontended latency, lane pin register to answer register
     - 3 cycles (every op)
   * - ``ready`` after ``rst_n`` rises at the pin
     - 257 cycles
   * - LOOKUP one cycle behind an INSERT on the same bucket, commit 2 to
       8 cycles after the answer
     - up to 18 cycles from its pin
   * - measurement mix, 0.38 ops offered per cycle (1.5 events per cycle),
       half of them on keys of the other side, tick every 10 cycles
     - 0.384 answers per cycle, no op held for credit, list manager busy
       31% of cycles, backlog 0 at the end
   * - the same at 0.5 ops per cycle (2.0 events per cycle)
     - 0.493 answers per cycle, 0.4% of ops held for credit, list manager
       busy 38%

The two rows of the measurement mix were taken with the list manager that
queued its pointer steps behind the jobs, and have not been measured again
since the turns were added or since the manager went ahead of the queue.

The list manager's capacity is the limit of the bank. When jobs come faster
than it takes them, the bank holds ARM, DISARM and DELETE ops at its queue
head. On a fully armed table (``test=armedload``) the bank sustains 1.617
events per cycle. When the wheel owes more than its turns cover, the backlog grows and
timers leave late (never early). At the default tick period of 1,000 cycles
the manager is idle most of the time.
