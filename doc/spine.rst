======================================
coriander-xcm spine micro-architecture
======================================

The spine is everything of the top level ``xcm`` outside the eight bank
partitions. It takes events from the two engines, hashes each key for both
subtables, issues the event to one bank on each side, pairs the two answers,
and returns the responses in acceptance order on the port of the engine. It
also drives the commit bus, the timer tick and the timeout port, and holds
the register block. The ports, fields, codes, registers and the bank pins are
given in the interface specification and are not repeated here.

.. list-table:: Units of the spine
   :header-rows: 1
   :widths: 26 74

   * - module
     - contents
   * - ``xcm``
     - unit and bank instances, reset synchronizers, bank reset registers
   * - ``xcm_ingress``
     - ingress register, hashes and the two-entry issue queue of one port
   * - ``xcm_hash``, ``xcm_unhash``
     - the two forward hashes, and the inverse hash of one side
   * - ``xcm_issue``
     - issue decision, passing rule and the eight credit counters
   * - ``xcm_s0``
     - request station S0, the registers of the four lanes
   * - ``xcm_r0``
     - response station R0, the registers of the eight answer buses
   * - ``xcm_combiner``
     - one combiner unit per answer bus
   * - ``xcm_rob``
     - reorder buffer and response register of one port
   * - ``xcm_commit``
     - commit-bus registers of the eight banks
   * - ``xcm_timeout``
     - expiry arbiter, inverse hash and timeout register
   * - ``xcm_prescaler``
     - tick prescaler and tick count
   * - ``xcm_regs``
     - register block and the core end of the register handshake
   * - ``xcm_sync``, ``xcm_reset_sync``
     - two-flop synchronizer and reset synchronizer

Pipeline
========

An event accepted at edge t0 moves as follows when it waits for nothing.
Bank row and side never change the count, so the two answers of an event
reach R0 in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - edge
     - register loaded
     - work in the cycle before the edge
   * - t0
     - ingress register
     - the handshake (``ev_valid`` and the registered ``ev_ready``)
   * - t0+1
     - issue queue entry
     - both hashes of the key (later if the queue is full)
   * - t0+2
     - S0 and the reorder-buffer entry
     - credit check, passing rule, bank selects
   * - t0+3
     - bank pin register
     - lane wires up the spine strip
   * - t0+6
     - bank answer register
     - queue, tag read and compare, record read (bank)
   * - t0+7
     - R0
     - answer wires down the spine strip
   * - t0+8
     - reorder-buffer entry, commit-bus register
     - pairing, insert decision, write select
   * - t0+9
     - response register
     - head read of the reorder buffer

The response register is loaded at t0+9, so the event's response is offered
nine cycles after it was accepted. The requirement allows 13, and we use none
of the four spare cycles. Stalls at any stage only add cycles, and are
contention in the sense of the interface specification.

Ingress and issue queue
=======================

Each port has an ingress register and a queue of two entries that hold the
event with both hashes. The ingress register is loaded by every transfer, and
its event moves into the queue at the next edge whenever the queue has room.
``ev_ready`` is registered and is raised only while the queue and the ingress
register together hold at most two events after the current edge, so there is
always a place for one more. In steady flow one event waits at the queue head
and one sits in the ingress register, and the port takes one event per cycle.
Once the head stalls, the queue fills, the next event waits in the ingress
register and ``ev_ready`` falls.

Every event carries the number of older events of the other port that are
still waiting (0 to 3). An event takes the number of events held by the
other port when it is accepted, less the other port's event of the same
cycle if it is a TCP event, and the number falls by one at every issue of the
other port. The oldest of those events are always the ones that count, since
a port issues in order.

The hashes of the event in the ingress register are computed from it every
cycle. That event can only be older than the other port's head while it
waits behind a full queue, and then its hashes are the ones just computed, so
the passing rule below always compares against known hashes.

Issue
=====

One issue decision is made per cycle for the two queue heads. The older head
is the TCP head when its count of older RDMA events is zero, and the RDMA
head otherwise.

* The older head issues when its port has a free reorder-buffer entry and
  both of its banks (``h0[31:30]`` in the west, ``h1[31:30]`` in the east)
  have a credit.
* If the older head issues, the younger head issues beside it when its own
  reorder buffer has room and its banks still have a credit after the older
  one took its own. A bank that both events use therefore needs two credits.
* If the older head cannot issue, the younger head may pass it. It may do so
  only when it shares no bucket with any older event still waiting on the
  other port, in its queue or its ingress register. Buckets are compared as
  the ten bits of bank row and bucket, west with west and east with east.
* An event never passes an older event of its own port.

When both events issue and reach a common bank, ``lane_b_first`` is raised at
that bank if the RDMA event is the older one, so that the bank queues it
first. With both lanes valid and ``lane_b_first`` low, the bank takes lane A
first, which is the order of a TCP and an RDMA event accepted in the same
cycle.

For example, TCP event A waits for a credit of bank w2 while TCP event B and
then RDMA event C are accepted. C's count of older TCP events is two. If C
is a lookup of B's key, it may not pass A, although it shares no bucket with
A, because it would pass B as well. C then waits until A and B have issued.
If C shares no bucket with either, it issues at once.

Credits
-------

The spine keeps one credit counter per bank, reset to ``QUEUE_DEPTH`` (8).
A counter falls by one for every lane that carries an op to its bank and
rises by one for every ``credit`` pulse of the bank. The pulses are
registered in R0 first, so a returned credit is usable two cycles after the
bank freed the queue entry. A counter never exceeds ``QUEUE_DEPTH`` and never
goes below zero. Both are checked by assertions.

Station S0
----------

S0 registers the four lanes. Each lane carries the op (an illegal opcode is
sent as LOOKUP), the argument bits 57 to 0 and the reorder-buffer tag once
for both sides, and bucket and quotient separately for the west and the
east banks, plus one valid bit per bank. The data registers load every cycle
from the queue heads, and only the valid bits say whether an op is on the
lane.

Reorder buffers and the combiner
================================

Each port has a reorder buffer of 16 entries, allocated at issue in order.
The tag of an op is the index of its entry. Besides the key, an entry has one
answer field, which holds the first answer to arrive and is then overwritten
with the response.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - field
     - bits
     - contents
   * - key, insert and illegal flags
     - 34
     - written at allocation
   * - answer status
     - 3
     - side and status of the first answer, later the result bits (hit,
       refused, any side reserved)
   * - answer slice, upper part
     - 15
     - slice bits 43 to 29 of a hit or refused answer, or the row, load and
       slot of a first answer without a slice
   * - answer slice, lower part
     - 29
     - ``argument[28:0]`` from allocation, overwritten by a hit or refused
       answer
   * - pair
     - 13
     - written when the entry pairs the answers itself: the commit flags, the
       side of the first answer, and row and slot of both banks
   * - state
     - 2
     - free, waiting, one answer, done
   * - messages pending
     - 2
     - commit or release still to send to the first and the second bank

A first answer without a slice keeps its bank location in the upper slice
bits, so the insert context in the lower bits survives until the response.
Every field group has its own clock gate and is only clocked when written,
so its flops need no hold mux. Up to eight answers arrive in a cycle, one per
bank, and they may all belong to one port. Each entry therefore selects its
inputs from the eight answers by tag with an AND-OR of eight terms. This
write select is about a quarter of the spine's cells.

Pairing
-------

R0 feeds eight combiner units, one per bank. A unit compares its answer
(port and tag) with the four answers of the opposite side in the same
cycle.

* When the partner answer arrives in the same cycle, which is the normal
  case, both units decide the event at once. The west unit writes the result
  into the entry and marks it done, and each unit sends the commit or release
  of its own bank if that bank answered RESERVED.
* Otherwise the unit sends its answer to the entry. An entry that is still
  waiting stores it as the first answer. An entry that already holds the
  first answer pairs the two itself and records the messages still to be
  sent.

A hit or refused answer also writes its slice into the entry, whichever of
the above applies.

The decision is the same in both places. For an insert, a hit on either
side gives EXISTS. Otherwise the side that answered RESERVED with the lower
load wins, the west side on equal loads. If no side reserved, both buckets
were full and the answer is FULL. The winner gets a commit, and every other
bank that answered RESERVED gets a release. For the other opcodes a hit
gives OK, a refused arm gives RANGE, and no hit gives NOT_FOUND.

The entry keeps only the result bits. The status is formed when the entry
leaves, from the result and the opcode flags:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - result
     - INSERT
     - other opcodes
   * - hit
     - EXISTS, present record
     - OK, record after the op
   * - refused
     - (cannot occur)
     - RANGE, present record
   * - neither, a side reserved
     - OK, ``{0, 0, argument[28:0]}``
     - NOT_FOUND, zero
   * - neither, nothing reserved
     - FULL, zero
     - NOT_FOUND, zero

An illegal opcode is answered ILLEGAL with a zero slice, whatever the banks
answered. Its ops travelled as LOOKUP, so no bank reserved anything for it.

Response register
-----------------

The head entry is released into the response register when it is done, its
messages have left, and the register is empty or being read. The register
then offers the response until ``rsp_ready``. A stalled response port fills
its reorder buffer, and issue on that port stops once the 16 entries are in
use. The other port keeps issuing within the passing rule.

Commit bus
==========

A commit or release must leave as soon as both answers are known, whatever
the response port does, so that a stalled port never holds a bucket. Lane A
of the commit bus carries the messages of TCP inserts and lane B those of
RDMA inserts.

A same-cycle pair sends its messages directly. Every bank answers at most
once per cycle, so each bank receives at most one such message per cycle.
An entry that paired itself holds up to two messages. Each reorder buffer
picks its lowest entry with messages pending and offers them on its own lane,
one to a west bank and one to an east bank. An offer is sent unless a direct
message takes the same bank and lane in that cycle, in which case it waits.
The commit-bus registers are loaded at t0+8 for a same-cycle pair, and one
cycle after the pairing for a pair made in an entry.

An entry is only released once its messages have left, because a new event
in the same entry would overwrite the bank locations that the picker still
reads.

The assertions check that every message goes to a bank slot that answered
RESERVED and has had no message since, and that no slot reserves twice.

Latency of a lookup behind an insert
====================================

Take an insert I accepted at t0 and a lookup L of the same bucket accepted
at t0+g, with both events alone in the block. I is answered at t0+6 and
paired at t0+8, when its commit enters the commit-bus register. The bank
registers the commit at t0+9 and writes the tag and context words. L reaches
its bank at t0+g+3, finds the bucket held by I's pending-insert slot and
waits in the queue until the slot is freed. From there it needs the bank's
three cycles and the spine's R0, combiner and response cycles like any
other op.

With the present bank the lookup's response register was loaded at the
following edges, counted from L's own acceptance, in a simulation with both
events alone in the block:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - g
     - latency of L (cycles)
   * - 1
     - 17
   * - 2
     - 16
   * - 3
     - 15
   * - 4
     - 17

For g = 3 this puts L's answer at the bank pins at t0+15, as if L had
reached the bank at t0+12, three cycles after the commit. For g = 1 and
g = 4 it waits two cycles more inside the bank.

This is contention, so the 13-cycle bound does not apply. The bound for
this case is the one in the interface specification, section Latency.

Timeouts
========

The timeout unit takes the heads of the eight expiry queues round robin,
starting after the bank it took last. A take is a one-cycle ``exp_take``
pulse, and that bank is skipped in the two cycles after the pulse so that its
next head is valid when it is taken again. The taken head goes into a holding
register. From there the inverse hash of its side recovers the key from
``{row, bucket, quotient}``, and the timeout register is loaded with
``{key, 2'b00, deadline}``.

The inverse hash undoes the steps of the forward hash in reverse order.
A step ``x ^ (x << s)`` is undone by ``y ^= y << s``, then ``y ^= y << 2s``,
and so on while the shift is below 32, and a right shift alike. Each inverse
is seven XOR levels deep.

A head is only taken while the holding register is empty, or the timeout
register is empty so that the holding register moves on. This keeps
``tmo_ready`` out of the take decision. The timeout port then carries at most
one timeout every second cycle, which is far above the expiry rate of the
wheels.

Tick prescaler
==============

The prescaler counts down from ``TICK_PERIOD`` and loads it again at every
tick, so a tick comes every ``TICK_PERIOD + 1`` cycles and a new period
applies from the tick after the one in progress. While ``CONTROL.TICK_EN`` is
clear, or in reset, the counter is held at ``TICK_PERIOD``, so the first tick
comes ``TICK_PERIOD + 1`` cycles after the release or the enable. The tick is one register driving all eight banks, so every
bank sees it in the same cycle. ``TICK_COUNT`` counts the ticks.

Register block
==============

The register file lives in the ``clk`` domain. ``reg_req`` crosses through a
two-flop synchronizer. When the synchronized request is high, the
acknowledge flop is low and the core is out of reset, the access is done in
one cycle. A write updates the register, and a read loads the read-data hold
register, which drives ``reg_rdata`` directly. The acknowledge flop is then
set, and it crosses back through a two-flop synchronizer in ``reg_clk`` to
``reg_ack``. It clears when the synchronized request falls.

``reg_we``, ``reg_addr`` and ``reg_wdata`` are used in the core without
synchronizers, because the master holds them stable from the rise of
``reg_req`` until it has seen ``reg_ack``. ``reg_rdata`` is likewise stable from
before the rise of the acknowledge until the next read.

The configuration registers (``CONTROL`` and ``TICK_PERIOD``) sit behind one
clock gate that opens for a write to either of them and during core reset.
The counters, ``TICK_LOST`` and ``STATUS`` are plain registers. ``TICK_LOST``
collects the banks' ``tick_lost`` pulses (a set wins over a clear in the
same cycle), ``FULL_INSERTS`` counts FULL responses as they enter the
response registers, and ``TIMEOUTS`` counts transfers on the timeout port.
Every counter takes its pulse one cycle late from a register, which keeps the
port handshakes and the reorder-buffer head out of the 32-bit carry chains.

Resets
======

Both reset pins are asserted asynchronously and released through a reset
synchronizer of two flops. ``rst_n`` has one synchronizer in ``clk``, and
``reg_rst_n`` has one in ``reg_clk`` and another in ``clk``. The pin is also
ANDed into the synchronizer output, so the reset holds from the moment the
pin falls whatever the flops held before, and in ``scan_mode`` the output
follows the pin alone.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - reset
     - what it resets
   * - core, from ``rst_n``
     - every spine register with a reset except the core end of the register
       handshake, and through one register per bank the bank's ``rst_n`` pin
   * - register port in ``clk``, from ``reg_rst_n``
     - request synchronizer, acknowledge flop, read-data hold register
   * - register port in ``reg_clk``, from ``reg_rst_n``
     - acknowledge synchronizer

The synchronizer output is used as a synchronous reset by every spine
register, and the bank reset registers have no reset of their own, so every
flop but those of the synchronizers can be a scan flop. The banks come out
of reset one cycle after the spine. The event ports keep ``ev_ready`` low
until every bank reports ``ready``, and ``ev_ready``, ``rsp_valid``,
``tmo_valid`` and ``reg_ack`` are also gated by the synchronizer outputs, so
they fall as soon as a reset is asserted instead of at the next edge.

A core reset alone clears the table and every event in flight, but an
acknowledged register read keeps its data and acknowledge until ``reg_req``
falls, and an access that has not been done yet waits until the core is out
of reset. A register-port reset alone drops the acknowledge and leaves the
core, its configuration and its table as they are.

Clock gates on the ingress registers, the issue queues, the reorder buffers
and the configuration registers have their domain's reset ORed into the
enable, so that they are clocked during a synchronous reset.

Scan
====

``scan_in[2b+c]`` and ``scan_out[2b+c]`` connect chain ``c`` of bank ``b``
(``u_bank_w0`` to ``u_bank_w3``, then ``u_bank_e0`` to ``u_bank_e3``).
Bits 16 to 18 are the spine's own chains, which the flow stitches, so the
RTL ties ``scan_out[18:16]`` low. Every clock gate has ``scan_en`` on its test
enable.
