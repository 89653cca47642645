============
Verification
============

The block is verified at its top level by one self-checking testbench,
``tb/xcm_tb.sv``, against a transaction-level reference model in Python,
``model/xcm_model.py``. Both were written from the interface specification
and the plan, not from the RTL. The model applies events in acceptance order
and predicts every response. A generator, ``model/gen_cases.py``, turns each
run's scenario into a step file ``tests/cases/RUN.hex``, and the testbench
replays it against the design. Everything the model cannot know in advance
(bank time, the cycle a timeout leaves) is checked by the testbench at run
time against tick counts that it derives from ``TICK_PERIOD`` and the cycle
count.

The bank partition has no bench of its own. It is tested where it stands, in
all eight copies, by the top's runs.

Reference model
===============

The model holds the table as two sides of four banks, each with 256 buckets
of four ways. Both hashes and their inverses are implemented as the
specification gives them, so the generator can pick keys that land on a
chosen bank, bucket and quotient, and keys that share both buckets of another
key. An INSERT that misses goes to the side whose bucket holds fewer keys,
the west side on a tie, and to the lowest free way. Every opcode and status
is modelled, including the slice returned with each status.

Bank time is not visible at the ports, so by default the model leaves the
deadline of an ARM open and answers RANGE only for ``d = 16383``, which is
refused at any backlog. The generator can pass a known backlog (4,095 once a
bank has saturated) or mark an ARM whose backlog is unknown, in which case
RANGE is accepted as an alternative answer. For the unit tests the model can
also run timed, with a time, pointer and backlog per bank, expiring records as
the pointers pass their deadlines and dropping ticks at a full backlog.

``tests/test_model.py`` checks the model with pytest: the hash examples of the
specification, the inverse hashes on 2,000 random keys, the d-left choice and
its alternation, FULL, every opcode on a hit and a miss, illegal opcodes, the
response and timeout layouts, and the timer rules (deadline, wrap, disarm,
delete, re-arm, RANGE with and without a backlog, saturation and lost ticks).
To see the tests fail, we ran a copy with the west hash example changed by
one bit (``0x421912CF``), and ``test_hash_examples`` failed while the other 28
tests passed.

Step files
==========

Each line of a step file is one 512-bit step in hexadecimal, and the first
line is a comment that names the generator. An event step carries a TCP
event, an RDMA event or both, with the response the model expects for each.
Control steps set stalls and idle gaps, access registers, apply resets, wait
for responses or timeouts, calibrate the tick grid and align the next event
with a tick. The fields are packed by ``Case.add`` in the generator and
unpacked by ``unpack_event`` and ``run_steps`` in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 511 to 504
     - step kind
   * - 503 to 496
     - flags (TCP event present, RDMA event present, no random gap before it)
   * - 495 to 432
     - two 32-bit parameters of a control step
   * - 431 to 416
     - a 16-bit parameter, or the latency class of each event of an event step
       (TCP in bits 423 to 416, RDMA in bits 431 to 424)
   * - 415 to 320, 315 to 278
     - TCP event and its expected status, armed bit, context, bank and RANGE flag
   * - 277 to 182, 177 to 140
     - RDMA event and its expectation

The two built-in tests ``rob_east`` and ``older_odd`` have no step file. The
testbench makes their events itself and predicts the answers from a small
model of bucket loads, which applies the d-left choice, FULL and the LOOKUP
and INSERT answers in acceptance order. Keys on chosen buckets come from the
inverse hashes, which these tests first check on 100 random keys.

How the testbench checks
========================

The testbench samples every handshake at the rising edge and changes its
inputs at the falling edge. A step with two events is presented only when
both ready signals are high, so both are accepted in one cycle and the
acceptance order is the model's order. A single event is held against a low
ready. Idle gaps between steps and stalls of ``tcp_rsp_ready``,
``rdma_rsp_ready`` and ``tmo_ready`` are drawn from a seeded generator
(``+seed=N``), since they do not change the expected responses.

Responses are matched to events per port in order and then checked in global
acceptance order. Every field is compared: status, key, context and the slice
rules (zero for NOT_FOUND, FULL and ILLEGAL, the present record for EXISTS and
RANGE). An event of latency class 3 has passed a stalled older event of the
other port and waits for nothing, so its response must be valid within the
uncontended bound of 13 cycles. An event of latency class 4 waited only for
an entry of its own reorder buffer, so its response must be valid within 13
cycles of the transfer of the response before it on its port. The deadline
of a record is tracked by the testbench from the ARM answers it has seen,
and the armed bit is checked
wherever the timer cannot have run out yet, or has already left on the timeout
port. A response that no
event is waiting for, a valid that falls or data that changes before the
transfer, and an unknown bit on a valid response all fail the run.

Timers are checked in cycles. An ARM accepted at edge ``c`` with delay ``d``
must not time out before edge ``c + d * (TICK_PERIOD + 1)``, a timeout must
match an armed timer by key and deadline, and no timer may leave twice. A
timeout of a timer that was disarmed, deleted or re-armed is accepted only if
its deadline could have passed before the event that removed it. At the end
of each drain every timer whose deadline has surely passed must have left.

Runs that need exact tick timing first calibrate a tick grid. The testbench
sends ``TICK_PERIOD + 2`` ARMs on one key, each a whole number of periods plus
one cycle after the last, so that together they cover every phase of a tick.
The deadlines they return fix the edge at which bank time steps for an
uncontended event, to the cycle. With the grid, the testbench checks that
every later deadline equals ``t + d + 1`` for a bank time ``t`` between the
event's acceptance and its response, places events in chosen cycles around a
fine-wheel wrap, and checks that a timeout is presented by the end of the tick
after its deadline. It allows 8 cycles for the expiry pipeline and 12 more for
each other timeout presented since the deadline and for each record that the
wrap before the deadline moved from the coarse wheel, because the list
manager handles these one at a time.

Register accesses follow the four-phase handshake from the ``reg_clk``
side. A monitor checks that ``reg_ack`` rises only while ``reg_req`` is high,
falls only after ``reg_req`` has fallen, stays low during ``reg_rst_n``, and
that read data holds from the rise of ``reg_ack`` until ``reg_req`` falls.
The counters are compared with the testbench's own counts of accepted events,
transferred timeouts and FULL answers.

During ``rst_n`` the event ready signals must be low from the first edge after
the assertion, and response and timeout valids from the second. After the
release both event ports must open within 400 cycles, and the next event is
already waiting on its port, so it is accepted in the first ready cycle.
Every run starts with both reset pins high at time 0. They fall a quarter
cycle later, before the first clock edge, and are held for their minimum
lengths. The falling edge is needed because the synchronizer flops clear on
it in simulation, and a pin held low from time 0 would leave them at their
random start values until the first edge. No output is judged before the
reset has acted.

Runs
====

The runs are listed in ``tb/runs.txt`` by their plusargs. Sign-off takes the
first twelve, which is as many as it allows. A built-in test either
runs alone (``+test=rob_east``, handy for debugging) or follows the steps of
another run, named with ``+also=NAME``. In the second case the testbench
first finishes and checks the steps as usual. It then holds ``rst_n`` low
for the minimum of 8 cycles, clears its own record of events, timers and
bucket loads, restarts the random generator from the run's seed and runs the
built-in test. The test therefore makes the same keys and events as it does
alone, only later. A failure in either part fails the run.

Cycle counts and times are from one RTL run with Verilator 5.046 on one core,
and a combined run counts both parts.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 10 10

   * - run
     - what it covers
     - review cases
     - cycles
     - seconds
   * - ``test=opcodes also=rob_east``
     - every opcode on a hit and a miss from both ports, illegal opcodes 6
       to 15, unused argument bits, EXISTS, FULL, RANGE at ``d = 16383``,
       ARM and DISARM of armed and disarmed records, DELETE with the record as
       removed, re-insert of a deleted key, one short timer, counters.
       Then ``rob_east``, 256 inserts whose two answers reach the reorder
       buffer in different cycles, because one of the two banks still has two
       ops of the cycle before. They cover every reorder-buffer entry of both
       ports with every east bank, the west or the east answer late, and
       bucket loads of 2 against 2 and 3 against 2. Three later inserts that
       can only go to the east bucket show which side won.
     -
     - 23,900
     - 0.8
   * - ``test=latency also=tmooldest``
     - uncontended INSERT, LOOKUP, UPDATE, ARM, DISARM, DELETE and illegal
       events on all 16 pairs of a west and an east bank, with records on
       either side; a lookup one to three cycles after an insert on its
       bucket. Then ``tmooldest``, 16 rounds with ticks of 50 cycles in
       which two banks of one subtable hold timeouts at the port, the older
       (deadline 3) in each row of each subtable in turn and the younger 1
       to 4 ticks later in the other row of its pair or in a row of the
       other pair. Seven ticks after the older deadline an ARM in the other
       subtable must be answered RANGE for d = 16,376 and OK for 16,375,
       so the choice of the subtable's oldest deadline is seen for every
       row
     - N5, D6
     - 25,600
     - 1.7
   * - ``test=peak also=tmoblock``
     - 300 cycles of two events a cycle, each cycle's pair on four different
       banks. Then ``tmoblock``, first in a west and then in an east bank, a
       timeout of deadline 3 held at the port with ticks of 4 cycles until
       its age a is 16,313 to about 16,360 ticks, then ticks of 50 cycles
       from a stopped prescaler, so the bench knows a for every ARM. In
       every bank of the other subtable an ARM of d = 16,382 - a is
       accepted at a = 16,365 or 16,366, and one of d = 0 is refused at
       a = 16,367 or 16,368 and again at 16,386 or 16,387, where only the
       block refuses it. At a = 16,382 an ARM of d = 0 in the bank of the
       timeout is accepted and one of d = 1 refused; at a = 16,383, 16,384,
       16,385, 16,390 and 16,400 every ARM of that bank (d = 0 and 16,000)
       is refused with the record unchanged, while an ARM of d = 0 on
       another bank of its subtable is accepted. After the port opens the
       seven timeouts leave once each and the bank accepts d = 16,382
       again. Then 17 rounds with a = 3 move the
       transfer of the held timeout from 10 cycles after to 6 cycles before
       the acceptance of an ARM of d = 16,383 - a, which must be refused
       when its answer comes before the transfer, accepted when it is
       accepted more than four cycles after it, and may get either answer
       between
     - D1
     - 159,000
     - 7.9
   * - ``test=workload``
     - 2,800 inserts, then 14,000 events in pairs on uniformly hashed keys
       (40% LOOKUP, 20% UPDATE, 10% each INSERT, DELETE, ARM and DISARM, ARM
       delays of 0 to 699 ticks) with ``TICK_PERIOD = 15``, so the fine wheel
       wraps and cascades during the measurement, every timeout held to the
       bound under timer jobs
     -
     - 12,200
     - 0.5
   * - ``test=tables``
     - three pairs of bucket sets filled past capacity with deletes between,
       so every FULL answer depends on every earlier d-left choice; every
       pair of opcodes on one key in one cycle and one to three cycles apart
       in both port orders; two inserts on the last free way; an insert held
       at issue behind a full reorder buffer or a bank without credits; an
       event that passes the other port's stalled head while a younger event
       waiting behind that head shares its bucket; in every bank, inserts
       into the eight buckets that differ in one bit from a full bucket
     - N4, S1, S2
     - 7,600
     - 0.3
   * - ``test=backpressure also=older_odd``
     - random events on keys that share buckets with random and held stalls
       on both response ports and the timeout port; one bank flooded from
       both ports in every cycle. Then ``older_odd``, a passing INSERT that
       first waits for an entry of its own full reorder buffer, while the
       other port's older head waits behind its own full buffer on other
       buckets and a younger event of that port on the passing key arrives
       behind the head. Each port passes in turn, with 16 to 19 events
       filling the stalled port.
     - L3, N4
     - 6,000
     - 0.2
   * - ``test=timers``
     - arms with ``d`` = 1 to 4 in each of the 12 cycles around a fine wrap on
       every bank, four banks with three records in the coarse slot being
       cascaded; the same under full load; disarms during a cascade; in
       every bank, removals from the list that a wrap has just taken out of
       the coarse wheel (its head once the first record has moved, then its
       tail and the rest); two neighbours of one list removed in one cycle;
       an update of a neighbour in each cycle from two before to six after
       the disarm. Then the steps of ``tmoclaim`` and ``tmoshare`` (see
       `Mutants of the list manager with turns`_) and of ``tmoqueue`` and
       ``tmounlink`` (see `Mutants of the bank after the waiting-timeout
       limit`_)
     - N1, N2, N3, L5, S4
     - 182,300
     - 6.8
   * - ``test=tmostall also=tmotwin``
     - ``tmo_ready`` held low for 300 and for 20,000 ticks of 4 cycles, arms
       with ``d`` = 0, 100, 16,000 and 16,300 during the stall in the stalled
       bank w1, and in e2, a bank of the other subtable with no expiries,
       which stops with w1's hold and refuses past 16,382 less w1's backlog
       (12,250 OK, 12,293 RANGE), while w3 of w1's own subtable accepts
       16,382; lookups in the buckets of the waiting expiries, ``TICK_LOST``
       and its W1C, the backlog draining, and a later arm of 16,300 ticks; a short timer in every bank before the
       stall, so that the wheel later comes round to the revolution in which
       it was linked; arms of 16,382 ticks in every bank, whose deadline lies
       in the pointer's own coarse slot but behind the pointer. Then
       ``tmotwin``, two timeouts of one west bank held by a low
       ``tmo_ready``, one transfer, and ARMs at a = 2 that must count from
       the second timeout, in the bank and in the east subtable, where the
       limit must hold after the first transfer and move at the cycle that
       the second reaches (see `Mutants of the bank after the waiting-timeout
       limit`_)
     - L4, S3, S6, D1
     - 117,900
     - 2.2
   * - ``test=regs``
     - reset values, field widths, writes to read-only registers, W1C of
       ``TICK_LOST``, 16 unmapped addresses, a stopped prescaler, a new tick
       period applied from the next tick, counters under traffic, register
       accesses between events
     -
     - 10,900
     - 0.4
   * - ``test=resets``
     - from a random start state: ``rst_n`` alone in mid-traffic (with
       stalled ports in one round), ``reg_rst_n`` alone with a write in
       flight, both together in either order and skewed by 7 cycles, each
       followed by the first access and the register reset values
     - L1, L2
     - 13,700
     - 0.5
   * - ``test=l1``
     - a minimum-length reset in every core cycle from the rise of
       ``reg_req`` to the fall of ``reg_ack`` (every half ``reg_clk`` cycle
       for ``reg_rst_n``), for a read and for a write, with ``rst_n`` alone,
       ``reg_rst_n`` alone and both
     - L1
     - 103,000
     - 3.3
   * - ``test=mixed``
     - 2,500 random steps on 48 keys that share buckets, all opcodes,
       illegal ones included, short timers, idle gaps and random stalls
     -
     - 7,200
     - 0.3
   * - ``test=tmobound``
     - one timer job every 84 cycles to bank w1, mostly re-arms of a record
       with both neighbours into the same coarse list, all on way 0, and a
       disarm now and then; 23 records in groups of one to four due at one
       tick, the first group moved by a cascade; every timeout held to the
       bound. Run twice, the second time with a lookup or an update to the
       bank in every second cycle
     -
     - 26,800
     - 0.9
   * - ``test=tmoload``
     - the same at one timer job every 34 cycles, a west bank's rate in the
       sustained workload, with a lookup or an update in every third cycle.
       Jobs take most of the manager's cycles at this rate. A list manager
       that queued its pointer steps behind the jobs failed this run with
       timeouts up to 897 cycles after their tick
     -
     - 7,400
     - 0.3
   * - ``test=tmoflood``
     - the same at one timer job every 12 cycles, faster than the list
       manager takes them, so the job queue stays full, the bank holds timer
       ops at its queue head and the event ports back up (worst event
       latency 168 cycles). The wheel then gets cycles only through its
       turns, which ``test=tmoload`` does not show, since its stream runs
       below the manager's capacity
     -
     - 6,500
     - 0.2
   * - ``test=tmowindow``
     - ticks of 8 cycles; ``tmo_ready`` held low while six records of bank
       w3 are due in one slot, so the walk of the slot at the pointer waits
       and the backlog grows by one every tick; meanwhile 86 arms whose
       delays fall by about 3 ticks per arm, so that each is due about 256
       ticks after the pointer. An arm linked into the waiting slot would
       expire a revolution early, which the testbench fails as a timeout
       before its deadline
     -
     - 5,900
     - 0.2
   * - ``test=tmohold``
     - ticks of 64 cycles and an ARM of delay 0 to bank w1 that is fourth in
       the job queue, behind re-arms, when its tick comes. Then ticks of 16
       cycles and six rounds of three records due at one tick behind six
       queued re-arms. The head of each three is disarmed between 12 cycles
       before and 20 cycles after its tick, and three ARMs of delay 0 follow
       just before the next ticks, each behind one more re-arm. Every
       timeout is held to the bound, and a disarmed head may or may not time
       out. This covers the two cases that the review of the list manager's
       turns found outside the bound, an arm due at the next pointer held in
       the queue and expiries that give way to queued jobs. A list manager
       whose bound of 110 + 44n left both cases out failed it (117 cycles
       after the tick with n = 0). Against 280 + 48n every list manager we
       ran passes, the one of commit 7b0c59b with 1 cycle to spare
     -
     - 14,100
     - 0.4
   * - ``test=tmostarve``
     - lookups to bank w1 at one op a cycle, 1,500 pairs, with every fourth
       op on the bucket of a record that falls due four ticks into the
       stream; run in each of the four alignments of those ops to the list
       manager's reserved slot, with the timeout held to the bound. The
       review of the list manager's turns found that an expiry which locks
       its bucket only at its grant can wait for as long as such a stream
       lasts. The list manager of commit 7b0c59b fails two alignments (2,961
       and 2,964 cycles after the tick with n = 0), and one that took its
       locks at the grant fails the other two (2,960 and 2,961 cycles)
     -
     - 20,900
     - 0.7
   * - ``test=tmocascade``
     - 104 records of bank w1 due 2 to 22 ticks after a fine wrap, so that
       the wrap moves all of them and the window of the check holds the
       whole cascade; 60 ARMs of new records back to back with nothing to
       cascade, then 80 during the cascade, each window printed as a
       throughput line; every timeout held to the bound. The review of the
       list manager's turns found that jobs got less than half of the
       manager during a cascade. The run prints the ARM rate but does not
       check it, and no list manager we ran fails it
     -
     - 17,100
     - 0.6
   * - ``test=reorder``
     - inserts on prepared bucket loads whose two answers reach the reorder
       buffer in different cycles, because banks w0 and e0 are kept busy,
       from one port and then from both (the last with random stalls of 50%
       on both response ports), up to nine entries owing messages at once;
       the same keys with every other opcode, a delete and a second insert,
       then every bucket filled until FULL; split inserts whose commit or
       release is owed while their own port is held low, with events on
       their buckets from the other port that must be answered meanwhile
       (step ``PORT_QUIET``); a core reset in every second cycle of a stream
       of split pairs; single events on entries left from earlier use
     - R1 to R9; R10 reached, not judged
     - 10,900
     - 0.4
   * - ``test=tmofar``
     - ticks of 16 cycles; in each bank, two records on ways 0 and 1 of one
       bucket. Way 1 is armed 16,000 ticks ahead and way 0 ten ticks ahead,
       and way 1 is disarmed ten ticks after its ARM, behind four queued
       re-arms, so the walk expires way 0 while the DISARM's job waits.
       Only way 0 may time out. This is the stimulus for the list manager's
       assertion on a record that changed its timer state before its job,
       whose old check read a deadline 15,991 ticks ahead as reached
     - T10
     - 35,400
     - 1.1
   * - ``test=tmoguard``
     - ticks of 16 cycles; in each bank, eight rounds of three records due
       at one tick behind six queued re-arms, then three ARMs of delay 0
       just before the next ticks, each behind one more re-arm, at offsets
       that move through eight cycles of the tick, so that the wheel can
       step out of the walk with credit and a backlog of a few ticks while
       an ARM due at the pointer after next waits. Every timeout is held to
       the bound, and the run fails unless the list manager's ``stepped``
       guard holds a step with an arm due in every bank (see `Timeout
       lateness`_)
     -
     - 66,600
     - 2.7
   * - ``test=tmolong``
     - ticks of 16 cycles; 120 records of bank w2 armed into one coarse
       slot, three to a fine slot, due 40 to 79 ticks after their wrap.
       The cascade and the backlog it leaves keep the wheel busy from the
       wrap past every deadline. Every timeout is held to the bound with n
       counted from the core reset
     - T8
     - 16,100
     - 0.8
   * - ``test=tmorearm``
     - ticks of 50 cycles, one record armed with d = 2 and its timeout held
       at the port by ``tmo_ready``; re-arms at a = 1, 2 and 40 ticks after
       its deadline, alone and after DELETE and INSERT, each from a fresh
       core reset. The delay that would give the waiting deadline again
       must be answered RANGE with the record unchanged, one tick less OK,
       and the timeout must leave exactly once and never after an ARM
       answered OK with its deadline. Each ARM's window from acceptance to
       answer lies 10 to 36 cycles into a tick, so the bench knows a
       exactly. Two more rounds hold timeouts with deadlines 0x1555 (a = 1)
       and 0x2AAA (a = 3, after DELETE and INSERT), which together set every
       deadline bit, with ticks of 8 cycles until 64 ticks before the
       deadline. Copies of the RTL whose deadline of the held timeout (sent
       entry 0) has bit 6, 0 or 13 stuck at 0 fail it
     - D1
     - 147,000
     - 7.6
   * - ``test=regskew``
     - register fields reaching their pins 2.5, 3 and 4 ns after
       ``reg_req``, ``reg_req`` 4 ns after the fields, and two mixed orders,
       each at eight phases of ``reg_clk`` against ``clk`` 0.125 ns apart;
       a write of ``TICK_PERIOD`` after a read of ``ID`` and nine writes and
       read-backs of ``CONTROL``, ``TICK_PERIOD`` and ``TICK_LOST``
     - D2
     - 42,000
     - 2.7
   * - ``test=resetedge``
     - ``reg_rst_n`` 2, 5 and 8 ns after a ``reg_clk`` edge, with
       ``reg_ack`` high and with a request waiting, and ``rst_n`` 0.2, 0.5
       and 0.8 ns after a ``clk`` edge, twice each, in mid-traffic. A
       monitor fails any change of the five handshake outputs, of
       ``reg_ack``, ``tcp_rsp_data``, ``rdma_rsp_data`` or ``tmo_data`` more
       than 0.1 ns after its clock's rising edge, and any change of
       ``reg_rdata`` during an acknowledged read or more than 0.1 ns after the
       rising edges of both clocks. Each reset is followed by a fresh LOOKUP,
       INSERT and LOOKUP or by a register read and write
     - D4
     - 8,300
     - 0.6
   * - ``test=tmomove``
     - ticks of 50 cycles; a key armed with d = 2 whose timeout is held at
       the port, then DELETE, an INSERT of a key that takes its old bucket
       and an INSERT of the key, which goes to the other subtable. An ARM of
       d = 16,383 - a there must be answered RANGE with the record unchanged
       and one less OK, and the held timeout must leave exactly once and
       never after an ARM answered OK with its deadline. The timeout is
       transferred 38 cycles into the next tick, and the subtable of the
       ARMs must refuse d = 16,383 - a on a fresh record accepted 3 cycles
       after the transfer and take it on the moved key 4 cycles after.
       Seven rounds: keys
       0x6D6A5C45 and 0x0227673C from w2 to e0 at a = 2, random keys west
       to east and east to west at a = 2 and 40, and a timeout of an
       unrelated key held in a west bank against an ARM in an east bank
       (limited) and in another west bank (not limited)
     - D6
     - 13,500
     - 0.4
   * - ``test=armedload``
     - 6,000 records inserted and each armed 2,000 to 9,999 ticks ahead with
       ticks of 16 cycles, then both ports offer the measurement mix in
       every cycle (ARM delays alike), each event on a present key except 2%
       on new keys, and an INSERT on a key that an earlier DELETE removed.
       A window step counts the events over 30,000 cycles after the first
       2,000 and the run fails below 1.5 events per cycle
       (``armed_events_per_cycle``)
     - D7
     - 45,800
     - 2.5
   * - ``test=tmoage``
     - a timeout of deadline 3 held at the port for 25,001 ticks, first in
       w2 and then in e1, past the age of 16,384, where a 14-bit age comes
       round to 0, and past 24,576, beyond which the wrapped age lies above
       8,192 again. Ticks of 4 cycles carry the age to about 36 ticks short
       of each checkpoint, where the prescaler stops, ``TICK_COUNT`` gives
       the exact age and ticks of 50 cycles take over. At a = 16,384,
       16,400, 20,000, 24,600 and 25,000 the bank and a bank of the other
       subtable (each of the four in turn) must refuse d = 0 and the largest
       d that the wrapped age would allow, with the record unchanged, while
       another bank of the own subtable takes d = 16,382 (and is disarmed at
       once). At a = 16,367 a bank of the other subtable must take d = 0
       when accepted 2 cycles after the tick, and another must refuse it 3
       cycles after. The port opens 20 cycles into the tick of
       a = 25,001, and the other subtable must refuse d = 16,382 3 cycles
       after the transfer and take it 4 cycles after. 45 cycles later both
       subtables take d = 16,382 again, and the timeout has left exactly
       once
     - D1
     - 227,500
     - 6.7
   * - ``test=tmolag``
     - no timeout anywhere, but one bank lags: 240 records of w1 (then e2)
       are armed into coarse slot 1, due 200 to 249 ticks after the wrap
       into tick 256, so the cascade holds the pointer at 256 and the backlog
       is b = t - 256 for its whole length. At b = 2, 5, 9, 14, 20, 27 and 35,
       on ticks of 50 cycles, the bank and a bank of the other subtable
       (each of the four in turn) must refuse d = 16,383 - b and take one
       less. At the tick that takes b from 9 to 10, two more banks of the
       other subtable must take d = 16,373 when accepted 3 cycles before
       the tick and refuse it 2 cycles before. At 150 ticks after the wrap
       both take d = 16,382
     - D6
     - 31,800
     - 0.7
   * - ``test=tmonext``
     - three timeouts of one bank, deadlines 3, 3 + g1 and 3 + g1 + g2
       (gaps of 1 to 3 ticks), wait at the port and are let through one at
       a time, 38 cycles into a tick. In the tick before the first transfer
       and after each, the bank and a bank of the other subtable must refuse
       d = 16,383 - a and take one less, where a is the age of the oldest
       timeout still waiting, and take d = 16,382 once none waits. Right
       after each transfer two more banks of the other subtable must refuse
       d = 16,382 - a', where a' is the age of the oldest timeout left (0
       once none waits), when accepted 3 cycles after the transfer and take
       it 4 cycles after. Eight rounds, one for each bank
     - D1, D6
     - 11,700
     - 0.2

The twelve sign-off runs take about 26 seconds together, and the others
about 30 seconds more. Every run checks the resets it makes in
the same way: up to the third ``clk`` edge after ``rst_n`` falls the ports
work as usual and a transfer there is a normal one, from the fourth edge
every ready and valid must be low, a response or timeout whose valid the
reset takes back is not an error, and ``reg_ack`` follows the same rule on
``reg_clk``. The reference model keeps one time for all banks and refuses
an ARM by the backlog, by the age of the bank's oldest waiting timeout and by
the backlogs and ages of the other subtable's banks, but only
``test=tmostall`` arms near those limits in a generated case. The rule on a
waiting timeout is checked by ``test=tmorearm``, ``tmoblock``, ``test=tmomove``,
``tmooldest``, ``tmotwin``, ``test=tmoage`` and ``test=tmonext``, and the backlog of the
other subtable by ``test=tmolag``. Every run also fails a timeout that leaves after an ARM
of its key was answered OK with its deadline, unless that ARM was accepted
within 12 cycles of the timeout. Not tested: a DELETE of a record due but not yet expired,
which the ports cannot time, and an ARM in the other subtable after a
timeout of age 16,367 or more has left while a younger one of its bank
still waits, which was run only outside the bench (see `ARMs past the age
limit, behind a lagging bank and after a transfer`_). The end of a
transferred timeout's count is pinned to the cycle in the other subtable
(see `The other subtable's figures at the cycle`_). On a copy of the RTL
with ``exp_left`` one cycle late, ``test=tmomove``, ``test=tmoage``,
``test=tmonext`` and ``tmotwin`` fail at the ARM four cycles after the
transfer, which the copy refuses, while ``test=peak also=tmoblock`` and
``test=tmolag`` pass. In the bank itself ``tmoblock`` allows either answer
up to four cycles after the transfer, as the specification does. The random start state of
``test=resets`` comes from Verilator's ``+verilator+rand+reset+2``.

The last nineteen runs (``test=tmobound``, ``test=tmoload``,
``test=tmoflood``, ``test=tmowindow``, ``test=tmohold``, ``test=tmostarve``,
``test=tmocascade``, ``test=reorder``, ``test=tmofar``, ``test=tmoguard``,
``test=tmolong``, ``test=tmorearm``, ``test=regskew``,
``test=resetedge``, ``test=tmomove``, ``test=armedload``, ``test=tmoage``,
``test=tmolag`` and ``test=tmonext``) are run by ``tb/run.sh`` and by
``make bench-extra`` on every landing, since sign-off takes twelve runs at
most. ``tmoblock`` and ``tmooldest`` follow ``test=peak`` and
``test=latency`` so that sign-off's mutation check sees them.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - figure
     - measured
     - goal
     - run
   * - ``sustained_events_per_cycle``
     - 1.819
     - at least 1.5
     - ``test=workload``
   * - ``armed_events_per_cycle``
     - 1.617
     - at least 1.5
     - ``test=armedload``
   * - ``peak_events_per_cycle``
     - 2.000
     - at least 2.0
     - ``test=peak``
   * - ``uncontended_latency_cycles``
     - 9
     - at most 13
     - ``test=latency``
   * - ``bank_latency_spread_cycles``
     - 0
     - 0
     - ``test=latency``
   * - ``contended_latency_cycles``
     - 17
     - at most 20 (the plan, section Contention)
     - ``test=latency``

The two rates are from ``tb/run.sh`` on the RTL with the shared time and the
list manager of review row D7. The other figures are those that the bank's
sign-off recorded in runs 026 and 027 on the list manager of change C8,
through the top's bench, and the same runs give them on the present RTL. The release run 024
recorded the same latencies and 1.636 events per cycle sustained, on the
list manager before the change.

Timeouts under timer jobs are held to 280 + 48n cycles after their tick
(specification, section Timers). The generator hands the bound to the
testbench in each run that checks it (``BOUND_BASE`` = 280, ``BOUND_STEP`` =
48 and ``BOUND_WINDOW`` = 24 ticks in ``model/gen_cases.py``, or
``BOUND_SINCE_RESET`` in ``test=tmolong``). Each run prints its worst
timeout and the least margin to the bound over all its timeouts.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 14 14 14

   * - run
     - timeouts
     - worst, cycles after the tick
     - n of the worst
     - its bound
     - least margin
   * - ``test=tmobound``, alone
     - 23
     - 62
     - 3
     - 424
     - 267
   * - ``test=tmobound``, with load
     - 23
     - 62
     - 2
     - 376
     - 266
   * - ``test=tmoload``
     - 16
     - 82
     - 5
     - 520
     - 251
   * - ``test=tmoflood``
     - 16
     - 69
     - 7
     - 616
     - 259
   * - ``test=tmohold``, ticks of 64 cycles
     - 2
     - 105
     - 1
     - 328
     - 183
   * - ``test=tmohold``, ticks of 16 cycles
     - 34
     - 144
     - 1
     - 328
     - 144
   * - ``test=tmostarve``, four alignments
     - 4
     - 16
     - 0
     - 280
     - 264
   * - ``test=tmocascade``
     - 104
     - 3,269
     - 207
     - 10,216
     - 2,575
   * - ``test=workload``
     - 373
     - 406
     - 31
     - 1,768
     - 253
   * - ``test=tmoguard``
     - 384
     - 130
     - 5
     - 520
     - 261
   * - ``test=tmolong``, n from the core reset
     - 120
     - 1,341
     - 239
     - 11,752
     - 5,105

``test=tmowindow`` stalls ``tmo_ready``, so its timeouts are not held to the
bound. Counted from the tick after the deadline, as the testbench does for
timeouts without backpressure, the latest timeout of ``test=workload`` is 390
cycles late. In the second part of ``test=tmohold``, 34 timeouts leave where
30 must, so four of the six disarmed heads time out. On the list manager of
commit 7b0c59b none of them does.

The list manager of commit 7b0c59b, which queued its pointer steps behind
the jobs, fails four of these runs against the same bound. Its latest
timeouts leave 897 cycles after their tick in ``test=tmoload``, 1,661 cycles
in ``test=tmoflood`` and 2,964 cycles in ``test=tmostarve``, the last two
with n = 0. ``test=workload`` stops at its error limit, with timeouts up to
1,930 cycles after their tick by then.

``test=tmocascade`` prints how long its two windows of ARMs to bank w1 take.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``test=tmocascade``
     - commit 7b0c59b
     - list manager with turns
   * - 60 ARMs with nothing to cascade
     - 934 cycles
     - 854 cycles
   * - 80 ARMs during the cascade of 104 records
     - 1,254 cycles
     - 2,206 cycles
   * - latest timeout, after its tick
     - 3,796 cycles
     - 3,269 cycles

With turns the bank takes one ARM in 27.6 cycles during the cascade, about
half its rate without one. The list manager of commit 7b0c59b runs the ARMs
first and leaves the cascade to wait. A list manager whose credit stopped at
zero, so that the wheel's overruns were never repaid, took 2,266 cycles for
the 80 ARMs, so the run hardly tells that fault apart.

Latency is counted from the edge that accepts the event to the edge that
raises its response's valid. ``test=latency`` prints the per-bank table, one
line per bank instance. A bank's figure is the lowest over its 4 partner
banks of the worst latency of that pair, and the run fails if a bank is over
13 cycles, the banks differ, or the contended case is over 20 cycles.

Per-bank latency, from ``test=latency`` in the top's sign-off of release
1.1, run 027 at commit c60179d:

.. list-table::
   :header-rows: 1

   * - bank
     - uncontended latency, cycles
   * - ``u_bank_w0``
     - 9
   * - ``u_bank_w1``
     - 9
   * - ``u_bank_w2``
     - 9
   * - ``u_bank_w3``
     - 9
   * - ``u_bank_e0``
     - 9
   * - ``u_bank_e1``
     - 9
   * - ``u_bank_e2``
     - 9
   * - ``u_bank_e3``
     - 9

The same run gives a spread of 0 cycles between banks and 17 cycles in the
contended case. Its 104 TCP and 103 RDMA events since the last core reset
saw a worst latency of 19 cycles, which includes the contended case.
The bench at commit 4de82eb (the RTL of the freeze), run 022's sign-off
of commit 4a5d54a and release 1.0's sign-off (run 024) gave the same
figures, before the list manager with turns.

Interpretations
===============

Where the specification leaves a behaviour open, the testbench accepts
either outcome or takes the reading below.

- A register access that waits through a core reset may complete before the
  banks have cleared their tables, so the first ``STATUS`` read after a reset
  may return 0 or 1.
- The prescaler may start at the release of ``rst_n`` or after the banks have
  cleared their tables, and a new ``TICK_PERIOD`` may or may not apply to the
  tick in progress. Both only change the tick grid, which is calibrated.
- A response valid may still be high at the first edge after ``rst_n`` is
  asserted, while its reset passes the synchronizer. That response is not
  counted as transferred.
- A timeout is presented by the end of the tick after its deadline when no
  other list work is pending, with the allowance above. The specification
  states at most 16 + 12n cycles after the tick. The bench counts its
  8 + 12n from the end of the following tick instead, which is looser for
  every tick period above 8 cycles. The random runs only print how late
  timeouts leave, while ``test=workload`` also holds them to the bound
  under timer jobs.
- An event that passes a stalled older event of the other port, on buckets
  that no older waiting event uses, waits for nothing in the sense of the
  specification, section Latency, and is held to the bound of 13 cycles.
- An event that waits only for an entry of its own reorder buffer, behind its
  own stalled response port, waits for nothing once the response before it
  on that port has left. It is held to 13 cycles from that transfer, and
  must not wait for the other port, even when a younger event of the other
  port shares its buckets.
- ``test=tmoblock`` takes the release of the 50-cycle ticks from the
  register request of the ``CONTROL`` write, as the access edge stated in the
  specification, and checks it with two ARMs early and late in the first
  tick. The bank time of an ARM is any edge from its acceptance to the edge
  that presents its answer, and the held timeout counts from its transfer
  edge to four edges after it.
- ``reg_rdata`` is loaded by the core clock, so it changes just after a
  ``clk`` edge while ``reg_ack`` is low, not after a ``reg_clk`` edge as the
  specification's Resets section says of every output (30 such changes in
  ``test=resetedge``). The monitor takes a ``clk`` edge as well, and a read
  that is acknowledged must keep its data until ``reg_req`` falls.
- Writes to read-only registers are ignored, and byte addresses that are not
  register addresses (for example ``0x0001``) count as unmapped.

Not covered
===========

The testbench does not see bank time, backlogs, queue depths or credits, so
it fills a bank's queue and pauses a walk only through the ports. Whether the
L3 case really reached seven queued ops is not observed. Counters are not run
to their wrap at 2^32. Nor does it see that the answers of a
``rob_east`` insert come apart. We checked that once for all 256
inserts with a copy of the reorder buffer that prints the pairs it makes
late. Scan is tested by the project's own scan shift simulation, and the
four-state reset check of finding L2 by the project's Icarus run, not by
this testbench. Both last passed on the routed levels of run 024 and are not
recorded on the bank of change C8.

The testbench does not see which pairs of ``test=reorder`` come apart, how
many entries owe messages at once or whether an owed message waits for a
direct one. We counted these once with a copy of the reorder buffer that
prints them: about 1,300 split pairs on each port, up to nine entries owing
messages, owed entries above the wrap of the index in 115 cycles, and an
owed message held back by a direct one in one cycle on each port. No run
writes answers for one port into the entries from all eight banks in one
cycle. The most seen is five.

Timeout lateness
================

The bound for timeouts under timer jobs (specification, section Timers) is
checked from the earliest edge of the deadline's tick on the calibrated grid.
The specification counts n from tick S, the latest tick by which the bank
had presented every earlier timeout and moved no records since. The
testbench does not track S and counts n over the 24 ticks up to the deadline
instead. It counts the other records of the
bank that have left with a deadline in those ticks. When a fine wrap lies in
them, it also counts as moved every record of the bank armed before the wrap
with a deadline in the new revolution at least 232 ticks (256 less the
window) after its ARM. A cascade or backlog that keeps the wheel busy for
longer than 24 ticks has moves and expiries before the window, which the
specification's n includes and the testbench does not, and a record that
moved with a shorter delay behind a long backlog is left out as well. The
check can then fail a legal sequence, though never pass a late timeout.
``test=tmocascade`` keeps its deadlines within 24 ticks of the wrap for this
reason, and ``test=tmobound``, ``test=tmoload`` and
``test=tmoflood`` space their groups of records far enough apart. The
window can also count more than the specification's n, namely records that
left before the wheel last caught up and records armed 232 to 255 ticks
ahead that went straight into the fine wheel. The check is looser than the
specification there. In ``test=workload`` the records are not spaced, so
its n is only an approximation.

A run can have n counted from the last core reset instead
(``BOUND_SINCE_RESET``, a window of 0). The wheel owes nothing at a reset,
so tick S comes after it, and the count can only come out above the
specification's n. The testbench then counts every earlier
timeout of the bank, and as a move every ARM of the bank whose wrap (the
first tick of its deadline's revolution) came before the timeout, since a
backlog could have sent any ARM to the coarse wheel. In a run that keeps
timers in a bank for long this count grows with the run and the check
becomes loose, so only ``test=tmolong`` uses it. Its bank does nothing
between its last ARM and the wrap, so there the count is the specification's
n exactly: 120 moves for the first timeout, and 239 for the last, which
also counts the 119 expiries before it. The first timeout leaves 935 cycles
after its tick, about 98 ticks after the wrap. With the 24-tick window (a
copy of the step file with ``BOUND_WINDOW``) the same run fails 15
timeouts, the first against a bound of 280 with n = 0, which is the fault
of review row T8. A copy of the testbench whose count from the reset leaves
out the moves fails the same 15 timeouts.

No run puts a claimed expiry behind a full queue of 42-cycle jobs, which is
the worst case of the bound, and the least margin of any run is 144 cycles.
The job and unit lengths behind the bound come from an enumeration of grant
slots over the list manager's state sequences, not from a formal check of
the RTL.

The list manager's check for an arm due at the next pointer is registered,
so it sees a step's new pointer only a cycle later, and ``stepped`` holds
off a step in the cycle after a step (bank micro-architecture, section List
manager). The guard matters when two steps would come in successive cycles
with an arm due at the second pointer. A probe in the testbench reads each
bank's list manager by name and counts the cycles in which ``stepped``
alone keeps an idle manager from a step, and those of them with an arm due
at the pointer that step would reach, queued or being queued. Because it
names RTL signals, the probe is built only with ``XCM_LIST_PROBE``, which
``tb/run.sh`` defines, and sign-off's bench builds leave it out. The step
that checks the reach fails when the probe is not built.

.. list-table:: Steps held by the ``stepped`` guard, all eight banks
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - steps held
     - with an arm due
   * - ``test=tmoguard``
     - 233
     - 41 (5 in every bank, 6 in e2)
   * - ``test=tmohold``
     - 23
     - 5 (bank w1)
   * - ``test=timers``
     - 105
     - 0
   * - ``test=tmostall``
     - 76
     - 0
   * - ``test=workload``
     - 52
     - 0
   * - ``test=mixed``
     - 36
     - 0
   * - ``test=tmobound``, ``tmoload``, ``tmoflood``, ``tmowindow``,
       ``tmocascade``, ``tmolong``
     - 10, 5, 4, 3, 2, 2
     - 0
   * - ``test=tmostarve``, ``tmofar``
     - 0
     - 0

The other runs were not counted. A full step leaves a walk pending, so
only a step into a slot already known to be empty can be followed by a held
one, and only when the manager is idle in the next cycle, at the end of a
unit or between units. On a copy of the RTL without the guard
(``step_ready = step_base``) ``test=tmohold`` loses five timeouts of ARMs
of delay 0, as many as the steps held with an arm due on the unchanged RTL,
and ``test=tmoguard`` loses six in each of banks w0 and w1 before its error
limit stops the run. No RTL assertion fires on that copy. With the ARMs of
delay 0 left out of its step file, ``test=tmoguard`` still holds 3 or 4
steps in each bank but none with an arm due, and fails in every bank. With
delay 3 instead of 0 it holds 3 steps with an arm due in each bank (4 in
e2).

The RTL assertion that no record expires ahead of a job applied before its
deadline uses a tick count of its own without a wrap (bank
micro-architecture, section Order and ownership). It was seen to fail in
``test=tmofar`` on an RTL copy whose expiry writes the way next to its
record, which disarms the far record while its DISARM is queued. The check
it replaced, a 4,096-tick window on the bank time, passed that run, and
failed it only once the far ARM's delay was cut to 100 ticks (review row
T10, run 027).

Mutants answered by the built-in tests
======================================

Two mutants survived the step files, and each now fails the run that holds its
built-in test. With load bit 1 of bank e3's record in TCP entry 15 of the
reorder buffer stuck at 0, the insert of ``rob_east`` on that entry goes east
on a tie, and a later insert answers FULL instead of OK. With bit 0 of the TCP
count stuck at 1 where an RDMA event takes its count of older TCP events, that
count is two instead of one in ``older_odd``, so the passing RDMA insert waits
for the younger TCP lookup of its key until the TCP port runs again. Its
response then comes 194 cycles after the one before it, against 1 cycle in the
unchanged design. On both mutants the other ten runs still pass, and so do the
steps of each combined run, whose only error comes from its built-in test.

Mutants that no test can reach
==============================

The mutation check leaves the changes below, which no test at the ports can
catch. Each comes with a sketch of the argument, not a proof.

- Bit 1 of a bank's ``ans_tag`` cleared in the cycles without ``s2_valid``
  (``xcm_bank_pipe.sv``, answer register). The register still loads the op's
  tag at every edge that raises ``ans_valid``, so the two designs differ only
  while ``ans_valid`` is low. R0 copies the tag beside the valid bit, and the
  combiner and the reorder buffer use the copy only together with it (the
  same-cycle pairing and the entry write), so no port sees the change.
- A running ARM taken out of the step check outside its last write cycle
  instead of in it (``finishing`` with ``state == ACCESS_HOLD`` inverted in
  ``xcm_bank_lists.sv``, mutant 29 on the list manager with turns and
  mutant 30 of the top's check in run 033). Only an ARM due at the next
  pointer is affected, in two places. While the ARM waits in ``ACCESS`` for
  the grants of its last write, the mutant drops it from the check, but no
  step can pass it there. A full step needs ``IDLE``, and a counted step
  needs the read-ahead to know the next fine slot empty, which the ARM's
  fine write in ``LINK_WRITE`` has made stale. The read-ahead in ``ACCESS``
  then finds the slot taken. In ``ACCESS_HOLD`` the mutant keeps the ARM in
  the check, so the step is still masked in the first ``IDLE`` cycle and
  the job at the queue head can start there even while the wheel has
  credit. The timeout at that pointer leaves up to one job (28 cycles)
  later. When six jobs from before the tick are queued, that job is one of
  them and the bound of 280 + 48n already counts it. With fewer, it takes
  the place of one that the bound counts. The specification says nothing
  more exact about when a timeout leaves, so no test at the ports can tell
  the two apart. With the change in bank e2 every run of ``tb/runs.txt``
  and ``make bench-extra`` passes with port checks only. The worst timeout
  leaves one cycle later in ``test=timers`` (70 against 69 cycles after
  its tick) and in ``test=tmoguard`` (107 against 106), with the same least
  margins, and ``test=resetedge`` sees a worst event latency of 28 cycles
  against 39.
- Job entry 3 written with the new job in a cycle that leaves it outside the
  queue (mutants 105 and 106, one unrolled copy of ``push_below`` or
  ``push_here`` in ``xcm_bank_lists.sv``). With a pop the queue ends the cycle
  with at most three jobs whenever the push would not have written entry 3
  anyway, and without a pop a push finds at most three jobs, since the issue
  rule keeps the queue from overflowing. Entry 3 is read only through
  ``3 < job_count`` (locks, the step check and the claim check) and by the
  shift after a pop from a full queue, and the push that makes the queue
  full always writes it. So no job and no lock changes, and the two designs
  are equivalent.
- The register request synchronizer of the core (``u_regs.u_request_sync``)
  with its reset held inactive (the port reset from ``xcm_reset_sync.sv``).
  The synchronizer then follows ``reg_req`` through the port reset, so at
  the release it already holds the pin's value where the unchanged design
  holds 0 for two core cycles. The handshake logic behind it is in reset
  during that time and takes no request. A request that is high at the
  release is therefore seen up to two core cycles earlier, which moves
  ``reg_ack`` by at most one ``reg_clk`` cycle and keeps the four phases in
  order. The interface specification gives the transfer only as about ten
  ``reg_clk`` cycles, so no test at the ports can tell the two apart.

Mutants of the list manager with turns
======================================

Sign-off's mutation check on the list manager with turns (``make ci`` in a
clean clone of commit 636f38d) left seven survivors in ``xcm_bank_lists.sv``
besides the two above. The check
changes one signal in one bank instance and judges it against the twelve
sign-off runs. Where the change sits in a loop, it changes one unrolled copy,
which we read from the check's netlist (``mutated.v``). Its netlist has no
assertions, so only the testbench's checks at the ports count. We made each
change by hand in a copy of the RTL, in the same instance and copy, and ran
every run of ``tb/runs.txt`` with ``+verilator+noassert``. All twenty passed
on every survivor, so none was caught by a run outside the twelve.

.. list-table::
   :header-rows: 1
   :widths: 8 12 44 36

   * - mutant
     - bank
     - change
     - caught now by
   * - 29
     - ``u_bank_e2``
     - ``finishing`` true outside ``ACCESS_HOLD`` instead of in it
     - nothing, see `Mutants that no test can reach`_
   * - 95
     - ``u_bank_w0``
     - ``tail_detached`` loaded with 0 in ``UNLINK_DECIDE``
     - ``test=timers``, removals from the detached list
   * - 97
     - ``u_bank_e1``
     - ``claimed_now`` ignores job entry 3
     - ``test=timers``, steps of ``tmoclaim``
   * - 98
     - ``u_bank_w3``
     - ``detached_head`` kept in ``UNLINK_WRITE``
     - ``test=timers``, removals from the detached list
   * - 102
     - ``u_bank_e2``
     - ``credit_left`` stuck at 1, so the wheel always goes first
     - ``test=timers``, steps of ``tmoshare``
   * - 105
     - ``u_bank_w2``
     - job entry 3 takes the new job whenever a push meets a pop
     - nothing, see `Mutants that no test can reach`_
   * - 106
     - ``u_bank_e2``
     - job entry 3 takes the new job at every push without a pop
     - nothing, see `Mutants that no test can reach`_

Mutants 95 and 98 showed that ``test=timers`` no longer reached the coarse
wheel. It armed its cascade records 76 to 89 ticks ahead, which the earlier
list manager put in the coarse slot of the next revolution. The list manager
with turns links every deadline 1 to 255 ticks after its pointer into the
fine wheel, so those records never reached a cascade, and neither did the
removals from the detached list nor the three coarse records of the N3 and
L5 cases. The run now arms them at fine tick 20, 266 ticks or more ahead.
Its removals also changed order. The wrap moves the detached head at once,
and the moves then take turns with the removals, so most removals of a head
would find it already moved. The removal of record 3, which is the head
once the wrap has moved record 4, now comes first and the tail second. With
mutant 95 the unlinked tail stays the detached tail, and the short timer
armed afterwards in bank w0 never leaves. With mutant 98 the disarmed head
stays the detached head, is moved back into the fine wheel, and times out
after its DISARM was answered.

The two new cases run alone (``+test=tmoclaim``, ``+test=tmoshare``) and at the
end of ``test=timers``, since ``+also`` takes only the built-in tests. Both
cover every bank, because the mutation check draws its instance at random.

* ``tmoclaim``: in each bank, four records, each alone in its fine slot and
  24 ticks apart, are armed 5 ticks ahead. Each record's DISARM comes 20
  cycles before the tick that brings its deadline, behind one to four
  re-arms with both neighbours. The re-arms give the wheel credit, so the
  walk reaches the record while the DISARM still waits in the job queue,
  and it must give way. No timeout may leave. The case
  first had one record behind four re-arms, and with mutant 97 its timeout
  left 22 cycles after the DISARM was answered.
* ``tmoshare``: each bank in turn holds 150 records in the coarse slot of one
  wrap and gets 12 ARMs 4 cycles after it. The last of them is answered once
  eight jobs have started. With at least half of the manager for the jobs,
  less one overrun of 23 cycles, and jobs of 44 cycles at most, the
  specification allows 2 x 7 x 44 + 23 = 639 cycles, and the step waits at
  most 800 for the responses. The worst event latency of the case is 213
  cycles on the unchanged design. Mutant 102 runs the 150 moves first and
  leaves eight ARMs of bank e2 unanswered after 800 cycles (3,512 cycles at
  worst). Each bank gets its own wrap, because with all eight held at once
  the reorder buffers stall the ports, and the wait for the responses then
  starts only after the cascades.

.. list-table:: Runs on the unchanged RTL and on each mutant, port checks only
   :header-rows: 1
   :widths: 22 30 48

   * - RTL
     - runs that fail
     - first error
   * - unchanged
     - none
     -
   * - mutant 29
     - none
     -
   * - mutant 95
     - ``test=timers``
     - timeout of 0c8030d2 deadline 0807 lost (armed at 33787 with d 3)
   * - mutant 97
     - ``test=timers``, ``test=tmoclaim``
     - timeout of d8d36918 deadline 0e6a after its timer was removed at 60025
   * - mutant 98
     - ``test=timers``
     - timeout of 8ca3e709 deadline 0822 after its timer was removed at 33777
   * - mutant 102
     - ``test=timers``, ``test=tmoshare``
     - 8 responses missing after 800 cycles
   * - mutant 105
     - none
     -
   * - mutant 106
     - none
     -

With assertions on, mutant 102 stops every run right after reset (``credit
flag does not match the credit``). Sign-off's mutation check, run again in a
clean clone of commit 97797f3 (run 026), caught 27 of 30 mutants and 18 of
20 control mutants, and its survivors were 21 and 31 (above), 29, 105 and
106.

Applied to every job entry rather than entry 3, mutants 105 and 106 are not
equivalent. The second loses queued jobs whenever a job is pushed behind
another, and fails ``test=workload``, ``test=timers`` and ``test=tmostall``.
The first needs a push in the cycle of a pop with two or more jobs queued.
That cycle usually follows a write pass, whose SRAM slot no op can have used
to push a job, so it comes only after a step of an idle manager, which takes
no slot. A monitor in a copy of the RTL saw it twice in ``test=workload``
(banks w1 and w3). Four ARMs to an idle bank at one op a cycle, swept over
every cycle of a tick at tick periods of 16 and 18 cycles, reached it once
in each bank. We did not keep that case, since the change as the check
applies it cannot fail.

An op requests an unlink only for a record that it read armed, so the branch
of ``xcm_bank_lists.sv`` in which an unlink job finds its record disarmed
needs an expiry in between. That happens only when the op was applied at or
after the record's deadline, because an expiry gives way to a job queued
before it. Four disarmed heads time out in ``test=tmohold``, but the
testbench cannot see whether any of their DISARMs had queued a job before
the expiry, so the branch may or may not be reached.

Mutants of the bank after the waiting-timeout limit
===================================================

Sign-off's mutation check of the bank partition in run 034, on the present
RTL, caught 27 of 30 mutants and 18 of 20 control mutants. With the cases
below it ran again on the same layout (``--only lock,design,bench,mutants``)
and caught 29 of 30 and 18 of 20: mutant 0 in ``test=tmostall`` with
``tmotwin`` and mutant 19 in ``test=timers``. The bank's check
builds one mutated netlist of ``xcm_bank`` (``mutated.v``) and runs the top's
testbench and its twelve sign-off runs on it, so all eight bank instances
carry the change. Where the change sits in a loop, only one unrolled copy has
it. We found that copy by following the mutant's select signal in
``mutated.v`` to its operands: sent entry 1 of the expiry queue for mutant 0,
record 1 of the access against the stage-2 op for mutant 29, and pending slot
2 for mutant 102. We then made the five changes in one scratch copy of the
RTL, each enabled by a plusarg of the simulation, in the same unrolled copy
and in every bank, and ran them with ``+verilator+noassert``, since the
mutated netlist has no assertions. The same changes survived run 031's check
as mutants 0, 18, 29, 101 and 102, when ``tmoqueue`` and ``tmounlink`` were
written for its mutants 14 and 18.

.. list-table::
   :header-rows: 1
   :widths: 8 12 44 36

   * - mutant
     - bank
     - change
     - caught now by
   * - 0
     - every bank
     - bit 6 cleared in the deadline that the expiry queue keeps for the
       second timeout the spine takes from the bank (sent entry 1)
     - ``test=tmostall``, steps of ``tmotwin``
   * - 19
     - every bank
     - cycles of an unlink job not counted as job cycles in the credit
       (``job_cycle``), apart from the cycle in which it starts
     - ``test=timers``, steps of ``tmounlink``
   * - 29
     - every bank
     - record 1 of an access does not wait for an op in stage 2 on its
       bucket (``inflight_clash``)
     - nothing, see the arguments below
   * - 102
     - every bank
     - pending slot 2 stays committing in the cycle after its grant instead
       of going to writing
     - nothing, see the arguments below
   * - 103
     - every bank
     - every cycle of a busy manager counts as a wheel cycle
       (``wheel_cycle``)
     - nothing, see the arguments below

Mutant 0 passes ``test=tmorearm``. That run holds one timeout of a bank at the
port, whose deadline always sits in sent entry 0, and the copies of the RTL
that it was shown to fail had changed that entry. Entry 1 is filled only when
the spine takes a second timeout of the bank before the first has left, and
its deadline counts in the age only after the first has left.

``tmotwin`` runs after ``test=tmostall`` and alone (``+test=tmotwin``).
``tmounlink`` runs alone and after ``tmoclaim``, ``tmoshare`` and ``tmoqueue``
at the end of ``test=timers``, so that sign-off's runs include them.

* ``tmotwin``: two records of one west bank are armed from bank time 0 with
  deadline 0x43, which has bit 6 set, with ticks of 50 cycles and
  ``tmo_ready`` low. The spine presents one timeout and takes the other into
  its holding register. The testbench then raises ``tmo_ready`` for exactly
  one edge, 38 cycles into the tick after the deadline, so the first leaves.
  An east bank must still refuse d = 16,382 four cycles later, since the
  second timeout has the same deadline. Two ticks after the deadline the
  testbench arms the first key with d = 16,381 and 16,380. The age now counts
  from the second timeout, so the answers must be RANGE and OK. The second
  timeout is let through 38 cycles into that tick, and east banks must
  refuse d = 16,382 three cycles after its transfer and take it four cycles
  after. With mutant 0 the bank keeps deadline 0x03 for the second timeout,
  counts a = 66 and refuses both ARMs.
* ``tmoqueue``: in each bank, an ARM of delay 0 is applied just before a
  tick, behind one to four re-arms with both neighbours. The first re-arm
  runs through the tick, so the ARM waits in job entry 0, 1, 2 or 3 when
  the step to its deadline is owed, and the step must wait until the ARM
  is linked. ``ALIGN`` takes a span for this case, and its ticks lie between
  1,064 and 1,808 modulo 2,048, where bit 10 of the pointer is set. With
  run 031's mutant 14 the step passes the ARM in entry 2. The ARM then finds
  its deadline at the pointer, is linked into the coarse slot at the pointer
  as if it were a revolution ahead, and would leave 16,384 ticks late. In
  ``test=timers`` the worst timeout of these steps leaves 69 cycles after
  its tick (least margin 257 cycles).
* ``tmounlink``: in each bank, 96 records, each alone on way 0 of its
  bucket, are armed 7,000 ticks ahead, so every DISARM of them is an
  unlink whose neighbours take SRAM passes of their own. Nine ARMs with
  d = 8 are followed by the 96 DISARMs back to back, odd records first
  while both their neighbours are still listed. The job queue stays full
  for the whole stream, and the bank holds the rest of the DISARMs at its
  queue head. Every timeout is held to the bound. On the unchanged RTL the
  worst timeout of these steps leaves 99 cycles after its tick (least
  margin 259 cycles). With mutant 19 an unlink adds one to the credit
  instead of its length, so after each expiry of 11 cycles the wheel waits
  for eleven unlinks, about 100 cycles, where the bound grows by 48 cycles
  a record. The seventh to ninth records of a bank leave up to 772 cycles
  after their tick against bounds of 568 to 664 cycles, in seven banks of
  the eight in ``test=timers``. Alone, the case fails in each of the first
  seven banks before the error limit stops the run.

The present list manager, with its shorter jobs, took ``tmounlink`` out of
reach of mutant 19 with four records due, whose last left 334 cycles after
its tick against a bound of 424. Run alone, seven to nine records due eight ticks
ahead fail the mutant in every bank that the run reaches, seven by up to 29
cycles and nine by up to 94. The mutant's lateness does not keep growing with the group: with
twelve records due and a pool of 128 it passed (785 cycles against 808).
With d = 2 the records fall due before the job queue has filled, and the
mutant passed with eight and with ten records.

.. list-table:: Runs on the unchanged RTL and on each mutant, port checks only
   :header-rows: 1
   :widths: 22 30 48

   * - RTL
     - runs that fail
     - first error
   * - unchanged
     - none
     -
   * - mutant 0
     - ``test=tmostall also=tmotwin``, ``test=tmotwin``
     - status 4, expected 0, for RDMA key e3fbc474 opcode 4 argument
       000000000003ffc accepted at 117375 (the ARM with d = 16,380)
   * - mutant 19
     - ``test=timers``, ``test=tmounlink``
     - timeout of a000b88f deadline 27ae at 164171, 649 cycles after its
       tick, over the bound of 616 with n = 7
   * - mutant 29
     - none
     -
   * - mutant 102
     - none
     -
   * - mutant 103
     - none
     -

We ran every run of ``tb/runs.txt`` and ``BENCH_EXTRA``, and ``tmotwin``
and ``tmounlink`` alone, on each change. The remaining three cannot be seen
at the ports, for the reasons below. Mutant 103 gave the same figures as the
unchanged RTL in every run. Mutants 29 and 102 gave the same answers, with
latencies and lateness a few cycles apart in four and nine runs, and
``test=armedload`` measured 1.619 and 1.617 events per cycle against 1.617.

- Mutant 29. The access engine waits while an op in stage 1 or stage 2 is
  on one of its buckets, and the change drops the check of record 1 (a
  neighbour or the head of the new list) against stage 2. An op in stage 2
  that writes back (an UPDATE or DELETE that hits) owns that SRAM slot, so
  the list manager gets no grant in it, and its write lands at the next
  edge, before any access granted later. Every other op in stage 2 writes
  nothing and has already read its record at the edge before stage 2,
  while the manager's access reaches the context SRAMs two edges after its
  grant. The answers carry the armed bit and deadline, which a neighbour's
  link write does not change. So both designs read and write the same words
  in the same order, and the manager can only be granted a cycle earlier.
- Mutant 102. Pending slot 2 stays committing in the cycle after its grant,
  and the write that follows the grant still frees it at the next edge. In
  that one cycle it can be the lowest committing slot again, so the choice
  registered for the next cycle asks for it once more. If that request is
  granted, the commit writes the same tag word and the same initial record
  into the same bucket and way a second time, two edges after the first
  writes. Nothing can have changed them in between, because the bucket is
  held through the cycle after the grant, and the repeated request holds
  issue in the cycle after that, so no op on the bucket and no claim of the
  freed slot can come first. The list manager writes no tag word and
  touches only armed records and their neighbours, and the new record can
  be armed only by an op that issues later. If a write-back or the list
  manager's slot takes that cycle, the request moves to another slot at the
  next edge. The answers and timeouts stay the same, and an op behind a
  commit of slot 2 can issue one cycle later. On the mutant
  ``test=workload`` took 7,681 cycles against 7,698 (1.823 events per
  cycle against 1.819).
- Mutant 103. The credit update gives a job cycle precedence, so the only
  cycles that change are job cycles at the credit's limit of 63, where the
  credit now drops to 62 instead of holding. The wheel's next turn can
  therefore end one cycle sooner. The derivation of the bound in the
  interface specification leaves the wheel 51 cycles in hand (63 less 12
  cycles of giving way). With 50 the sum is 181 + 34n instead of
  180 + 34n, and for n up to 2 the wheel's work of at most 49 cycles still
  fits in hand, so the bound of 280 + 48n holds. The credit reaches 63 only
  while jobs run for more than 63 cycles and the wheel owes work that it
  cannot start.

Mutants of the shared time
==========================

Sign-off's mutation check of the top in run 033, on the shared time and the
list manager of review row D7 with its six-entry job queue, left mutants 18
and 30 and control mutants 96 and 101. The check draws one bank instance
(or the timebase) and, in a loop, one unrolled copy. For mutant 96 we read
the copy from the check's netlist (``mutated.v``), where its select signal
gates ``2'h3 < job_count`` of bank e1. We made the four changes in one
scratch copy of the RTL, each enabled by a plusarg, and ran with
``+verilator+noassert``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 42 36

   * - mutant
     - instance
     - change
     - caught now by
   * - 18
     - ``u_timebase``
     - bit 2 of bank e3's age stuck at 0 where the east subtable picks its
       oldest live deadline
     - ``test=latency also=tmooldest``
   * - 30
     - ``u_bank_e2``
     - ``finishing`` true outside ``ACCESS_HOLD`` instead of in it
     - nothing, see `Mutants that no test can reach`_
   * - 96
     - ``u_bank_e1``
     - ``claimed_now`` ignores job entry 3
     - ``test=timers``, steps of ``tmoclaim``
   * - 101
     - ``u_bank_e0``
     - ``other_block_q`` stuck at 0, so the west subtable's block never
       reaches the bank
     - ``test=peak also=tmoblock``

Mutant 18 needs the oldest waiting timeout of the east subtable in e3 with
bit 2 of its age set, and another east bank within 4 ticks of it, so that
the mutated age loses a comparison. No run armed at the boundary while two
banks of one subtable held timeouts. ``tmooldest`` (see the runs table) puts the older timeout in each
of the eight rows in turn, at a = 7, against a younger one in another row
of the same subtable. With the mutant the two rounds with the older timeout
in e3 accept the ARM of d = 16,376.

Mutant 101 needs a west timeout aged 16,367 ticks or more and an ARM in e0.
Before, ``tmoblock`` held a timeout only in a west bank, armed only west
banks and ran outside the twelve. It now holds one in each subtable in
turn, arms every bank of the other subtable and follows ``test=peak``. The
mutant accepts the ARMs of d = 0 in e0 at a = 16,367 and 16,386. On each of mutants 18, 96
and 101 every other run of ``tb/runs.txt`` and ``make bench-extra`` passes.

Mutant 96 survived the earlier ``tmoclaim``, whose DISARM behind four
re-arms waited in entry 2 when the walk reached its record. The case now
puts the DISARM behind one to four re-arms in every bank. A copy of the RTL
that prints the entries matched by the claim check shows the DISARM behind
n re-arms first in entry n - 2 and then in each entry below, since the walk
gives way again each time a re-arm ahead of it starts. Behind one re-arm
the DISARM has started before the walk reaches its record. This was shown
with the job queue of six entries, where the mutant's entry was 3 and the
DISARMs behind five and six re-arms in e1 lost to the walk with mutant 96.
The queue now holds four. Behind five re-arms the DISARM waits at the op
queue head for a free entry and, in ``test=timers``, was applied after its
deadline's tick (accepted 31 cycles before the tick, answered 6 cycles
after it), when the timeout may leave, so the case stops at four re-arms
and no case reaches entry 3. In ``test=timers`` the table is fuller at the end, so
``tmounlink`` there takes its 96 buckets among those that hold at most one
record of the bank.

.. list-table:: Runs on the unchanged RTL and on each mutant, port checks only
   :header-rows: 1
   :widths: 22 30 48

   * - RTL
     - runs that fail
     - first error
   * - unchanged
     - none
     -
   * - mutant 18
     - ``test=latency also=tmooldest``
     - ARM of 8f1fd2b5 with d 16376 at a = 7 accepted at 23879 answered 0,
       expected RANGE (timeouts in e3, a = 7, and e2, a = 6)
   * - mutant 30
     - none
     -
   * - mutant 96
     - ``test=timers``, ``test=tmoclaim``
     - timeout of e3130b3a deadline 0eca after its timer was removed at 61565
   * - mutant 101
     - ``test=peak also=tmoblock``
     - ARM of 9c4f5814 with d 0 at a = 16367 accepted at 68845 answered 0,
       expected RANGE

ARMs past the age limit, behind a lagging bank and after a transfer
===================================================================

``test=tmoage``, ``test=tmolag`` and ``test=tmonext`` check the ARM limit
where the bank or the other subtable is in a state that holds still for
many ticks. The bench needs the exact bank time of every ARM, so it stops
the prescaler, reads ``TICK_COUNT`` and restarts it with ticks of 50 cycles
from a release edge that it knows to the cycle, as ``tmoblock`` does. These
ARMs are accepted 15 to 27 cycles into their tick and at least 27 cycles
after the last transfer on the timeout port, so they are never near a tick,
a transfer or a step of the backlog. The ARMs that pin the cycle at which
the other subtable's figures change are described in `The other
subtable's figures at the cycle`_.

``test=tmolag`` needs a backlog with no timeout waiting. We arm 240 records
of one bank into coarse slot 1, with the prescaler stopped at bank time 0,
so the wrap into tick 256 moves all of them one at a time. The pointer
steps on only after the last move, so the backlog is t - 256 for the whole
cascade. The bank's own answers confirm it: if the cascade ended before the
last point (b = 35), the bank would take d = 16,383 - b there and the run
would fail.

To see that each check can fail, we made each change below in one scratch
copy of the RTL, enabled by a plusarg, and ran the three runs on it. On the
copy without a plusarg all three pass.

.. list-table:: Runs on changed copies of the RTL
   :header-rows: 1
   :widths: 36 14 50

   * - change
     - run
     - first error of the run's own check
   * - the bank's block is not kept once the age passes 16,383
       (``own_wait_block``)
     - ``test=tmoage``
     - ARM of b6466d94 with d 0 at a = 16384 accepted at 68695 answered
       0, expected RANGE
   * - ``live_block`` is not kept once the age passes 16,383
     - ``test=tmoage``
     - ARM of ccb39544 with d 0 at a = 16384 accepted at 68698 answered
       0, expected RANGE
   * - both blocks stay set after the last timeout has left
     - ``test=tmoage``
     - ARM of 910b5ad3 with d 16382 at a = 25002 accepted at 112265
       answered 4, expected OK
   * - ``live_deadline`` gives the bank time instead of the pointer, so
       the backlog never reaches the other subtable
     - ``test=tmolag``
     - ARM of c010a2ad with d 16381 at a = 2 accepted at 7961 answered 0,
       expected RANGE
   * - the other subtable's age is counted one tick high
     - ``test=tmolag``
     - ARM of 68610e4d with d 16380 at a = 2 accepted at 7964 answered 4,
       expected OK
   * - after a transfer the bank counts none of its timeouts until none
       waits
     - ``test=tmonext``
     - ARM of bf7b6e63 with d 16378 at a = 5 accepted at 1015 answered 0,
       expected RANGE
   * - the bank keeps counting the first deadline that waited until none
       waits
     - ``test=tmonext``
     - ARM of fc2f1069 with d 16377 at a = 5 accepted at 1018 answered 4,
       expected OK

In ``test=tmoage`` the first change fails only the ARMs in the bank and
the second only those in the other subtable. The two changes for
``test=tmolag`` reach only what the other subtable sees, so only its ARMs
fail, while in ``test=tmonext`` the bank and the other subtable fail in the
same tick, from the first transfer on.

One more case was run once outside the bench and is in no run. We held two
timeouts of w2, 40 ticks apart, and let the older one through at an age of
16,372 and of 16,390. In the next tick the younger one had a = 16,333 and
16,351, and e1 refused ARMs of d = 16,382 - a and of d = 0, since
``live_block`` stays set until none of the bank's timeouts waits, as the
Timers section states. The bank w2 itself refused by the younger one's age
at 16,372, and every ARM at 16,390, since the age had reached 16,383.

The other subtable's figures at the cycle
=========================================

The runs of the section above, and ``tmotwin``, also place ARMs of the other
subtable on the cycles around the moments at which its figures change, so
that the path of six edges from a bank's state to an ARM is seen at the
ports. An uncontended ARM accepted at edge c is applied at c + 5, where the
bank answer register is loaded (spine micro-architecture, section
Pipeline), and the interface specification takes the other subtable's
figures six cycles before that, at c - 1. It says that a bank may count a
transferred timeout for up to four cycles after the transfer and leaves
free which tick an event sees, so at each moment it allows a window of
several cycles, and the RTL with five edges lies inside that window too. We
therefore hold the runs to the cycles of the present RTL, which follow from
its registers. ``exp_left`` is loaded at the transfer edge E, the bank drops
the timeout at E + 2 and shows the new live deadline and block at E + 3,
and the spine and the bank's limit registers add five edges. After a tick
at edge T the bank time and the block step at T + 2.

.. list-table:: Boundary cycles, as acceptance edges of uncontended ARMs
   :header-rows: 1
   :widths: 34 16 16 34

   * - moment
     - last ARM with the old figures
     - first ARM with the new
     - runs
   * - transfer at E of the only or the oldest waiting timeout
     - E + 3
     - E + 4
     - ``test=tmonext`` (each transfer), ``tmotwin`` (the second),
       ``test=tmomove``, ``test=tmoage`` (the port opening)
   * - tick at T that brings a waiting timeout to age 16,367
     - T + 2 (d = 0 taken)
     - T + 3 (d = 0 refused)
     - ``test=tmoage``
   * - tick at T during the cascade of a lagging bank
     - T - 3
     - T - 2
     - ``test=tmolag``

At a transfer both ARMs ask for d = 16,382 - a', the largest delay that the
timeouts left allow, where a' is the age of the oldest of them, or 0 once
none waits and the bank shows its pointer. The ARM at E + 3 must be refused
and the one at E + 4 taken. Both go to banks of the other subtable with no
timer job in progress, since a job can delay an op by a few cycles and move
the boundary. In ``tmotwin`` the first transfer leaves the second timeout
with the same deadline, so an ARM accepted at E + 4 must still be refused.

The tick in ``test=tmolag`` shows no lag at all. The spine sends the lagging
bank's pointer, not its backlog, and every bank counts the age at its own
bank time, so the other subtable's limit tightens at the cycle at which the
bank time of the ARM steps, as the bank's own limit does. Note that a
literal reading of the specification, with backlogs and ages taken six cycles
before the ARM is applied, would accept d = 16,373 there up to T + 2. The
steps of the pointer at the end of the cascade cannot be timed from the
ports. The bank's own ARMs show a step only when they are answered, nine
cycles after acceptance, which is too late to place an ARM of the other
subtable on it. With one ARM a cycle, an ARM of the bank and one of the
other subtable six cycles later would tell the lag only when a step falls on
one of two edges, so we left the end of the cascade to the steady state at
150 ticks after the wrap.

We ran the five runs on a scratch copy of the RTL with ``xcm_timebase.sv``
from before the second register stage, where the figures reach an ARM after
five edges. Every boundary at a transfer or at the block comes a cycle
earlier there, so the ARM at E + 3 or T + 2 gets the other answer.
``test=tmolag`` passes, since its tick boundary does not pass through the
spine.

.. list-table:: Runs on the RTL with five edges to the other subtable
   :header-rows: 1
   :widths: 20 10 70

   * - run
     - result
     - first error
   * - ``test=tmonext``
     - fails
     - status 0, expected 4, for TCP key 26d45875 opcode 4 argument
       000000000003ffa accepted at 1011 (the ARM of d = 16,378 three
       cycles after the transfer at 1008)
   * - ``test=tmotwin``
     - fails
     - status 0, expected 4, for TCP key 2d1745f7 opcode 4 argument
       000000000003ffe accepted at 4071 (three cycles after the second
       transfer at 4068)
   * - ``test=tmomove``
     - fails
     - status 0, expected 4, for TCP key 713ba4dc opcode 4 argument
       000000000003ffc accepted at 851 (three cycles after the transfer at
       848)
   * - ``test=tmoage``
     - fails
     - status 4, expected 0, for TCP key 66a1b198 opcode 4 argument
       000000000000000 accepted at 68622 (two cycles after the tick of age
       16,367 at 68620)
   * - ``test=tmolag``
     - passes
     -

The first error of each failing run is the response check, and the run's own
check follows with the cycle count, for example ``ARM of 26d45875 with d
16378 at a = 4 accepted at 1011, 3 cycles after the transfer at 1008
answered 0, expected RANGE``. ``test=tmoage`` fails again at the port
opening, where the ARM three cycles after the transfer is taken.

Power of the routed levels
==========================

Review cases B6 and S5 ask that the top's static IR-drop run charge each
bank with its own sign-off run's power (SRAMs, cells and clock), and that the
SRAMs count once. The top's first IR run (run 018) charged each bank with
13.82 mW, its own run's figure with the SRAMs included, and the partition's
run-time SRAM Liberty copies carry no internal or leakage power, so nothing
counts twice. Run 022's sign-off recorded 13.8165 mW for the bank and
127.836 mW for the top, and the release run 024 127.647 mW for the top. The
top's IR check passes in runs 020, 022 and 024, with the worst rail at
1.56% (10.9 mV, VSS) in run 024. The bank of change C8 recorded 13.558 mW
(runs 026 and 027), and the top on it 126.2 mW in release run 027, whose IR
check passes with the worst rail at 1.54% (10.8 mV, VSS).
