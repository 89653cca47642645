===============
Protocol models
===============

Two Murphi models check the ordering protocol of the block before its RTL
is written. ``murphi/insert.m`` follows events at message level through the
issue stage, two banks, the commit bus and the combiner. ``murphi/pipeline.m``
follows one bank cycle by cycle, with its op pipeline, pending-insert slots
and list manager. Both are built at the smallest size at which requests
collide, and both hold every design rule that they check as a constant, so
that the rule can be taken out and the failure seen.

Running the models
==================

``make model`` runs them outside CI with Debian's ``rumur`` package. Each
model is translated with ``rumur --threads 2 --deadlock-detection off
--pack-state off --set-capacity 500000000``, compiled with
``cc -O2 -mcx16 -lpthread`` and run under a limit of 300 seconds. A model
passes when the verifier exits with 0 and prints ``No error found``. Every
``cover`` in a model must be hit as well, because rumur counts a cover that
is never reached as an error, so a model that no longer reaches its
collisions fails instead of passing vacuously.

The same target runs every model again with one design rule removed. The
make fragment writes a copy of the model with that constant changed under
``build/murphi/``, checks that the copy differs from the source, and
requires exit code 1 together with the run's own error message. A run that
passes, times out or fails for another reason fails ``make model``. On a
shared host, ``MURPHI_PIN="taskset -c 2,3"`` pins the two verifier threads.

Deadlock is checked with rumur's ``liveness`` properties rather than its
stuttering check. A liveness property must be reachable from every
reachable state, which also catches a loop of states that never finishes.
Both models bound their events, so the last state of every run is idle.

Insert protocol model
=====================

What it holds
-------------

The model has one bank on each side (west and east) and three keys. Keys 0
and 1 map to bucket 0 on both sides, so every event on them meets the
other ones on both banks. Key 2 maps to bucket 1 on both sides and only
takes INSERT. It gives the issue stage an event that shares no bucket with
the others, so that the rule under which a younger event may pass is
exercised. Buckets have two ways. Three start states fill bucket 0 with
records of other keys: none on either side (a tie), one in the west (the
east is less loaded), and two in the west with one in the east (the west
is full and one insert later both are).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - as modelled
   * - engines and ports
     - three events in all, from either port, each one of LOOKUP, INSERT,
       UPDATE, DELETE on key 0 or 1, or INSERT on key 2
   * - ingress
     - two accepted events per port wait for issue, in order
   * - issue
     - one event, or the heads of both ports in one cycle. An event needs a
       reorder-buffer entry on its port and a queue entry on both banks. A
       younger event may go ahead of an older one of the other port when it
       shares no bucket, side by side, with any older unissued event of
       that port.
   * - bank
     - op queue of depth 1, served in order, and one pending-insert slot.
       The head stalls on a bucket with a pending insert, and an INSERT
       stalls while no slot is free.
   * - answer bus
     - one ordered channel per bank, with the two answers of an event
       taken in either order or in the same step
   * - combiner
     - one reorder-buffer entry per port. It pairs the answers, decides the
       status or the winning side, and sends commit and release at once.
   * - commit bus
     - one ordered lane per port and bank, with the two lanes of a bank
       taken in either order
   * - response ports
     - drain their reorder buffer in order whenever the port is ready. A
       start choice keeps the TCP response port stalled for the whole run.

The context of a record is the sequence number of the event that wrote
it, so a lost or misplaced write shows in the data. The model keeps a
reference table that applies each event in acceptance order at the moment
it is accepted, with the placement rule of the interface specification
(section Hashing), and stores the expected response with the event.

What it checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - ownership
     - a key is held by at most one way of both banks together
   * - data
     - Every response leaving a port has the status and context of the
       reference. Once nothing is in flight, both bank tables equal the
       reference tables.
   * - order
     - A bank never serves an op while an older event on the same bucket
       still waits at issue, and a port never answers ahead of an older
       event of its own.
   * - unexpected messages
     - an answer for no reorder-buffer entry or for an entry already paired,
       two answers from one bank, a reservation for an op other than INSERT,
       a hit on both sides, an INSERT miss on a bucket with a free way, a
       commit-bus message for a slot that holds no such insert, a commit
       over a valid way and a queue or lane overflow are errors
   * - deadlock
     - Every event is answered, and every issued RDMA event is answered
       while the TCP response port stays stalled.

Its covers show that the model reaches a younger event passing an older
one, an INSERT answered FULL, an INSERT that hits one side and reserves
the other, an east winner, both answers arriving together, a commit that
frees a stalled op, and an INSERT waiting for a free slot.

What it leaves out
------------------

ARM and DISARM, and the timer as a whole, are left to the pipeline model,
since the insert protocol does not depend on them. The model has two
banks, so every event needs both of them and a missing credit holds every
event alike. A hold that only one port sees comes from its reorder buffer.
With three events and single-entry queues and buffers the run takes one
to two minutes. With four events it had not finished after four minutes
and nine million states, and all nine fill patterns took almost four
minutes, so we kept the three that give a tie, a less-loaded side and a
full bucket.

Decisions
---------

- The bank serves its queue in order, and a stalled head holds the ops
  behind it even on another bucket. The architecture plan (section Insert
  and ordering) describes no reordering inside a bank, and in-order
  service is the simplest rule that keeps each bucket in order.
- An INSERT waits at arbitration while every pending-insert slot is taken,
  because the arbiter cannot know before the tag read whether it will hit.
- A bank answers an INSERT with MISS only when the bucket is full, and the
  combiner answers FULL when both sides say MISS.
- An INSERT that hits on one side and reserved on the other is answered
  EXISTS, and the reservation is released.
- Commit and release are sent as soon as both answers are in, whatever the
  state of the response port.

Bank pipeline model
===================

What it holds
-------------

The model is one bank with three records in two buckets. Records 0 and 2
are ways 0 and 1 of bucket 0, and record 1 is way 0 of bucket 1, so the
middle record of a list has both neighbours in the other bucket. The
bucket rule cannot hide the neighbour cases then. Time runs from 0 to 3
without wrapping. The fine wheel has two slots and the coarse wheel two,
so a deadline ``T`` belongs to fine slot ``T mod 2`` while ``T div 2`` equals
the revolution of the pointers, and to coarse slot ``T div 2`` before that.
Two start states are checked:

- records 0, 1 and 2 armed with deadline 1, linked in that order in fine
  slot 1,
- record 2 armed with deadline 1 in fine slot 1, and records 0 and 1 with
  deadlines 2 and 3 linked in coarse slot 1, which is cascaded at the wrap
  to time 2.

Every rule is one clock cycle. In a cycle the environment may queue one
op, raise a tick, deliver a commit or release, and take the head of the
expiry queue, and the list manager may do its next micro-op or wait. A
waiting list manager stands for every cycle that the op pipeline takes
from it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - as modelled
   * - ops
     - two in all, each an UPDATE, DELETE or DISARM of a record, an ARM of
       a record with a delay of 0 or 1, or an INSERT into bucket 0
   * - op queue
     - depth 2
   * - stage A
     - arbitration and tag read. An INSERT finds the lowest free way and
       takes the pending-insert slot.
   * - stage C
     - context read of the hit record
   * - stage W
     - answer and write-back. An UPDATE writes the whole record word from
       its own read, and a DELETE writes the tag. ARM, and DISARM or DELETE
       of an armed record, request a job. The ARM deadline is the bank's
       time plus ``d + 1``.
   * - arbiter
     - stalls an op whose bucket has a pending insert, an op in stage C or
       W, or a list-manager lock, and gives the cycle to a commit or
       release
   * - list manager
     - a job queue of three and one job at a time in request order. A
       micro-op reads or writes one record word, with a wheel word in the
       same cycle where it needs one.
   * - timer
     - Ticks raise the time and wait in the backlog. The manager requests
       a pointer step only with a free expiry-queue entry and no walk or
       cascade under way, and then one move or expiry job at a time.
   * - expiry queue
     - one entry, taken by the environment at any time

The jobs run these micro-ops, each in its own cycle:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - job
     - micro-ops
   * - unlink
     - Read the record and compare it with the heads and tails of its fine
       word, its coarse word and the detached registers. Read and write the
       previous record, then the next record. Write the record disarmed,
       with the head and tail updates.
   * - arm
     - The unlink steps if the record is armed. Choose fine or coarse from
       the manager's own pointers and read that wheel word. Read and write
       the tail record, then write the record and the wheel word.
   * - step
     - Advance the pointer. At a fine wrap, read and clear the next coarse
       word into the detached head and tail registers.
   * - move
     - Take the detached head when the job starts and lock its bucket. Read
       it, advance the detached head and link it at the tail of its fine
       slot as an arm does.
   * - expiry
     - Take the head of the due fine slot when the job starts and lock its
       bucket. Read it, then write it disarmed, advance the slot head and
       push it to the expiry queue.

A job locks the bucket of its own record from its request (ARM, DISARM,
DELETE) or from its start (move, expiry) until it finishes, and the
bucket of a neighbour from the cycle it reads the neighbour until it
writes it back. The arbiter sees a lock set in the same cycle. A micro-op
that reads a record waits while an op on that bucket is in stage C or W.

What it checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - list shape
     - Whenever no job is active, every list runs from its head to its
       tail with consistent previous and next links, every armed record is
       in exactly one list that fits its deadline, and no disarmed record
       is in a list.
   * - data
     - every valid record holds the context of its last UPDATE or commit
   * - half-written records
     - no op reads, and no commit writes, a record that a job has read and
       not yet written back
   * - expiry
     - a record leaves only while armed and never before its deadline, and
       a disarmed or deleted record never leaves, except for the one
       timeout allowed in `Findings for the specification`_
   * - every armed record leaves
     - once the time and the pointers reach 3 and all is idle, no record is
       armed in the reference
   * - deadlock
     - ops and jobs all finish and the pointers catch up with the time

Its covers show that the model reaches an unlink of a middle record and of
a record in the detached list, an op reading a neighbour while its
neighbour is unlinked, an op held by a neighbour lock, a job waiting for
an op in flight, a restart of an armed record, an ARM linked into the
coarse wheel, a cascade that moves a record behind another, an INSERT
committed into a way freed by DELETE, ticks waiting in the backlog, a
full expiry queue holding the walk, and the old deadline leaving after a
DISARM, DELETE or ARM.

What it leaves out
------------------

The SRAM ports are not arbitrated. Every record access is one word in one
cycle, and the list manager's freedom to wait covers any share that the
arbiter gives it, including the one cycle in four. The fine wheel wraps
once and the coarse wheel not at all, so backlog saturation, TICK_LOST
and the RANGE answer are not in the model. There is one pending-insert
slot and one expiry-queue entry. Two ops are enough for every collision
of two events that the design review lists. With a third op the search
had not finished after five minutes and six million states.

Decisions
---------

- An op is in flight on its bucket from its tag read to the end of its
  write-back stage, both included, so ops on one bucket enter the pipeline
  at least three cycles apart.
- The ARM deadline is taken from the bank's time in stage W, the cycle
  that requests the job, and in that cycle the op's job request is queued
  ahead of the manager's own timer request. The link then always finds
  the deadline later than its pointers.
- The unlink finds out whether its record is a head or a tail by
  comparing it with the heads and tails of the fine word at ``T[7:0]``, the
  coarse word at ``T[13:8]`` and the detached registers, because the record
  word has no spare bit to say which list holds it.
- An expiry does not rewrite the next record, because the previous link of
  a head is not read.
- The manager requests one of its own jobs at a time, and a walk ends
  when its expiry job removes the tail or finds the slot empty.

Results
=======

These are the figures of one ``make model`` run on this host, with two
verifier threads per run.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 10 22

   * - run
     - states
     - rules fired
     - seconds
     - result
   * - ``murphi-insert``
     - 1,793,803
     - 5,542,520
     - 55
     - no error
   * - ``murphi-pipeline``
     - 346,419
     - 1,540,003
     - 117
     - no error
   * - ``murphi-insert-head-only-pass``
     - 76,226
     - 112,452
     - 1
     - order error
   * - ``murphi-insert-free-pass``
     - 31,841
     - 33,896
     - 0
     - order error
   * - ``murphi-insert-single-credit``
     - 2,237
     - 2,231
     - 0
     - queue overflow
   * - ``murphi-insert-late-commit``
     - 1,486,680
     - 4,435,225
     - 43
     - RDMA liveness
   * - ``murphi-insert-no-release``
     - 1,784,960
     - 5,514,810
     - 88
     - liveness
   * - ``murphi-insert-no-bucket-stall``
     - 1,041,172
     - 2,840,179
     - 12
     - wrong response
   * - ``murphi-insert-no-slot-stall``
     - 290,860
     - 584,198
     - 2
     - slot overflow
   * - ``murphi-pipeline-no-neighbour-lock``
     - 81,923
     - 297,649
     - 3
     - half-written read
   * - ``murphi-pipeline-late-own-lock``
     - 93,906
     - 309,804
     - 3
     - list shape
   * - ``murphi-pipeline-links-from-op``
     - 209,657
     - 889,260
     - 13
     - list shape
   * - ``murphi-pipeline-wheel-at-op``
     - 175,590
     - 740,453
     - 11
     - list shape
   * - ``murphi-pipeline-no-detached-registers``
     - 154,000
     - 643,762
     - 8
     - list shape
   * - ``murphi-pipeline-step-during-walk``
     - 10,401
     - 17,752
     - 0
     - list shape

The seconds are the verifier's own count, which includes the liveness
pass. The whole target takes about ten minutes. Neither full model
found an error with every rule in place. Each run with a rule removed
fails with the error listed, so each rule is needed at the size modelled.

Counterexamples and bench cases
===============================

Each failing run gives the shortest sequence that breaks its rule. Below,
each one is restated as events at the ports, so that it can be written as
a testbench case. Keys for a given bank and bucket are found with the
inverse hash. "Same bucket" means the same bank and bucket on both sides
unless stated. The expected results follow from the interface
specification, and the reference model predicts them.

Pass rule that looks only at the other port's head
---------------------------------------------------

The verifier found TCP events LOOKUP A and INSERT K, then RDMA INSERT K,
where A shares no bucket with K. The RDMA event compared itself with the
TCP head (A) only, went ahead of TCP INSERT K, and was served first. The
design compares a younger event with every older event of the other port
that has not issued, which is stated in `Findings for the specification`_.

Bench case: hold ``tcp_rsp_ready`` low until the TCP reorder buffer is
full, then send TCP LOOKUP A and TCP INSERT K in consecutive cycles and
RDMA INSERT K in the next. Release ``tcp_rsp_ready`` 20 cycles later. TCP
INSERT K must be answered OK and RDMA INSERT K EXISTS. Repeat with the
hold made by one bank's credits (eight ops queued on A's banks) instead of
the reorder buffer.

Younger event passing freely (finding N4)
-----------------------------------------

Without any check, RDMA LOOKUP K issued ahead of the waiting TCP event on
the same key. The model flags the reordering itself. With an INSERT ahead
of the LOOKUP, the lookup answers NOT_FOUND where the reference expects
OK. This is the design review's N4 case. Bench case: stall the TCP
response port until its reorder buffer is full, then accept TCP INSERT K
and, a cycle later, RDMA LOOKUP K. The lookup must be answered OK with the
inserted context.

Credits checked one event at a time (finding L3)
------------------------------------------------

With one free queue entry on both banks, TCP and RDMA events of one cycle
both saw the credit and issued, and the queue overflowed. The design
checks the two events of a cycle together. Bench case as in L3: hold bank
W0 at seven queued ops, then send one TCP and one RDMA event to W0 in the
same cycle. No op may be lost, and every event must be answered.

Commit held for the response port
---------------------------------

With commit and release sent only when the response leaves, a stalled TCP
response port kept TCP INSERT K reserved, and RDMA LOOKUP K on the same
bucket was never served. The design sends both as soon as the second
answer is in. Bench case: hold ``tcp_rsp_ready`` low, send TCP INSERT K and
then two RDMA LOOKUPs of K. Both lookups must be answered OK on the RDMA
port while ``tcp_rsp_ready`` stays low, and the TCP response OK must follow
once it rises.

Reservation kept after EXISTS
-----------------------------

An INSERT that hits on one side can reserve the bucket on the other. In
one of the verifier's traces, key K went to the east side because the west
bucket held one other key. A second INSERT K missed in the west and
reserved there, while the east hit. Without a release the west bucket
stayed reserved and a later DELETE K never finished. Bench case: with one
other key in K's west bucket, send TCP INSERT K, then RDMA INSERT K, RDMA
DELETE K and TCP INSERT J, where J has the same two buckets as K. The
answers are OK, EXISTS, OK and OK, and K and J both go to the east side,
which holds fewer keys.

Op served past a pending insert (finding N5)
---------------------------------------------

Without the bucket stall, RDMA LOOKUP K accepted right after TCP INSERT K
read the tag before the commit and answered NOT_FOUND. Bench case: TCP
INSERT K and RDMA LOOKUP K in the same cycle, and again with the lookup
one, two and three cycles later. Each lookup must answer OK with the new
context, and the bench records its latency for the contended bound.

Insert without a free slot
--------------------------

With the slot stall removed and one slot per bank, the INSERT of key 2 on
bucket 1 reserved while an INSERT on bucket 0 still held the only slot.
The RTL must hold an INSERT at arbitration while all eight slots are
taken. A reservation stays open until the partner bank answers, so the
bench opens many of them by keeping the partner busy. Bench case: fill
bank E1's queue with LOOKUPs whose east bucket is in E1 and whose west
bucket is in W1, then send sixteen INSERTs of new keys, one per cycle,
each with its west bucket in W0 (all different) and its east bucket in
E1. W0 answers each at once and E1 about eight cycles later, so W0 runs
out of slots. Every INSERT must be answered OK, and the tables must match
the reference afterwards.

Neighbour lock missing (finding N2)
-----------------------------------

Start with records 0, 1 and 2 in one fine list. DELETE of record 0 (the
head) starts its unlink, which reads record 1 to clear its previous link.
An UPDATE of record 1 issued in that cycle read the record the job held,
and its write-back would restore the old link or the job's write would
lose the update. The design locks the neighbour's bucket from its read to
its write-back. Bench case, as in N2: three keys of one bank armed with
the same delay, the middle one in another bucket, with an UPDATE of a
neighbour in each cycle from two before to six after the DELETE or
DISARM. The updated contexts must read back, and the other two records
must time out once each at their deadline.

Own lock taken at job start
---------------------------

Start with records 0, 1 and 2 in one fine list. With the record's bucket
locked only when its job starts, DELETE of record 0 (the head) and an
INSERT of a new key into the same bucket right behind it let the insert
reuse the deleted way and commit before the unlink. The unlink then found
a disarmed record and left the list pointing at it. Bench case: arm keys P
and Q with the same deadline in one list of one bank, DELETE P, and in the
next cycle INSERT a new key R whose less-loaded bucket is P's. R must be
answered OK, Q must time out once at its deadline, and R must never time
out.

Links taken from the op's read (finding N1)
-------------------------------------------

Start with records 0 and 1 in coarse slot 1. ARM of record 0 (same coarse
slot) moved it behind record 1, and a DELETE of record 1 read in the next
cycles used the links of its own read, made before the move. The unlink
then treated record 1 as the tail and lost record 0. The design reads the
links when the job starts. Bench case, as in N1 and for a re-arm: keys A
and B in one list, ARM A again with a deadline in the same slot and
DELETE B one cycle later, and also DISARM of two neighbours from both ports
in one cycle. A must time out once at its new deadline and B never.

Wheel chosen at the op (findings N3 and L5)
-------------------------------------------

With the wheel chosen from the pointers at the op's write-back, an ARM
with a deadline in the next revolution was answered while the pointer step
of the wrap was already queued. The step cascaded the coarse slot, and the
ARM then linked into that coarse slot behind it, a full revolution late.
The design chooses the wheel when the job links. Bench case, as in N3 and
L5: with the tick one short of a fine wrap, arm keys with delays 0 to 4 in
each of the twelve cycles around the wrap, once with the next coarse slot
empty and once with three records in it. Every timeout must arrive within
one tick of its deadline.

Detached list without registers
-------------------------------

Start with records 0 and 1 in coarse slot 1. At the wrap the step detached
the list, and a DELETE of record 0 (the detached head) unlinked it before
the first move. Without the detached registers the move would take the
deleted record. The design keeps the detached head and tail in registers,
and an unlink of a detached record updates them. Bench case: two keys of
one bank in the same coarse slot, and DELETE or DISARM of each of them in
each cycle from the wrap until the cascade ends. The remaining key must
time out once at its deadline and the removed one never.

Pointer step during a walk
--------------------------

Two ticks arrived in a row while record 2 was due in fine slot 1. A step
requested before the walk had expired it moved the pointer on and left the
record in its slot, due again only a revolution later. The design
requests a step only after the walk and with a free expiry-queue entry.
Bench case: arm six keys of
one bank with the same deadline, hold ``tmo_ready`` low from that tick for
three more ticks, then raise it. All six must time out once, with no
loss, and the bank's later timers must stay on time.

Findings for the specification
==============================

The models show the following points, which the interface specification
or the architecture plan should state.

1. The architecture plan (section Pipeline and latency) lets a younger
   event pass "the older waiting event" when the two share no bucket.
   That is not enough when more than one older event of the other port
   waits. The younger event must share no bucket, side by side, with any
   older event of the other port that has not issued.
2. The plan gives each bank eight pending-insert slots but does not say
   what happens when they are all taken. The arbiter must hold an INSERT
   while no slot is free. The model finds no deadlock with this rule, and
   none can arise at full size either, because a reservation waits only
   for the partner bank's answer to the same event, which never waits for
   a younger event.
3. The interface specification (sections Ordering and Timers) lets a
   timeout leave after a DISARM or DELETE if "its expiry had already
   begun", and says in Ordering that it leaves if the list manager expired
   the record "before the event reached it". The model shows a DISARM that
   reads the record armed, is answered OK, and is still followed by the old
   timeout, because the expiry job of that slot was requested first. We
   propose this rule: after an ARM, DISARM or DELETE of a key, at most one
   timeout of that key with the old deadline may still leave, and its
   deadline is not later than the bank's time when the event was answered.
   The reference model and the bench should accept exactly that.
4. The interface specification (section Timers) computes the deadline
   from "a bank whose time is t" without saying in which cycle. The model
   takes the bank's time in the cycle in which the ARM hands its job to
   the list manager, and queues the op's job ahead of a timer job
   requested in the same cycle. The link then never meets a deadline that
   its pointers have passed. The RTL should do the same, and the
   specification should name that cycle.
5. Because the record word has no spare bit, an unlink must compare its
   record with the heads and tails of its fine word, its coarse word and
   the detached registers to know which list it leaves. The interface
   specification (section SRAM words) already says that the head's
   previous and the tail's next links are not read, and this is
   consistent with it.
6. Outside the models, the context SRAMs are single-port, and an UPDATE's
   write-back in stage W can meet the context read of the next op in
   stage C on the same macro. The plan does not say which one waits. The
   RTL has to stall one of them, and the latency bound must allow for it.
