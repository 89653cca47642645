=======================
coriander-xcm interface
=======================

coriander-xcm keeps up to 8,192 exchange contexts, each under a 32-bit key,
and a timer for each of them. Two engines send events (lookup, insert,
update, delete, arm and disarm a timer), each event gets exactly one
response on the response port of its engine, and timers that run out leave
on the timeout port. This document gives what is visible at the pins of the
block and of its bank partition, and the layout of every SRAM word.

All times are in cycles of ``clk`` unless stated.

Top-level ports
===============

Every handshake is valid/ready: a transfer happens at a rising edge of
``clk`` where both are high. A valid, once raised, stays high with stable
data until the transfer. Ready may change at any time.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``tcp_ev_valid``, ``tcp_ev_ready``
     - in, out
     - 1, 1
     - TCP event handshake
   * - ``tcp_ev_data``
     - in
     - 96
     - TCP event, see `Events`_
   * - ``rdma_ev_valid``, ``rdma_ev_ready``
     - in, out
     - 1, 1
     - RDMA event handshake
   * - ``rdma_ev_data``
     - in
     - 96
     - RDMA event
   * - ``tcp_rsp_valid``, ``tcp_rsp_ready``
     - out, in
     - 1, 1
     - response to TCP events
   * - ``tcp_rsp_data``
     - out
     - 80
     - see `Responses`_
   * - ``rdma_rsp_valid``, ``rdma_rsp_ready``
     - out, in
     - 1, 1
     - response to RDMA events
   * - ``rdma_rsp_data``
     - out
     - 80
     - RDMA response
   * - ``tmo_valid``, ``tmo_ready``
     - out, in
     - 1, 1
     - timeout handshake
   * - ``tmo_data``
     - out
     - 48
     - see `Timeouts`_
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake, see `Register port`_
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - scan chains, see `Scan`_

Events
======

An event is ``{key[31:0], opcode[3:0], argument[59:0]}``, so ``key`` is
``ev_data[95:64]``, ``opcode`` is ``ev_data[63:60]`` and ``argument`` is
``ev_data[59:0]``. Bits of the argument that an opcode does not use are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - code
     - opcode
     - effect when the key is present (a hit)
   * - 0x0
     - LOOKUP
     - none; the response carries the record
   * - 0x1
     - INSERT
     - none, answered EXISTS; on a miss the key is added with
       ``context = argument[28:0]``, timer disarmed, answered OK
   * - 0x2
     - UPDATE
     - ``context = (context & ~argument[57:29]) | (argument[28:0] & argument[57:29])``
   * - 0x3
     - DELETE
     - the record is removed, and its timer with it
   * - 0x4
     - ARM
     - the timer is (re)started with a delay of ``d = argument[13:0]``
       ticks, see `Timers`_
   * - 0x5
     - DISARM
     - the timer is stopped; a disarmed record is answered OK unchanged
   * - 0x6 to 0xF
     - illegal
     - none, answered ILLEGAL whether the key is present or not

Every defined opcode other than INSERT answers NOT_FOUND on a miss and
changes nothing.

Responses
=========

A response is ``{status[3:0], key[31:0], slice[43:0]}``: ``status`` is
``rsp_data[79:76]``, ``key`` (the event's key, used as its tag) is
``rsp_data[75:44]`` and ``slice`` is ``rsp_data[43:0]``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - code
     - status
     - meaning
   * - 0x0
     - OK
     - the key was present (or was inserted) and the operation was done
   * - 0x1
     - NOT_FOUND
     - the key is not present; nothing was changed
   * - 0x2
     - EXISTS
     - INSERT of a present key; nothing was changed
   * - 0x3
     - FULL
     - INSERT with both candidate buckets full; nothing was changed
   * - 0x4
     - RANGE
     - ARM refused because its deadline would pass a full wheel revolution
       from the bank's pointers, or from the oldest deadline still waiting
       to leave or due in the bank or in the banks of the other subtable
       (see `Timers`_); nothing was changed
   * - 0xF
     - ILLEGAL
     - the opcode is not defined; nothing was changed

The slice is ``{armed, deadline[13:0], context[28:0]}``: ``armed`` is
bit 43, ``deadline`` bits 42 to 29 and ``context`` bits 28 to 0. It
holds the record after the operation for OK (for DELETE, the record as it
was removed), the present record for EXISTS and RANGE, and zero for
NOT_FOUND, FULL and ILLEGAL. A disarmed record keeps the deadline it last
had (zero after an insert).

Each response port answers its own engine's events in the order they were
accepted, one response per event.

Timeouts
========

A timeout is ``{key[31:0], 2'b00, deadline[13:0]}``: the key of the expired
exchange in ``tmo_data[47:16]`` and its deadline in ``tmo_data[13:0]``.
The timer is disarmed when its timeout is generated, and the record stays in
the table. Timeouts of different banks leave in no fixed order.

Ordering
========

The block applies events to the table in acceptance order: an event
accepted in an earlier cycle acts first, and in a cycle in which both ports
accept, the TCP event acts before the RDMA event. The response of an event,
on either port, reflects every event accepted before it and none accepted
after it. This holds when events wait for credits, reorder-buffer entries
or a stalled response port.

The cases where requests meet on one resource are settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests that meet
     - outcome
   * - the same key from both ports in one cycle
     - TCP first, then RDMA (an INSERT on each: TCP is answered OK, RDMA
       EXISTS)
   * - the same key from both ports in different cycles
     - acceptance order, whatever the stalls at issue or at the response
       ports
   * - keys that share a bucket
     - acceptance order; an INSERT that takes the last free way makes a
       later INSERT of another key on both full buckets answer FULL
   * - an event on a key and a timeout of that key
     - the timeout leaves if the bank's list manager began the record's
       expiry before the event was applied, and may leave if the deadline
       had been reached when the event was applied; an ARM or DISARM
       applied after the expiry finds the record disarmed. After an ARM,
       DISARM or DELETE has been answered, at most one timeout with the
       old deadline may still leave, and only if that deadline had been
       reached when the event was applied. A consumer that re-arms can
       tell such a stale timeout by its deadline, because no ARM is given
       the deadline of a timeout that still waits to leave, or of a record
       due and not yet expired, in its own bank or in a bank of the other
       subtable, which holds the key's other bucket.
   * - a response port and the timeout port
     - independent; no order between them
   * - register accesses
     - one at a time, by the four-phase handshake
   * - a register write and an event
     - no order is promised; a new tick period applies from the next tick

Latency
=======

An event that waits for nothing is answered 9 cycles after the edge that
accepted it (the response is valid from that edge on), the same on every
bank, against a bound of 13. An event is contended when it waits for a port,
a credit, a reorder-buffer entry, a bank SRAM cycle, the other lane's op in
the same bank, or a bucket held by an older event. A lookup accepted one to
three cycles after an INSERT that reserved the same bucket is answered within
20 cycles on otherwise idle ports while the list managers of both the
insert's banks have no work. A list manager goes ahead of the commit and
the lookup, so its work can add to that.

Timers
======

A prescaler divides ``clk`` into ticks of ``TICK_PERIOD + 1`` cycles while
``CONTROL.TICK_EN`` is set, and a 14-bit count of the ticks that the banks
take is the time t (``TICK_COUNT``). The prescaler is held while the core is in reset or
``TICK_EN`` is clear, so the first tick comes ``TICK_PERIOD + 1`` cycles after
the release or the enable, and a new ``TICK_PERIOD`` applies from the tick
after the one in progress. Tick k, from which every timeout bound below
counts, is the ``clk`` edge ``release + k(TICK_PERIOD + 1)``, at which the
prescaler's tick register is loaded. The release is the fourth ``clk`` edge
after ``rst_n`` rises, or the edge that sets ``TICK_EN``. The banks share
the time, and each bank keeps its own pointer time and a backlog: a tick
adds one to the time, and each bank's list manager then steps its pointers,
expiring the records due at each step. The backlog is the number of ticks a
bank's pointers still lag. A bank whose backlog has reached 4,090 holds the
ticks from the third cycle after that edge to the third cycle after the
backlog falls below 4,090 again:
a tick that comes while any bank holds them is dropped by every bank and not
counted, each holding bank sets its bit in ``TICK_LOST``, and every
timer then runs late by the dropped ticks but never early. A backlog never
exceeds 4,093.

An ARM with delay ``d`` on a record in a bank with backlog ``b`` sets
``deadline = (t + d + 1) mod 16384``. It is refused with RANGE if
``b + d + 1 > 16383``, or if ``a + d + 1 > 16383``, where ``a`` is the number of
ticks from the oldest deadline among the bank's waiting timeouts to ``t``. A
timeout waits from its record's expiry until it is transferred on the timeout
port, and the bank may still count it for four cycles after the transfer.
While ``a`` is 16,383 or more, every ARM of the bank is refused until none of
its timeouts waits.

A key has one bucket in each subtable, and a DELETE and an INSERT can move it
to the other one while a timeout of its old record still waits, or while its
old record is due and not yet expired. So the rule extends to the four banks
of the other subtable: the ARM is also refused if ``m + d + 1 > 16383``, where
``m`` is the largest of those banks' backlogs and ages ``a``. Once one of them
has a waiting timeout of age 16,367 or more, every ARM is refused until none
of that bank's timeouts waits, even after the old one has left. Those
banks' pointer times and oldest waiting deadlines are taken six cycles
before the ARM is applied, at most one cycle before the ARM was accepted,
and their backlogs and ages are counted from them at the ARM's time ``t``. So an ARM is accepted for any ``d`` up to ``16382 - max(b, a, m)``, and
its deadline never equals the deadline of a timeout that can still leave for
the same key. For example, with the timeout (K, 3) waiting behind a west bank
at time 5 and K inserted again into an east bank, an ARM of K there is
refused for ``d`` = 16,381 (deadline 3) and accepted for 16,380 (deadline 2).
With no backlog and no timeout waiting, any ``d`` up to 16,382 is accepted. With ``tmo_ready`` high and ticks at least
8 cycles apart, a bank that keeps up has ``b`` and ``a`` of at most
``1 + floor((284 + 48n) / (TICK_PERIOD + 1))`` by the bound under timer jobs
below, so with the reset value of ``TICK_PERIOD``, n up to 14 and every
bank keeping up, an ARM is accepted for any ``d`` up to 16,381. The
record expires when the bank's pointers reach its deadline: never before
the ``d + 1``-th tick after the ARM took effect, so at least ``d`` whole tick
periods pass. An event is applied in its bank at an edge between its
acceptance and its response; which ticks it sees in that window is free.

For an ARM that waits for nothing these delays are exact. Accepted at edge
``c``, it is applied at edge ``c + 5`` with the time of the last tick whose
edge is ``c + 2`` or earlier. It counts a timeout of the other subtable that
was transferred at edge ``E`` if ``c`` is ``E + 3`` or earlier, and not if
``c`` is ``E + 4`` or later. Once the tick at edge ``T`` brings a waiting
timeout of the other subtable to the age of 16,367, it is refused if ``c``
is ``T + 3`` or later.

Without backpressure on ``tmo_ready``, and while no event or timer job is
under way in the bank, the timeout of a record is presented on ``tmo_valid``
at most 16 + 12n + 2m cycles after the tick that brings its deadline
(12 + 2m cycles when n is 0). Here n counts the expiries of the bank's other
records and every move, this record's own included, at that tick or still
waiting from earlier ticks, and m is the number of timeouts of other banks
that the port presents after that tick and before this one. No timer job is
under way from the tick on when the bank's last event before the tick was
answered at least 28 cycles before it, with no other timer job of the bank
waiting then. With ticks of 8 cycles (``TICK_PERIOD`` of 7) a bank keeps up,
without timer jobs, while its wheel's work averages at most 8 cycles a tick,
at 11 cycles an expiry, 17 a move and 2 a step into a fine slot that is not
known to be empty, for example one expiry in every second tick of records
armed less than 256 ticks ahead. With shorter ticks, or more work, the
backlog grows and timeouts leave later. Timer events delay timeouts further,
as given below. In every case no timeout leaves before its
deadline and none is lost or repeated. An ARM of an armed
record restarts it with the new deadline. DISARM and DELETE of an armed
record remove the timer; a timeout for the old deadline can still leave
only if that deadline had been reached when the event was applied (see
`Ordering`_). The bank's time ``t`` of an ARM is read when the ARM is
applied to the record.

A stalled ``tmo_ready`` fills the banks' expiry queues. A bank with a full
expiry queue stops stepping its pointers and counts ticks in its backlog;
events, including ARM, DISARM and DELETE, keep being answered.

ARM, DISARM and DELETE events share the bank's list manager with the wheel. A
timer job is an ARM that is not refused, or a DISARM or DELETE of an armed
record. The wheel's work is the pointer steps, the moves of a cascade and the
expiries. Jobs and the wheel take turns. While the wheel owes work, the
cycles taken by jobs less those taken by the wheel are counted, and the wheel
goes ahead of waiting jobs while the count is above zero. Work once started
runs to its end, and the jobs get any overrun back before the wheel's next
turn. A job takes at most 28 cycles (a re-arm of a record with both
neighbours into a non-empty list, all on one way, with every SRAM pass
granted as late as the bank's slots allow). A move takes at most 17 cycles,
an expiry 11 and a pointer step 2, or none when the manager already knows
the next fine slot to be empty.

While its ticks are at least 8 cycles apart and ``tmo_ready`` is high, every
timeout of a bank is presented at most 280 + 48n cycles after the tick that
brings its deadline, however many timer jobs the bank receives. Here n counts
the expiries of the bank's other records and every move, this record's own
included, from tick S until this timeout, so a record that moves and then
expires counts twice. S is the latest tick, at or before the deadline, at
which every timeout of the bank with an earlier deadline had been presented,
and after the last of those timeouts no wrap of the bank's fine wheel had
moved records. Each of these is known at the ports: the deadlines from the
ARM responses, the moves from the delays (a record is moved once, at the wrap
into its deadline's coarse slot, when its deadline lay 256 or more ticks
after the bank's pointers at the ARM, which holds for every ``d`` of 255 or
more and can hold for a smaller ``d`` while the bank has a backlog), and the
ticks from the edges above. At tick S the bank owes no wheel
work beyond pointer steps.

The bound is derived as follows, counting from the cycle in which the bank
accepts the tick that brings deadline T.

* Only jobs whose events were applied before that tick can hold up the
  wheel's work up to T. An ARM due at a pointer value up to T holds the step
  to that value, and a job on a record due by T makes its expiry give way if
  the event came before the deadline. At most four such jobs are queued or
  in flight, and one more may be running with up to 27 cycles left, so
  they take 27 + 4 x 28 = 139 cycles. The walk gives way at most once for
  each of the four, 3 cycles each.
* The wheel's own work is the step into T and one earlier step (2 cycles
  each), the n moves and expiries (17 cycles at most each) and the timeout's
  expiry (11), so W = 15 + 17n. Further steps for earlier ticks are covered
  by the tick spacing, since each costs at most 4 cycles with the jobs
  beside it and its tick came at least 8 cycles earlier.
* Every other job starts only when the count is at zero or below. The
  five jobs above leave the wheel at least 51 cycles in hand (the count's
  limit of 63, less the 12 cycles of giving way). Beyond those the jobs
  take at most as many cycles as the wheel, plus one last job of 28 cycles.
* 22 cycles cover the tick and timeout pipelines, a wrap and the other banks
  at the timeout port.

When W is above 51 cycles this gives 22 + 139 + 12 + W + (W - 51) + 28 =
180 + 34n. For n up to 2 the wheel's work fits in the cycles in hand, and
the sum is at most 22 + 139 + 12 + 49 = 222 cycles. The case n = 0 (188
cycles) is the job under way and the step into T, after which the walk
gives way in turn to four long jobs on records due at T ahead of this one,
and then the expiry. Both lie within the bound of 280 + 48n stated above.
Without jobs that hold the wheel the sum is 22 + 27 + 16 + 2W + 28 =
123 + 34n, where 16 is the overrun of the wheel's last turn, which the jobs
take back first.

Jobs get every cycle that the wheel does not owe, and at least half of the
manager while the wheel owes work and a job waits, less one overrun of at
most 16 cycles. With ticks of 16 cycles and few records due, a bank takes one
job of 28 cycles every 32 cycles. When timer jobs come faster than the
manager takes them, its job queue fills and the bank holds ARM, DISARM and
DELETE ops at its queue head, which backs up the spine's credits and then the
event ports. The wheel keeps its turns, so timeouts stay within the bound.
With ticks closer than 8 cycles, or more records due than the wheel's half of
the manager can take, the backlog grows and timeouts leave later, never
early.

The sustained workload at 1.5 events per cycle gives each bank about one
timer job in 40 cycles, and a west bank one in 34 because inserts that tie go
west. The latest timeout of ``test=workload`` leaves 305 cycles after the
tick that brings its deadline, behind a cascade, within the bound. During a
cascade of 104 records, ``test=tmocascade`` sees the bank take one short ARM
in about 19 cycles, against one in about 9 cycles without the cascade.
``test=tmobound`` holds every timeout to the bound with one timer job in 84
cycles to one bank, mostly re-arms of a record with both neighbours, alone
and with a lookup or an update in every second cycle. ``test=tmoload`` does
the same with one job in 34 cycles, a west bank's workload rate, and a lookup
or an update in every third cycle, and ``test=tmoflood`` with one job in 12
cycles, faster than the manager takes them.

Register port
=============

The register port is a four-phase handshake synchronous to ``reg_clk``. The
master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, the block raises ``reg_ack`` once the access is done (with
``reg_rdata`` valid for a read), the master lowers ``reg_req``, and the block
lowers ``reg_ack``. The master must hold its outputs stable from raising
``reg_req`` until it sees ``reg_ack`` high, and raise ``reg_req`` again only
after it sees ``reg_ack`` low. ``reg_rdata`` holds the read data from the
rise of ``reg_ack`` until ``reg_req`` falls. Each input may reach its pin up to
4 ns after the ``reg_clk`` edge that launched it, in any order. The core
synchronizes ``reg_req`` and makes the access at the sixth ``clk`` edge after
the first edge that sees it, so the fields are settled by then. The access
itself happens in the core domain, so a transfer takes about ten ``reg_clk``
cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x58434D01
     - block identifier and version
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``TICK_EN``: the prescaler runs
   * - 0x0008
     - ``TICK_PERIOD``
     - RW
     - 0x000003E7
     - bits 15 to 0: cycles per tick minus one
   * - 0x000C
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``READY``: every bank has cleared its tables and the event
       ports are open
   * - 0x0010
     - ``TICK_LOST``
     - W1C
     - 0x00000000
     - bits 3 to 0: banks w0 to w3, bits 7 to 4: banks e0 to e3; set
       when a tick was dropped while the bank held the ticks
   * - 0x0014
     - ``TICK_COUNT``
     - RO
     - 0x00000000
     - bits 13 to 0: ticks taken by the banks since reset, modulo 16384
   * - 0x0020
     - ``TCP_EVENTS``
     - RO
     - 0
     - TCP events accepted, modulo 2^32
   * - 0x0024
     - ``RDMA_EVENTS``
     - RO
     - 0
     - RDMA events accepted, modulo 2^32
   * - 0x0028
     - ``TIMEOUTS``
     - RO
     - 0
     - timeouts transferred, modulo 2^32
   * - 0x002C
     - ``FULL_INSERTS``
     - RO
     - 0
     - inserts answered FULL, modulo 2^32

Fields not listed read as zero. Other addresses read as zero and ignore
writes; every access is acknowledged.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the core: every event and response in flight is dropped, the
       registers return to their reset values, every bank clears its tag
       SRAM and both wheels (the table is empty afterwards). The event
       ports' ready and the response and timeout ports' valid fall just
       after the second or third ``clk`` edge after ``rst_n`` falls, and the
       logic behind them is reset from the next edge. A transfer at an edge
       where ready or valid was still high is made, and an event accepted
       so is dropped with the others in flight. Ready rises again when the
       clearing ends, just after the 264th ``clk`` edge after ``rst_n``
       rises, and valid stays low until then. A response or timeout whose
       valid the reset takes back is dropped without a transfer. A
       register access not yet acknowledged waits until the core's reset has
       been released (``STATUS.READY`` then reads 0 until the clearing ends);
       an acknowledged read keeps its data until ``reg_req`` falls.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - clears the register port and the core end of its handshake:
       ``reg_ack`` falls just after the second or third ``reg_clk`` edge
       after ``reg_rst_n`` falls, and any transfer in progress is abandoned
       (a write may or may not have been done, and is then done whole).
       The core keeps running with its configuration and table. The master
       must be reset with it.

Both resets may be asserted together, in either order and at any time. Every
output changes only just after an edge of its port's clock, so neighbours that
keep running need not be reset with the block. The one exception is
``reg_rdata``, which is loaded in the core domain and may change just after a
``clk`` edge while ``reg_ack`` is low. It holds from the rise of ``reg_ack``
until ``reg_req`` falls, which is when the master samples it. An event, a register access or
a timeout may be transferred in the first cycle after the port's ready or
valid rises again.

Scan
====

Scan is full, one set of chains per clock. ``scan_in[2b+c]`` and
``scan_out[2b+c]`` are chain ``c`` (0 or 1) of bank ``b``, with ``b`` from 0 to 7
for ``u_bank_w0`` to ``u_bank_w3`` and ``u_bank_e0`` to ``u_bank_e3``; bits 16
and 17 are the spine's two ``clk`` chains, and bit 18 the ``reg_clk`` chain.
``scan_en`` shifts and holds the clock gates open through their test enable;
``scan_mode`` makes the reset synchronizers follow their reset pins. Scan
flops invert, so ``scan_out`` may carry the complement of the pattern,
depending on the chain's length.

Hashing
=======

Side 0 (west) and side 1 (east) each hash the key with a bijective function
of 32 bits. With ``<<`` and ``>>`` logical shifts on 32 bits and ``rotl`` a
left rotation:

.. code-block:: text

   h0(k): a = k ^ (k << 5);  b = rotl(a, 12); c = b ^ (b << 8);  d = rotl(c, 24); h0 = d ^ (d << 15)
   h1(k): a = k ^ (k << 5);  b = rotl(a, 14); c = b ^ (b >> 13); d = rotl(c, 23); h1 = d ^ (d << 10)

For example ``h0(0x12345678) = 0x421912CE`` and ``h1(0x12345678) = 0xA3656193``.
On side ``s``, ``h_s[31:30]`` selects the bank (row 0 to 3), ``h_s[29:22]`` the
bucket and ``h_s[21:0]`` is the quotient kept in the tag. A key lives in at
most one side. An INSERT that misses goes to the side whose bucket holds
fewer keys, the west side on a tie, and to the lowest free way there; it is
answered FULL when both buckets hold four keys.

Bank partition pins
===================

The eight banks are copies of ``xcm_bank``. Every input goes straight into a
register and every output comes straight from one. Lane A carries TCP events
and lane B RDMA events; each lane is seen by the four banks of its side, and
``lane_x_valid`` is the bank's own valid bit.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - pin
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the spine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan shift enable and the bank's two chains
   * - ``lane_a_valid``, ``lane_b_valid``
     - in
     - 1 each
     - an op for this bank on the lane
   * - ``lane_x_op``
     - in
     - 3
     - bank op: the event opcode, with illegal opcodes sent as LOOKUP
   * - ``lane_x_bucket``
     - in
     - 8
     - ``h_s[29:22]``
   * - ``lane_x_quot``
     - in
     - 22
     - ``h_s[21:0]``
   * - ``lane_x_arg``
     - in
     - 58
     - ``argument[57:0]``
   * - ``lane_x_tag``
     - in
     - 4
     - reorder-buffer entry of the event on its port
   * - ``lane_b_first``
     - in
     - 1
     - with both lanes valid: the lane B op is the older one and is queued
       first
   * - ``cmt_a_valid``, ``cmt_b_valid``
     - in
     - 1 each
     - a commit-bus message for this bank, for an insert from lane A or B
   * - ``cmt_x_commit``
     - in
     - 1
     - 1 commits the pending insert, 0 releases it
   * - ``cmt_x_slot``
     - in
     - 3
     - pending-insert slot, as answered
   * - ``tick``
     - in
     - 1
     - one-cycle tick pulse, the same cycle in every bank, and none while
       a bank holds the ticks
   * - ``credit``
     - out
     - 1
     - one op has left the bank's queue (one credit returned)
   * - ``ans_valid``
     - out
     - 1
     - an answer
   * - ``ans_port``
     - out
     - 1
     - 0 for a lane A op, 1 for lane B
   * - ``ans_tag``
     - out
     - 4
     - the op's ``lane_x_tag``
   * - ``ans_status``
     - out
     - 2
     - 0 MISS, 1 HIT, 2 RESERVED (insert miss, slot taken), 3 REFUSED
       (ARM hit refused for range)
   * - ``ans_load``
     - out
     - 3
     - valid ways in the bucket as read, 0 to 4
   * - ``ans_slot``
     - out
     - 3
     - pending-insert slot, with RESERVED
   * - ``ans_slice``
     - out
     - 44
     - the response slice, with HIT and REFUSED
   * - ``exp_valid``
     - out
     - 1
     - the expiry queue's head is shown
   * - ``exp_bucket``, ``exp_quot``, ``exp_deadline``
     - out
     - 8, 22, 14
     - the expired record's bucket, quotient and deadline
   * - ``exp_take``
     - in
     - 1
     - one-cycle pulse: the head was taken; the spine takes from the same
       bank again only from the fourth cycle after a pulse
   * - ``exp_left``
     - in
     - 1
     - one-cycle pulse: the bank's oldest timeout taken by the spine was
       transferred on the timeout port
   * - ``tick_hold``
     - out
     - 1
     - the backlog has reached 4,090: hold the ticks of every bank
   * - ``live_deadline``
     - out
     - 14
     - the oldest deadline whose timeout may still leave: the oldest
       waiting deadline, or the pointer time when that is older
   * - ``live_block``
     - out
     - 1
     - a timeout of age 16,367 ticks or more has waited, and a timeout still waits
   * - ``other_deadline``, ``other_block``
     - in
     - 14, 1
     - the oldest ``live_deadline`` of the other subtable's four banks and
       the OR of their ``live_block``
   * - ``ready``
     - out
     - 1
     - the bank has cleared its tag SRAM and wheels since reset

A bank answers an op that waits for nothing exactly three cycles after the
edge that registered it: ``lane_x_valid`` registered at edge ``n`` gives
``ans_valid`` registered at edge ``n + 3``. It accepts two ops in a cycle when
the spine holds credits for both, answers at most one op per cycle, and
returns one credit for each op it takes from its queue. It takes up to two
commit-bus messages in a cycle, and needs no credit for them.

SRAM words
==========

Each bank has seven single-port SRAMs. A link names a record of the bank as
``{bucket[7:0], way[1:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - SRAM
     - address
     - word
   * - tag, 256 x 128
     - bucket
     - way ``w`` in bits ``32w+31`` to ``32w``: bit 31 valid, bits 30 to 9
       quotient, bits 8 to 0 zero
   * - context way 0 to 3, 256 x 64 each
     - bucket
     - bits 63 to 35 context, bit 34 armed, bits 33 to 20 deadline, bits 19
       to 10 previous link, bits 9 to 0 next link
   * - fine wheel, 256 x 32
     - deadline[7:0]
     - bit 20 non-empty, bits 19 to 10 head link, bits 9 to 0 tail link,
       bits 31 to 21 zero
   * - coarse wheel, 64 x 28
     - deadline[13:8]
     - bit 20 non-empty, bits 19 to 10 head link, bits 9 to 0 tail link,
       bits 27 to 21 zero

Links of a list's head (previous) and tail (next) are not read. A wheel word
with non-empty clear ignores its links.
