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
     - hashes and the two event slots of one port
   * - ``xcm_hash``, ``xcm_unhash``
     - the two forward hashes, and the inverse hash of one side
   * - ``xcm_issue``
     - issue decision, passing rule and the eight credit counters
   * - ``xcm_s0``
     - request station S0, the registers of the four lanes
   * - ``xcm_r0``
     - response station R0, the registers of the eight answer buses
   * - ``xcm_combiner``
     - one combiner unit per answer bus, for same-cycle pairs
   * - ``xcm_rob``
     - reorder buffer, commit-bus holding register, staging and response
       registers of one port
   * - ``xcm_commit``
     - commit-bus registers of the eight banks
   * - ``xcm_timeout``
     - expiry arbiter, inverse hash and timeout register
   * - ``xcm_prescaler``
     - tick prescaler
   * - ``xcm_timebase``
     - tick gate and tick count of the shared time, and the oldest live
       deadline of each subtable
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
     - ingress slot
     - the handshake (``ev_valid`` and the registered ``ev_ready``), both
       hashes of the key
   * - t0+1
     - S0 and the allocation register of the reorder buffer
     - credit check, passing rule, bank selects
   * - t0+2
     - bank pin register
     - lane wires up the spine strip
   * - t0+5
     - bank answer register
     - queue, tag read and compare, record read (bank)
   * - t0+6
     - R0
     - answer wires down the spine strip
   * - t0+7
     - answer records of the reorder-buffer entry, commit-bus register
     - write select by tag; same-cycle pairing and insert decision in the
       combiner
   * - t0+8
     - staging register
     - head read of the reorder buffer
   * - t0+9
     - response register
     - pairing of the two answer records, response status and slice

The response register is loaded at t0+9, so the event's response is offered
nine cycles after it was accepted. The requirement allows 13, and we use none
of the four spare cycles. Stalls at any stage only add cycles, and are
contention in the sense of the interface specification.

Compared with the budget in the specification (section Pipeline and
latency), the hashes are computed in front of the ingress slot, so an event
can issue in the cycle after its acceptance. That cycle pays for a second
cycle behind R0: the reorder buffer stores the two
answers as they come and pairs them only at its head, so neither the issue
decision nor the pairing has to reach all 16 entries within the cycle in
which it is made. The issue decision drives only clock gate enables, the
credit counters, the lane valid bits and a few occupancy counters.

Ingress slots
=============

Each port has two event slots, which hold an event with both hashes in
acceptance order. The hashes are computed from ``ev_data`` on its way in, and
an accepted event is written into the first slot that is free after the
edge. Slot 0 is the head. When the head issues, slot 1 moves into slot 0,
and an event accepted in that cycle takes the slot that the move frees.
``ev_ready`` is registered and is raised only while at most one event is held
after the current edge, so there is always a free slot for the next
transfer. In steady flow the head issues every cycle and the port takes one
event per cycle. Once the head stalls, slot 1 fills and ``ev_ready`` falls.

The data select of each slot depends only on the registered occupancy, and
the issue decision reaches the slots through their clock gate enables alone.

Every event carries the number of older events of the other port that are
still waiting (0 to 2). An event takes the number of events that the other
port still holds after the edge, counting the other port's event of the same
cycle only if it is a TCP event, and the number falls by one at every issue
of the other port. The oldest of those events are always the ones that
count, since a port issues in order.

Issue
=====

One issue decision is made per cycle for the two ingress heads. The older
head is the TCP head when its count of older RDMA events is zero, and the
RDMA head otherwise.

* The older head issues when its port has a free reorder-buffer entry and
  both of its banks (``h0[31:30]`` in the west, ``h1[31:30]`` in the east)
  have a credit.
* If the older head issues, the younger head issues beside it when its own
  reorder buffer has room and its banks still have a credit after the older
  one took its own. A bank that both events use therefore needs two credits.
* If the older head cannot issue, the younger head may pass it. It may do so
  only when it shares no bucket with any older event still waiting on the
  other port, in either slot. Buckets are compared as the ten bits of bank
  row and bucket, west with west and east with east.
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

The spine keeps one credit counter per bank, reset to ``QUEUE_DEPTH`` (12).
A counter falls by one for every lane that carries an op to its bank and
rises by one for every ``credit`` pulse of the bank. The pulses are
registered in R0 first, so a returned credit is usable two cycles after the
bank freed the queue entry. The counts one up, one down and two down are
formed from the register, and the issue decision only selects among them. A
counter never exceeds ``QUEUE_DEPTH`` and never goes below zero. Both are
checked by assertions.

Station S0
----------

S0 registers the four lanes. Each lane carries the op (an illegal opcode is
sent as LOOKUP), the argument bits 57 to 0 and the reorder-buffer tag once
for both sides, and bucket and quotient separately for the west and the
east banks, plus one valid bit per bank. The data registers load every cycle
from the ingress heads, and only the valid bits say whether an op is on the
lane.

Reorder buffers and the combiner
================================

Each port has a reorder buffer of 16 entries, allocated at issue in order.
The tag of an op is the index of its entry. The issued event waits one cycle
in an allocation register and is written into its entry from there, so the
issue decision drives one clock gate instead of the write enables of every
entry. Besides the key, an entry has a short record of each bank's answer
and one slice.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - field
     - bits
     - contents
   * - key, insert and illegal flags
     - 34
     - written from the allocation register
   * - west record, east record
     - 10 each
     - row, status, load and slot of the answer of that side
   * - slice, upper part
     - 15
     - slice bits 43 to 29 of a hit or refused answer
   * - slice, lower part
     - 29
     - ``argument[28:0]`` from allocation, overwritten by a hit or refused
       answer
   * - answers in
     - 2
     - the west and the east answer have arrived
   * - messages pending
     - 2
     - commit or release still owed to the west and the east bank

Up to eight answers arrive in a cycle, one per bank, and they may all belong
to one port. An entry takes them straight from R0: its west record from the
four west answers by tag, its east record from the four east answers, and
its slice from whichever answer hit or was refused. A key is in one
subtable at most, so one slice field is enough, and a first answer without a
slice leaves the insert context in the lower part untouched. Every field
group has its own clock gate and is only clocked when written, so its flops
need no hold mux. These write selects and the entry flops make up most of
the spine's cells: each reorder buffer takes about 10,800 of the spine's
30,257 cells at synthesis (run 016).

Pairing
-------

R0 feeds eight combiner units, one per bank. A unit compares its answer
(port and tag) with the four answers of the opposite side in the same cycle.
When the partner answer arrives in the same cycle, which is the normal case,
both units decide the insert at once, and each unit sends the commit or
release of its own bank if that bank answered RESERVED. The combiner writes
nothing into the reorder buffer.

The reorder buffer decides the pair again from the two records, in the
staging register for the response and in the commit-bus holding register
for messages that an entry owes. The decision is the same in all three
places. For an insert, a hit on either side gives EXISTS. Otherwise the side
that answered RESERVED with the lower load wins, the west side on equal
loads. If no side reserved, both buckets were full and the answer is FULL.
The winner gets a commit, and every other bank that answered RESERVED gets a
release. For the other opcodes a hit gives OK, a refused arm gives RANGE,
and no hit gives NOT_FOUND.

When the second answer of an entry arrives in a later cycle than the first,
the combiner has sent nothing for the pair, so the entry owes the messages
itself. It sets a pending flag for each side that answered RESERVED at the
edge that stores the second record.

The status is formed in the staging register from the pair's result and the
opcode flags:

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

Staging and response registers
------------------------------

The head entry moves into the staging register once both its answers are
in, it owes no messages, and the staging register is empty or moving on.
The staging register forms the status and slice, and the response register
takes them when it is empty or being read. The response register then
offers the response until ``rsp_ready``. Both registers are loaded through a
clock gate, so ``rsp_ready`` and the head's state reach them only through the
gate enables. A stalled response port fills its reorder buffer, and issue on
that port stops once the 16 entries are in use. The other port keeps issuing
within the passing rule.

Commit bus
==========

A commit or release must leave as soon as both answers are known, whatever
the response port does, so that a stalled port never holds a bucket. Lane A
of the commit bus carries the messages of TCP inserts and lane B those of
RDMA inserts.

A same-cycle pair sends its messages directly from the combiner, and the
commit-bus registers are loaded at t0+7. Every bank answers at most once per
cycle, so each bank receives at most one such message per cycle.

Each reorder buffer has a holding register for the messages its entries owe.
While it is empty, it takes both records of the lowest entry with messages
pending and clears that entry's flags. It decides the insert from the
records and offers the messages on its own lane, one to a west bank and one
to an east bank. An offer is sent unless a direct message takes the same
bank and lane in that cycle, in which case it waits. Since the register is
only loaded when empty, the lane grant never reaches the entries in the
cycle it is made. A pair made in an entry therefore reaches the commit-bus
register three cycles after R0 took its second answer at the earliest, two
cycles later than a same-cycle pair, and each lane carries at most one such
pair every second cycle.

An entry is only released once its messages have moved to the holding
register, which keeps its own copy of the bank locations.

The assertions check that every message goes to a bank slot that answered
RESERVED and has had no message since, and that no slot reserves twice.

Latency of a lookup behind an insert
====================================

Take an insert I accepted at t0 and a lookup L of the same bucket accepted
at t0+g, with both events alone in the block. I is answered by its banks at
t0+5 and paired in the combiner in the cycle after R0, so its commit enters
the commit-bus register at t0+7. The bank registers the commit at t0+8 and
writes the tag and context words. L reaches its bank at t0+g+2, finds the
bucket held by I's pending-insert slot and waits in the queue until the slot
is freed. From there it needs the bank's three cycles and the spine's R0,
record, staging and response cycles like any other op.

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
     - 14

In every case L's response register is loaded at t0+18. L leaves the bank
queue as if it had been registered at the bank pins at t0+11, three cycles
after the bank took the commit, so its answer reaches the bank pins at
t0+14.

This is contention, so the 13-cycle bound does not apply. The bound for
this case is the one in the interface specification, section Latency.

Timeouts
========

The timeout unit registers the heads of the eight expiry queues as they
arrive and takes them round robin, starting after the bank it took last.
The head register sits next to the arbiter because the wire from the
northern banks alone takes about a third of the cycle, which left too little
time for the pick and the head select (run 016). A take is a one-cycle
``exp_take`` pulse, and that bank is skipped in the three cycles after the
pulse so that its next head has passed the head register when it is taken
again. The taken head goes into a holding
register. From there the inverse hash of its side recovers the key from
``{row, bucket, quotient}``, and the timeout register is loaded with
``{key, 2'b00, deadline}`` and the bank's number. When the timeout is
transferred, a register pulses that bank's ``exp_left`` in the next cycle, so
the bank can drop the deadline from its waiting timeouts.

The inverse hash undoes the steps of the forward hash in reverse order.
A step ``x ^ (x << s)`` is undone by ``y ^= y << s``, then ``y ^= y << 2s``,
and so on while the shift is below 32, and a right shift alike. Each inverse
is seven XOR levels deep.

A head is only taken while the holding register is empty, or the timeout
register is empty so that the holding register moves on. This keeps
``tmo_ready`` out of the take decision. The timeout port then carries at most
two timeouts in any three cycles, which is far above the expiry rate of the
wheels.

Tick prescaler
==============

The prescaler counts down from ``TICK_PERIOD`` and loads it again at every
tick, so a tick comes every ``TICK_PERIOD + 1`` cycles and a new period
applies from the tick after the one in progress. While ``CONTROL.TICK_EN`` is
clear, or in reset, the counter is held at ``TICK_PERIOD``, so the first tick
comes ``TICK_PERIOD + 1`` cycles after the release or the enable. The tick is one register driving all eight banks through one AND
gate, so every bank sees it in the same cycle.

Shared time
===========

The banks keep one time, so that a deadline means the same in every bank.
A bank raises ``tick_hold`` once its backlog reaches 4,090. The spine
registers the eight flags and gates the tick with their OR, so every bank
drops the same ticks, and sets the ``TICK_LOST`` bits of the holding banks
for each dropped tick. The gate is closed from the second edge after a flag
rises, so up to three ticks already past it still reach the bank, whose
backlog stays at 4,093 or below, short of its full level of 4,095. ``TICK_COUNT`` counts the ticks that pass the
gate, one edge ahead of the banks' own count.

Each bank also shows ``live_deadline``, the oldest deadline whose timeout
can still leave it: its oldest waiting timeout, or its pointer time when
records up to the time are still due. The spine registers the eight values
and their ``live_block`` flags twice, first in registers placed on the way
from each bank and then at the compare, which takes the whole cycle, so that
neither register-to-register path crosses the whole die (design review,
row S5). It then
picks for each subtable the one farthest behind ``TICK_COUNT``, registers
it again, and sends it with the OR of the subtable's ``live_block`` flags to
the four banks of the other subtable. A bank refuses an ARM whose deadline
would reach that deadline, as it does for its own waiting timeouts (see the
bank micro-architecture, section Bank time and ARM). From a bank's state to
the ARM that uses it takes six edges. The live deadlines only move forward,
so the delay makes the limit tighter and never looser. ``TICK_COUNT`` is at
or ahead of every live deadline, so the ages compared stay below 16,384
while no ``live_block`` is raised.

Register block
==============

The register file lives in the ``clk`` domain. ``reg_req`` crosses through a
two-flop synchronizer, and a four-flop shift register behind it waits until
the fields have settled. When the last of these is high, the acknowledge
flop is low and the core is out of reset, the access is done in one cycle,
at the sixth ``clk`` edge after the first that saw ``reg_req``. A write updates the register, and a read loads the read-data hold
register, which drives ``reg_rdata`` directly. The acknowledge flop is then
set, and it crosses back through a two-flop synchronizer in ``reg_clk`` to
``reg_ack``. It clears when the synchronized request falls.

``reg_we``, ``reg_addr`` and ``reg_wdata`` are used in the core without
synchronizers, because the master holds them stable from the rise of
``reg_req`` until it has seen ``reg_ack``. Each may reach its pin up to 4 ns
after ``reg_req``, and its path inside is held to 1 ns, so at the access edge,
at least 6 ns after ``reg_req`` reached its pin, it has settled with 1 ns to
spare. ``reg_rdata`` is likewise stable from
before the rise of the acknowledge until the next read.

The configuration registers (``CONTROL`` and ``TICK_PERIOD``) sit behind one
clock gate that opens for a write to either of them and during core reset.
The counters, ``TICK_LOST`` and ``STATUS`` are plain registers. ``TICK_LOST``
collects the bits of the holding banks at each dropped tick (a set wins over
a clear in the same cycle), ``FULL_INSERTS`` counts FULL responses as they enter the
response registers, and ``TIMEOUTS`` counts transfers on the timeout port.
Every counter takes its pulse one cycle late from a register, which keeps the
port handshakes and the reorder-buffer head out of the 32-bit carry chains.

Resets
======

Both reset pins are asserted asynchronously and released through a reset
synchronizer. ``rst_n`` has one synchronizer in ``clk``, and ``reg_rst_n``
has one in ``reg_clk`` and another in ``clk``. The pin clears the first two
flops asynchronously, and they are released on the second clock edge after
the pin rises. The domain takes its reset from two plain flops behind them,
so the reset reaches it at the second or third edge after the pin falls and
is released at the fourth edge after the pin rises. The first plain flop is
the only one that sees the asynchronous edge, and it is a synchronizer
stage. Every flop, clock gate enable and port handshake of the domain then
sees the reset change just after a clock edge, including those that the
reset does not clear (the register handshake's acknowledge and read data
under a core reset, the configuration registers under a register-port reset).
In ``scan_mode`` the output follows the pin alone. The pin reaches the
domain's logic only through the flops' clear, as sign-off's reset crossing
check requires.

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
they fall just after the edge at which the domain's reset is asserted, one
edge before the logic behind them is reset. A transfer at that edge is
therefore taken by logic that is not yet in reset.

A core reset alone clears the table and every event in flight, but an
acknowledged register read keeps its data and acknowledge until ``reg_req``
falls, and an access that has not been done yet waits until the core is out
of reset. A register-port reset alone drops the acknowledge and leaves the
core, its configuration and its table as they are.

Clock gates on the ingress slots, the reorder buffers (entries, allocation,
staging and response registers) and the configuration registers have their
domain's reset ORed into the enable, so that they are clocked during a
synchronous reset.

Scan
====

``scan_in[2b+c]`` and ``scan_out[2b+c]`` connect chain ``c`` of bank ``b``
(``u_bank_w0`` to ``u_bank_w3``, then ``u_bank_e0`` to ``u_bank_e3``).
Bits 16 to 18 are the spine's own chains, which the flow stitches, so the
RTL ties ``scan_out[18:16]`` low. Every clock gate has ``scan_en`` on its test
enable.
