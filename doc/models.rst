===============
Protocol models
===============

Two Murphi models check the ordering protocol of the block. Both were
written before its RTL, and the pipeline model has since been brought to
the bank's RTL of review row D7. ``murphi/insert.m`` follows events at
message level through the issue stage, two banks, the commit bus and the
combiner. ``murphi/pipeline.m`` follows one bank cycle by cycle, with its
slot arbiter, op pipeline, pending-insert slots and list manager. Both are
built at the smallest size at which requests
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
bucket rule cannot hide the neighbour cases then. Records 0 and 1 share a
context SRAM, so a pass that needs both of them takes two slots. Time runs
from 0 to 3 without wrapping. The fine wheel has two slots and the coarse
wheel two.

An ARM whose deadline ``T`` lies 1 to ``FINE_WINDOW`` ticks after the
pointer ``P`` is linked into fine slot ``T mod 2``, and any other into
coarse slot ``T div 2``. A cascade moves the records of coarse slot
``T div 2`` into fine slot ``T mod 2``. At full size the window of 1 to
255 ticks stops one tick short of a fine revolution, so that a fine link
never lands in the slot at the pointer, whose walk may still be waiting.
With two fine slots the same rule gives a window of one tick
(``FINE_WINDOW`` = 1). A deadline one tick ahead goes to the other fine
slot, even across a coarse boundary (``P`` = 1, ``T`` = 2), and one two or
three ticks ahead goes to the coarse wheel. A window of two ticks is the
model's full revolution.

Two start states are checked:

- records 0, 1 and 2 armed with deadline 1, linked in that order in fine
  slot 1,
- record 2 armed with deadline 1 in fine slot 1, and records 0 and 1 with
  deadlines 2 and 3 linked in coarse slot 1, which is cascaded at the wrap
  to time 2.

Every rule is one clock cycle, and its decisions are taken from the
registers as they stand at the start of the cycle, as in the RTL. The
environment may queue one op, raise a tick, deliver a commit or release,
and take the head of the expiry queue in each cycle. Everything else
follows the RTL of the slot arbiter, the op pipeline and the list manager
(bank micro-architecture, sections Arbiter and List manager) cycle by
cycle, with no freedom left to the model. A slot's tag and context
accesses are made in the slot's own cycle. The RTL makes them one and two
edges later, but every slot keeps the same offset, so each SRAM sees the
same accesses in the same order and every read is used in the same cycle
as in the RTL. A pointer step takes effect at the end of its cycle.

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
   * - arbiter
     - one slot a cycle, to the first of: the write-back of the op in
       stage 2, the list manager, a commit, the head op. The manager asks
       in ACCESS when no op in stage 1 or 2 is on a bucket of its pass. The
       head op is held while the manager is in ACCESS, and while its bucket
       has a pending insert, an op in stage 1 or 2 or a list-manager lock,
       or while an INSERT finds no free pending slot or a job op no job
       entry left
   * - stage 1
     - the op has read the tag and the hit record in its slot. An INSERT
       takes the lowest free way and the pending-insert slot.
   * - stage 2
     - answer, write-back and job request. An UPDATE writes the whole
       record word from its own read and a DELETE writes the tag, both in
       this cycle's slot. ARM, and DISARM or DELETE of an armed record,
       queue a job with the armed bit and deadline as read and the bank
       time of this cycle (``applied``). The ARM deadline is that time plus
       ``d + 1``.
   * - job queue
     - two entries. The RTL's four cannot be filled by two ops.
   * - list manager
     - the RTL's sequencer state by state, with its access engine of three
       entries (the subject R, and its neighbours P and N or the head H of
       its new list)
   * - wheel
     - owes work while the pointer lags the time, a walk is pending or the
       detached list is not empty. Its units are moves, expiries and
       steps, in that order.
   * - expiry queue
     - one entry, taken by the environment at any time

The units run through these states of the sequencer. Each ACCESS is a pass
of the access engine, which reads or writes one record per context SRAM in
a slot and takes records on one way in successive slots. ACCESS_HOLD
follows the last pass of each sequence, and a read's data are used in the
state after it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - unit
     - states
   * - unlink
     - IDLE takes the job, locks R's bucket and reads both wheel words at
       the old deadline. A pass reads R. UNLINK_DECIDE compares R with the
       heads and tails of those words and of the detached registers, and
       ends the job if R is no longer armed. Else P and N are locked and
       read. UNLINK_WRITE writes the wheel word or the detached registers,
       and a pass writes ``P.next``, ``N.prev`` and R disarmed.
   * - arm
     - For a record that the op saw armed, the unlink without the write of
       R. The new list's wheel word is read in the last cycle before
       LINK_WAIT (UNLINK_DECIDE when R was found disarmed, the ACCESS_HOLD
       of the write pass, or LINK_START after an UNLINK_WRITE that wrote a
       wheel word with no pass to follow). LINK_WAIT locks and reads the
       head H, LINK_WRITE writes the wheel word with R as its head, and a
       pass writes R (armed, deadline, ``next = H``) and ``H.prev = R``.
       For a record that the op saw disarmed, IDLE goes to LINK_START, and
       R is read together with H.
   * - move
     - IDLE locks the detached head R and a pass reads it. MOVE_DECIDE
       makes ``R.next`` the detached head and reads the fine word at
       ``T mod 2``, and R is linked there as in an arm.
   * - expiry
     - IDLE reads the fine word at the pointer. EXPIRE_HEAD ends the walk
       if the slot is empty, else locks its head R and notes whether a
       queued job claims R. A claimed expiry gives way in its first ACCESS
       cycle. Otherwise a pass reads R, EXPIRE_DECIDE pushes the expiry and
       writes the fine word, and a pass writes R disarmed.
   * - slow step
     - One cycle in IDLE. The pointer advances and EXPIRE_HEAD starts the
       walk of the new slot, or at a fine wrap STEP_WAIT moves the coarse
       word of the new coarse pointer into the detached registers and
       clears it.
   * - fast step
     - No cycle of the manager. The pointer advances into a slot known to
       be empty, with no walk, beside any state and beside a job that
       starts in the same cycle. A wrap is never fast.

The locks are the RTL's seven. Each queued job locks its record's bucket
from the cycle after its op's stage 2. The list manager takes its own lock
on the subject's bucket when a job starts, or in the cycle before the read
pass of a move or expiry, and drops it in the ACCESS_HOLD after the last
write. It takes a neighbour lock (P, N or H) in the cycle before the
neighbour's read pass and drops it at the grant of the neighbour's write.
The arbiter sees a lock from the cycle after the one in which it is taken
or dropped.

Jobs and the wheel take turns by the RTL's signed credit, counted in
cycles. While the wheel owes work the credit goes up by one in each cycle
of a job, and down by one in each cycle of a wheel unit that started ahead
of a waiting job, or of any wheel unit while the credit is above zero. The
RTL holds it at 63 and the model at 1, which still gives the wheel a unit
after every job and keeps the run inside its time limit. In IDLE the job at the
queue head starts unless the credit is above zero and the wheel has a
move, a walk or an owed step, including a step that waits for the pause
after the last step or is being taken fast. An expiry that gives way
keeps the credit, and the walk waits until a job has left the queue.

A step needs a backlog, no walk or cascade under way, room in the expiry
queue and two registers clear. ``step_clash`` holds the step when, in the
cycle before, a queued ARM, the ARM being queued or the ARM under way was
due at the pointer plus one. The ARM under way drops out in the
ACCESS_HOLD of its last write pass. ``stepped`` holds the step in the
cycle after every step.

The fine word one slot ahead of the pointer is read in ACCESS, in the
ACCESS_HOLD of a read pass, in LINK_WAIT and in EXPIRE_HEAD, while the
pointer is even (no wrap ahead) and the slot is not already known to be
empty. If the word read is empty, the slot is known to be empty from the
next cycle on, until a step or a cycle of UNLINK_WRITE, LINK_WRITE or
EXPIRE_DECIDE, in which the RTL raises the fine write strobe.

What it checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - list shape
     - Whenever the manager is in IDLE, every list runs from its head to
       its tail with consistent previous and next links, every armed
       record is in exactly one list, and no disarmed record is in a list.
       A record in fine slot ``s`` has ``T mod 2 = s`` and ``T`` not before
       ``P``, and ``T = P`` only while the walk is pending. A record in
       coarse slot ``c`` has ``T div 2 = c`` with ``c`` after the coarse
       pointer, and a detached record has ``T div 2`` equal to the coarse
       pointer.
   * - data
     - every valid record holds the context of its last UPDATE or commit
   * - half-written records
     - no op reads, and no commit writes, a record that the manager has
       read and not yet written back
   * - expiry
     - A record leaves only while armed and never before its deadline. It
       leaves with the deadline of its last ARM, or with an older deadline
       that had been reached when a later ARM, DISARM or DELETE of the
       record was applied, and then at most once. This is the rule of the
       interface specification, section Ordering.
   * - waits
     - No op issues on a bucket that a waiting pass is about to read or
       write, and every pass is granted within two slots of asking, the
       RTL's assertion that a pass waited more than two slots.
   * - arm link
     - no ARM job links its record at or behind the pointer, and no record
       is linked in front of itself
   * - the list manager's assertions
     - A record's deadline does not change before its job, and its timer
       state only through an expiry that the ordering rule allows. A record
       that the op saw disarmed is not armed before its arm. A record of the
       cascade belongs to the coarse slot at the pointer, and a record in
       the walked slot is due. No lock is left after its unit, and neither
       the job queue nor the expiry queue overflows.
   * - turns
     - While the wheel has a move, a walk or an owed step that is not being
       taken fast, two jobs never start one after the other without a wheel
       unit between them, unless the first started with the credit below
       zero. The credit never goes below -16, the RTL's bound (a turn that
       starts at 1 and runs a move of 17 cycles).
   * - every armed record leaves
     - once the time and the pointer reach 3 and all is idle, no record is
       armed in the reference
   * - deadlock
     - ops, jobs and wheel work all finish and the pointer catches up with
       the time

Its covers show that the model reaches an unlink of a middle record and of
a record in the detached list, an op reading a neighbour while its
neighbour is unlinked, an op held by a neighbour lock, a job waiting for
an op in flight, the head op held while the manager waits for its slot,
an op write-back taking the slot the manager asks for, a pass granted
after two slots, records on one way taking two passes, a restart of an
armed record, an ARM of a disarmed record reading it with the head of its
list, an ARM linked into the coarse wheel, an ARM linked into the fine
wheel across a coarse boundary, a cascade that moves a record in front of
another, an INSERT committed into a way freed by DELETE, ticks waiting in
the backlog, a full expiry queue holding the walk, the wheel going ahead
of a waiting job, a turn taking the credit below zero, a job held while the
step pauses, an expiry giving way to a job on its record, an old deadline
leaving after an event applied once it was due, a step held by an arm due
at the next pointer, and a fast step beside a job.

What it leaves out
------------------

The tag word holds only a valid bit per way, so the quotients, the
expiry's tag read and the answers' contents are not in the model. The
fine wheel wraps once and the coarse wheel not at all, so backlog
saturation, ``TICK_LOST``, the limits of an ARM and the RANGE answer are
not in the model, nor are the other subtable's deadlines. There is one
pending-insert slot and one expiry-queue entry. A commit frees its pending
slot in its own cycle, where the RTL frees it one cycle later, which only
lets an op on the bucket issue sooner. The model clears the deadline and
links of a record that is disarmed, which the RTL leaves as they were,
and the reference's deadline of a disarmed record, since nothing reads
them. It reads the wheel words where the RTL uses the copies it
registered from its reads. Only the list manager writes the wheels, one
unit at a time, so the copies hold the same words.

The model has the RTL's cycles but not its sizes, so it checks the
two-slot grant of a pass and no more of the bound of 280 + 48n cycles on
lateness or of the 28 cycles of a job. With two ops a job stream ends
after two jobs, so no run can show a wheel starved by jobs or a pass
starved by ops. The model checks the bounded forms of both rules instead:
a wheel with work waits for at most one job beyond an overrun, and a pass
is granted within two slots. For the same reason the wheel never has
credit while both jobs wait, so the walk finds at most one queued job,
and an expiry gives way only to the job at the head of the queue. Two ops
are enough for every collision of two events that the design review
lists. With an earlier list manager a third op had not finished after five
minutes and six million states, and this model is larger.

The credit is held at 1 to bound the run. A turn of the wheel then ends
after one unit, so the model never runs two wheel units ahead of a
waiting job. With a top of 3 and those deadlines kept, the model had
877,888 states and took 258 to 274 seconds with both verifier threads on
one core, most of it in rumur's liveness pass, too close to the limit of
300 seconds. The top of 1 and the cleared deadlines bring it to 735,525
states (see `Results`_).

Decisions
---------

- An op is in flight on its bucket from its tag read to the end of its
  write-back stage, both included, so ops on one bucket enter the pipeline
  at least three cycles apart.
- The ARM deadline and the time at which an op is applied are both taken
  from the bank's time in stage 2, the cycle that queues the job. While
  the backlog is above zero that time lies after the pointer, so the
  deadline lies at least two ticks after it, and an ARM in the pipeline
  can never be due at the next pointer. An ARM queued in the same cycle
  as a step is checked in the next cycle, which the pause after every
  step allows.
- The expiry takes its claim from the queue in EXPIRE_HEAD and gives way
  in its first ACCESS cycle. A job queued later never claims. Such a job
  was applied at a time at or after the pointer, which is the record's
  deadline, so the specification lets the timeout leave. The model checks
  this rather than assumes it.
- The unlink finds out whether its record is a head or a tail by
  comparing it with the heads and tails of the fine word at ``T[7:0]``, the
  coarse word at ``T[13:8]`` and the detached registers, because the record
  word has no spare bit to say which list holds it.
- Records are linked at the head of their list, and an expiry or a move
  does not rewrite the next record, because the previous link of a head is
  not read.
- A walk ends only when EXPIRE_HEAD finds its slot empty, so after the
  expiry of the slot's tail it needs one more look, with room in the
  expiry queue, before the next step.

Results
=======

These are the figures of one ``make model`` run on this host, with both
verifier threads of every run on one core (``MURPHI_PIN="taskset -c 12"``).
The pipeline model follows the list manager of review row D7.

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
     - 74
     - no error
   * - ``murphi-pipeline``
     - 735,525
     - 1,879,894
     - 235
     - no error
   * - ``murphi-insert-head-only-pass``
     - 76,105
     - 112,220
     - 1
     - order error
   * - ``murphi-insert-free-pass``
     - 30,953
     - 32,936
     - 0
     - order error
   * - ``murphi-insert-single-credit``
     - 2,275
     - 2,269
     - 0
     - queue overflow
   * - ``murphi-insert-late-commit``
     - 1,486,680
     - 4,435,225
     - 63
     - RDMA liveness
   * - ``murphi-insert-no-release``
     - 1,784,960
     - 5,514,810
     - 84
     - liveness
   * - ``murphi-insert-no-bucket-stall``
     - 1,031,475
     - 2,807,940
     - 24
     - wrong response
   * - ``murphi-insert-no-slot-stall``
     - 290,445
     - 583,244
     - 4
     - slot overflow
   * - ``murphi-pipeline-no-neighbour-lock``
     - 106,718
     - 255,656
     - 4
     - half-written read
   * - ``murphi-pipeline-late-own-lock``
     - 93,521
     - 210,170
     - 3
     - half-written commit
   * - ``murphi-pipeline-links-from-op``
     - 458,208
     - 1,177,214
     - 18
     - list shape
   * - ``murphi-pipeline-wheel-at-op``
     - 359,004
     - 936,426
     - 14
     - list shape
   * - ``murphi-pipeline-no-detached-registers``
     - 369,472
     - 961,050
     - 15
     - list shape
   * - ``murphi-pipeline-step-during-walk``
     - 96,400
     - 229,612
     - 3
     - list shape
   * - ``murphi-pipeline-step-past-due-arm``
     - 354,894
     - 918,997
     - 14
     - arm linked at the pointer
   * - ``murphi-pipeline-back-to-back-steps``
     - 425,668
     - 1,104,763
     - 17
     - arm linked at the pointer
   * - ``murphi-pipeline-no-expiry-claim``
     - 323,752
     - 842,708
     - 13
     - old deadline after an earlier event
   * - ``murphi-pipeline-no-head-hold``
     - 32,812
     - 63,511
     - 1
     - pass waited three slots
   * - ``murphi-pipeline-full-fine-window``
     - 384,430
     - 1,001,479
     - 15
     - early expiry
   * - ``murphi-pipeline-no-turns``
     - 181,646
     - 461,474
     - 8
     - wheel passed twice
   * - ``murphi-pipeline-turn-without-pause``
     - 188,699
     - 476,937
     - 8
     - wheel passed twice
   * - ``murphi-pipeline-link-read-before-write``
     - 196,132
     - 494,755
     - 8
     - record linked in front of itself

The seconds are the verifier's own count, which includes the liveness
pass. The whole target took 15 minutes 26 seconds. Neither full model
found an error with every rule in place. Each run with a rule removed
fails with the error listed, so each rule is needed at the size modelled.
The pipeline model leaves about a minute below the limit of 300 seconds.
Two pairs of pipeline runs share an error message, with different traces
(see `Counterexamples and bench cases`_). A step with no check and a step
right after a step both pass an ARM that is due, and both turn rules guard
the same property.

.. list-table:: Rules of the pipeline model and their runs
   :header-rows: 1
   :widths: 26 44 30

   * - constant
     - rule
     - run with the rule removed
   * - ``NEIGHBOUR_LOCK``
     - a job locks a neighbour's bucket from the cycle before its read pass
       to the grant of its write
     - ``no-neighbour-lock``
   * - ``OWN_LOCK_AT_REQUEST``
     - a queued job locks its record's bucket
     - ``late-own-lock``
   * - ``LINKS_AT_START``
     - a job reads the links when it starts
     - ``links-from-op``
   * - ``WHEEL_AT_LINK``
     - an ARM chooses its wheel when it links
     - ``wheel-at-op``
   * - ``DETACHED_REGISTERS``
     - an unlink of a detached record updates the detached registers
     - ``no-detached-registers``
   * - ``STEP_AFTER_WALK``
     - a step, fast or slow, waits for the walk
     - ``step-during-walk``
   * - ``STEP_CHECK``
     - a step waits while a queued, pushed or running ARM is due at the
       next pointer
     - ``step-past-due-arm``
   * - ``STEP_SPACING``
     - no step in the cycle after a step
     - ``back-to-back-steps``
   * - ``EXPIRY_CLAIM``
     - an expiry gives way to a job on its record applied before its
       deadline (1), to no job (0) or to any job on its record (2)
     - ``no-expiry-claim`` (0)
   * - ``HOLD_HEAD``
     - the head op is held while the list manager is in ACCESS
     - ``no-head-hold``
   * - ``FINE_WINDOW``
     - fine links lie 1 tick ahead (2 in the failing run)
     - ``full-fine-window``
   * - ``TURNS``
     - the wheel goes ahead of waiting jobs while it has credit
     - ``no-turns``
   * - ``STEP_PAUSE_TURN``
     - the wheel's turn counts a step that waits for the pause after the
       last step or is taken fast
     - ``turn-without-pause``
   * - ``LINK_READ_AFTER_WRITE``
     - the new list's wheel word is read after the unlink's wheel write
     - ``link-read-before-write``
   * - ``EARLY_LOCK``
     - a pass locks its buckets as it enters ACCESS, not at its grant
     - none, see below

We also ran these variants by hand, with the same flags and pinning:

.. list-table::
   :header-rows: 1
   :widths: 50 16 10 24

   * - variant
     - states
     - seconds
     - result
   * - expiry gives way to any job on its record (``EXPIRY_CLAIM`` = 2)
     - 795,671
     - 243
     - no error
   * - locks taken at the grant (``EARLY_LOCK`` = 0)
     - 735,525
     - 240
     - no error
   * - locks taken at the grant, and the head op not held
     - 32,812
     - 1
     - pass waited three slots
   * - a stricter expiry check, with no old deadline after an answer
     - 48,297
     - 2
     - old deadline after an earlier event

The first shows that giving way to a job applied after the deadline is not
needed for safety. It only makes the timeout later, or lets the job remove
it. The second gives the same states as the full model, because no op
issues while a pass is in ACCESS, so the lock of a waiting pass holds back
nothing. That is why no failing run clears ``EARLY_LOCK``. The third shows
that the hold of the head op does the work that the early lock did in the
earlier model. The fourth shows that the design relies on the allowance of
the specification. Its trace is a DELETE of record 0 applied at time 1 in
the cycle in which the walk of slot 1 picked record 0. The job of the
DELETE does not claim the record, and the timeout with deadline 1 leaves
after the DELETE has been answered.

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
An UPDATE of record 1 issued in the cycle after that read took the record
the job held, and its write-back would restore the old link or the job's
write would lose the update. The design locks the neighbour's bucket from
the cycle before its read pass to the grant of its write. Bench case, as in N2: three keys of
one bank armed with the same delay, the middle one in another bucket,
with an UPDATE of a neighbour in each cycle from two before to six after
the DELETE or DISARM. The updated contexts must read back, and the other
two records must time out once each at their deadline.

Own lock taken at job start
---------------------------

Start with records 0, 1 and 2 in one fine list. With the record's bucket
locked only when its job starts, DELETE of record 0 (the head) and an
INSERT of a new key into the same bucket right behind it let the insert
issue in the cycle in which the unlink started, and reserve the deleted
way. The unlink read record 0 in its first pass, and the commit then wrote
the new record over it. The unlink's write of record 0 would have put the
old record back, disarmed, over the new one. Bench case: arm keys P
and Q with the same deadline in one list of one bank, DELETE P, and in the
next cycle INSERT a new key R whose less-loaded bucket is P's. R must be
answered OK, Q must time out once at its deadline, and R must never time
out.

Links taken from the op's read (finding N1)
-------------------------------------------

Start with records 0, 1 and 2 in one fine list. DELETE of record 1 and
DELETE of record 2 were answered one cycle apart, and the second op read
record 2 while the unlink of record 1 was still queued, so its links named
record 1 as the previous record. The unlink of record 1 then linked record
2 to record 0. Taking the links of its op's read, the unlink of record 2
made record 1, already removed, the tail of the list. The design reads the
links when the job starts. Bench case, as in N1 and for a re-arm: keys A
and B in one list, ARM A again with a deadline in the same slot and
DELETE B one cycle later, and also DISARM of two neighbours from both ports
in one cycle. A must time out once at its new deadline and B never.

Wheel chosen at the op (findings N3 and L5)
-------------------------------------------

Start with record 2 due at 1 in fine slot 1 and records 0 and 1 in coarse
slot 1. After the walk of slot 1, an ARM of record 2 with deadline 3
reached stage 2 at pointer 1 and chose the coarse wheel (two ticks ahead).
The step to 2, a wrap, ran in the same cycle and cascaded coarse slot 1.
The ARM then linked into that slot behind the cascade, a full revolution
late. Chosen at the link, from pointer 2, the record goes to fine slot 1.
Bench case, as in N3 and L5: with the tick one short of a fine wrap, arm
keys with delays 0 to 4 in each of the twelve cycles around the wrap,
once with the next coarse slot empty and once with three records in it.
Every timeout must arrive within one tick of its deadline.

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

Start with records 0, 1 and 2 due at 1 in fine slot 1. Two ticks arrived,
and the second step was taken while the walk of slot 1 was still pending.
The pointer moved on and left the three records in their slot, due again
only a revolution later. The design steps only after the walk and cascade,
and with a free expiry-queue entry, and this holds for fast steps as well.
Bench case: arm six keys of one bank with the same deadline, hold
``tmo_ready`` low from that tick for three more ticks, then raise it. All
six must time out once, with no loss, and the bank's later timers must
stay on time.

Step past the running arm
-------------------------

Start with record 2 alone in fine slot 1, due at 1. DISARM of record 2
left slot 1 empty, and the read-ahead marked the slot empty. ARM of record
2 with delay 0 (deadline 1) then read the record together with the empty
slot's word, and a tick arrived during that pass. Without the step check,
a fast step moved the pointer to 1 in the ACCESS_HOLD of the pass, and
LINK_WRITE linked the record into slot 1 at the pointer, behind its walk,
so the record would be left a revolution late. The check holds the step
while the ARM under way is due at the next pointer, up to its last write
pass. An ARM of an armed record cannot show this, because its unlink
writes a wheel word, which ends what the read-ahead knew. Bench case: a
key alone in its fine slot, due at the next tick, is disarmed and armed
again with delay 0, and a tick arrives during the ARM's job. It must time
out once, at its new deadline.

Fast step followed by a wrap
----------------------------

Start with record 2 due at 1 in fine slot 1 and records 0 and 1 in coarse
slot 1. DELETE of record 2 emptied slot 1, which the read-ahead then knew
to be empty. An ARM of record 1 applied at time 1 (deadline 2) was queued
meanwhile, and a second tick arrived. A fast step to 1 ran in the first
cycle after the unlink, while the wheel's turn held the ARM. Without the
pause after a step, the wrap step to 2 followed in the next cycle, ahead
of the queued ARM because the wheel had credit, and passed it, since the
registered check had compared its deadline with pointer 1. The cascade
took record 1 into the detached list, and its ARM then linked it with
deadline 2 at pointer 2. Bench
case: at a full-size pointer of ``{c, 254}`` with fine slot 255 known to
be empty and a backlog of two, an ARM due at ``{c + 1, 0}`` is queued
behind a job. It must time out once, at its deadline.

Expiry without the claim
------------------------

Start with record 2 due at 1 in fine slot 1 and records 0 and 1 in coarse
slot 1. DELETE of record 1 and DELETE of record 2 were both answered at
time 0. A tick arrived while the unlink of record 1 ran, so the wheel had
earned credit by its end. It stepped to 1 ahead of the queued unlink of
record 2 and walked slot 1. The walk picked record 2, whose job had been
applied at time 0, before its deadline of 1. Without the claim the expiry
read record 2 and sent its timeout after the DELETE had been answered,
which the specification forbids. The design lets the expiry give way to
that job. Bench case: DELETE and DISARM of the head of the slot due at the
next tick, in each cycle from two before the tick to six after it, behind
a long re-arm of another record of the bank so that the tick arrives
while the job waits. Every event answered before the tick must stop the
timeout. An event answered at or after the tick may be followed by the
timeout with the old deadline, once.

Head op not held while a pass waits
-----------------------------------

Start with record 2 due at 1 in fine slot 1 and records 0 and 1 in coarse
slot 1. A tick arrived, and the step to 1 started the walk. In the cycle in
which the walk picked record 2, an UPDATE of record 0 issued on the same
bucket, so the expiry's read pass waited for it. Without the hold of the
head op, an UPDATE of record 1, in the other bucket, issued in the first
cycle of that wait, and its write-back took the third slot, for which the
pass was asking. The pass waited three slots, one more than the job counts
of the bank micro-architecture (section List manager) allow, and the RTL
asserts that no pass waits longer than two. With the hold, taking the locks
at the grant instead of as the pass enters ACCESS changes no run (see
`Results`_). Bench case: UPDATEs to one bank at one op per cycle, every
other one on the bucket of a record due at the next tick and the rest on
other buckets, in each alignment to the tick. No assertion may fire, and
the timeout must leave within the bound.

Fine window of a full revolution
--------------------------------

Start with record 2 due at 1 in fine slot 1. An ARM of record 2 with
delay 0, answered at time 2 (deadline 3), queued its job in the cycle of
the step to 1. The walk expired record 2 first. The job then found it
disarmed and, with a window of two ticks, linked it into slot 1, the slot
at the pointer, whose walk was still pending because a walk ends only on
an empty slot. The walk expired it again at 1, two ticks early. Bench case: a storm of ARMs with deadlines 248 to 262
ticks after the pointer on one bank, with ticks 4 cycles apart. No timeout
may come before its deadline.

Jobs without turns
------------------

Start with record 2 due at 1 in fine slot 1. DELETE of record 2, a tick
during its unlink, then DELETE of record 1. The step to 1 was ready, but
both unlinks ran before it. Two ops give no longer wait, so the model
shows the second job passing the wheel, not the starvation that a steady
job stream brings. Bench case: the ``test=tmoflood`` stream at one job in
12 cycles to one bank, which fails without the turns (a timeout 1,661 cycles
after its tick on the list manager before change C8, run 026).

Turn without the paused step
----------------------------

Start with record 2 due at 1 in fine slot 1. DELETE of record 2 emptied
the slot, which the read-ahead then knew to be empty, and two ticks
arrived during the unlink. A DELETE of record 1 was queued meanwhile. A
fast step to 1 ran in the last cycle of the unlink, so in the next cycle
the step to 2 waited for the pause after a step. With a turn that counts
only work that can start, the queued unlink started in that cycle, and the
wheel waited behind both jobs. The earlier model passed without this
rule and never reached the job held while the step pauses. Bench case: as for the
turns, the ``test=tmoflood`` stream, whose timeouts must stay within the
bound.

Link word read before the unlink's write
----------------------------------------

Start with record 2 alone in fine slot 1, due at 1. An ARM of record 2
with delay 0 keeps its deadline, and so its list. The unlink found record
2 both head and tail of slot 1 and wrote the slot empty in UNLINK_WRITE.
With the new list's wheel word read in that same cycle, the link saw the
word from before the write, which still held record 2, and linked the
record in front of itself. The design reads the word in LINK_START, the
cycle after the write. Bench case: a key alone in its fine slot armed
again with the same deadline, and a key alone in its coarse slot armed
again with another deadline in the same slot. Each must time out once, at
its new deadline.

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
3. The interface specification (section Ordering) lets an old deadline
   leave once after an ARM, DISARM or DELETE has been answered, only if
   that deadline had been reached when the event was applied. The model
   checks exactly this rule, and the bank uses it. An expiry gives way
   only to a job whose op was applied before the record fell due, so a
   DELETE applied in the cycle of the deadline's step is answered and
   then followed by the timeout. With a stricter check that allows no old
   deadline after the answer the model fails in that case (see
   `Results`_). Giving way to jobs applied later is not needed for the
   rule, and the model passes with and without it.
4. The interface specification (section Timers) computes the deadline
   from "a bank whose time is t" and reads ``t`` "when the ARM is applied
   to the record". The model takes that time in the cycle in which the op
   queues its job, for the deadline and for the claim alike. An ARM still
   in the pipeline is then never due at the next pointer, so the step
   check needs only the queued, the pushed and the running ARMs, and a
   job queued after the walk picked its record never needs to claim it.
   The RTL does the same (``job.applied`` and ``target`` come from
   ``bank_time`` in one cycle).
5. Because the record word has no spare bit, an unlink must compare its
   record with the heads and tails of its fine word, its coarse word and
   the detached registers to know which list it leaves. The interface
   specification (section SRAM words) already says that the head's
   previous and the tail's next links are not read, and this is
   consistent with it.
6. The context SRAMs are single-port, and an UPDATE's write-back can meet
   the context read of a later op on the same macro. The plan does not
   say which one waits. The RTL gives every cycle one slot owner, and the
   write-back takes its slot ahead of the list manager, a commit and the
   head op (bank micro-architecture, section Arbiter). The pipeline model
   now arbitrates the slots in the same way.
7. The step check of the list manager needs all of its parts. The ARM
   under way must be compared as well as the queued and pushed ones,
   because a fast step can run beside its link, and no step may follow
   a step in the next cycle, because the check is registered. No
   testbench run fails without the pause, and the model gives a case for
   each (sections `Step past the running arm`_ and
   `Fast step followed by a wrap`_). The ARM under way may leave the check
   in the ACCESS_HOLD of its last write pass, as the RTL does.
8. No op may issue while a pass of the list manager waits for its slot,
   or a write-back of that op can take the slot that the pass asks for
   (section `Head op not held while a pass waits`_). The bound on lateness
   depends on the grant within two slots, and the RTL checks it with an
   assertion. The RTL holds the head op while the manager is in ACCESS.
   With that hold, the locks that a pass takes as it enters ACCESS change
   no run of the model against locks taken at the grant, although the bank
   micro-architecture (section Locks) still gives the early lock as what
   keeps an op stream from holding a pass.
9. The wheel word of the new list must be read after the wheel write of
   the unlink, which the RTL does in LINK_START, one cycle after
   UNLINK_WRITE (section `Link word read before the unlink's write`_). The
   bank micro-architecture (section List manager) says that only an
   UNLINK_WRITE that writes a wheel word leads through LINK_START. The RTL
   also goes through it for an ARM of a record that the op saw disarmed,
   which reads the wheel word there before it reads the record and the
   head together.
10. The wheel's turn must also hold a job while its owed step waits for
    the pause after the last step or is taken fast. A fast step can run in
    the last cycle of a job, and a job that starts in the pause then passes
    the wheel (section `Turn without the paused step`_).
