===========================
coriander-xcm specification
===========================

coriander-xcm is the exchange context manager of an NVMe-over-TCP/RDMA
offload chip. It keeps the context of up to 8,192 exchanges of one 200G port
pair, each under a 32-bit key (connection and command tag), and a timer for
each exchange. The TCP PDU engine and the RDMA engine each send one event per
cycle at most; each event is looked up in a d-left hash table, applied, and
answered on its engine's response port. Timers that run out leave on the
timeout port toward the completion block. The chip has two instances, one
per port pair.

The block runs at 1.0 GHz in ASAP7, timed at the SS corner (0.63 V,
100 C). It is one top level, ``xcm``, with the spine logic and eight copies of
one hardened bank partition, ``xcm_bank``. What is visible at the pins is
given in the interface specification; the spine and the bank are described
in the spine and bank micro-architecture documents. This document gives the
organization, the pipeline and its latency, the floorplan, the clocking and
the power plan, with the sizes and margins they are derived from.

Organization
============

The table has two subtables (sides), each of four banks. A bank holds 256
buckets of four ways, so the table holds 2 x 4 x 256 x 4 = 8,192 records.
Every key is hashed on each side by a bijective 32-bit function: the top two
bits pick the bank, the next eight the bucket, and the remaining 22 bits (the
quotient) are kept in the tag. Because the hash is a bijection, bank, bucket
and quotient give back the key, which the spine uses for timeouts.

Each event is sent to one bank of each side over the request crossbar. Both
banks read the bucket's tag word and compare the four ways. A key lives in at
most one side, so at most one bank hits, and that bank carries out the
operation. An insert that misses on both sides goes to the bucket that holds
fewer keys, the west side on a tie. This is the d-left rule, which keeps the
fullest bucket small: with 8,192 random keys in 2,048 buckets of four, an
insert fails only near full load.

.. list-table:: Memories of one bank
   :header-rows: 1

   * - macro
     - words x bits
     - contents
   * - ``fakeram_256x128``
     - 256 x 128
     - tag word of a bucket: four ways of valid bit and quotient
   * - ``fakeram_256x64`` (4)
     - 256 x 64
     - one record a word, one macro a way: context, timer state, links
   * - ``fakeram7_256x32``
     - 256 x 32
     - fine-wheel slot: head and tail links, non-empty flag
   * - ``fakeram7_64x28``
     - 64 x 28
     - coarse-wheel slot: head and tail links, non-empty flag

The seven macros of a bank are single-port, so every partial write is a
read-modify-write, and cascades of the timer wheel compete with lookups for
the same memories. The block has 56 SRAMs.

Pipeline and latency
====================

An event accepted at edge t0 moves through the following registers. The bank
part (t0+2 to t0+5) is identical for every bank, so the two answers of an
event meet in the combiner in the same cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
   * - t0
     - ingress slot, with both hashes computed in front of it
     - spine, south center
   * - t0+1
     - issue: credits, reorder-buffer entry, lane select, station S0
     - spine base
   * - t0+2
     - bank input register, after up to 420 um of trunk
     - bank, spine edge
   * - t0+3
     - queue bypass and arbiter, tag SRAM read
     - bank
   * - t0+4
     - 4-way compare registered, hit way's context SRAM read
     - bank
   * - t0+5
     - answer register
     - bank, spine edge
   * - t0+6
     - response station R0
     - spine base
   * - t0+7
     - the answers' records written into the reorder-buffer entry; same-cycle
       pairs send their commit or release
     - spine
   * - t0+8
     - staging register at the reorder-buffer head pairs the two answers
     - spine
   * - t0+9
     - output register
     - south center

The response of an event that waits for nothing is therefore presented
9 cycles after it was accepted, against the bound of 13. The four spare
cycles are the reserve for trunk stations (added for every bank alike). The
hash moved in front of the ingress register and the pairing was split over
two cycles behind R0 to meet the clock at placement (run 007), which kept
the total at 9.

Contention
----------

An event is contended when it waits for anything other than its own pipeline
stages: a ready port, a credit of one of its banks, a reorder-buffer entry, a
bank SRAM cycle taken by the list manager or by a commit, the other lane's op
in the same bank, or a bucket held by an older event (a pending insert, an op
between its tag read and its record write, or a list-manager lock). The
13-cycle bound applies to uncontended events, and the testbench measures it
on every bank.

A lookup that reaches its bank while an older insert on the same bucket is
still pending waits for the insert's commit. The commit leaves the spine
at t0+7 of the insert, reaches the bank's commit register one cycle later and
writes the tag word in the following SRAM cycle, after which the held bucket
is released. A lookup accepted one to three cycles after such an insert is
therefore answered at most 20 cycles after its own acceptance, with idle
ports and no work for the list managers of the insert's banks. The testbench measures this case separately (figure
``contended_latency_cycles``).

Ordering
========

Events are applied in acceptance order across both ports, TCP first within a
cycle. The spine issues in that order; a younger event may pass a waiting
older one of the other port only when it shares no bucket with any older
unissued event of that port. When two events issue together to one bank, an
order bit tells the bank which is older. Inside a bank, ops are taken from
the queue in order, and an op whose bucket is held by a pending insert, by an
op in flight or by a list-manager lock waits. Because one key always maps to
the same bucket of each bank, each key's operations are applied in acceptance
order.

Inserts reserve the bucket on each side that misses. The combiner decides
once both answers are in, and sends a commit to the winner and a release to
any other reserving bank over the commit bus, whatever the state of the
response port. A stalled response port therefore never holds a bucket.

Timer wheel
===========

A prescaler makes a tick every ``TICK_PERIOD + 1`` cycles, seen by every bank
in the same cycle. The banks share one time, and each keeps a fine pointer
over 256 slots and a coarse pointer over 64 slots, and the backlog between
them and the time (at most 4,093 ticks). The fine and coarse wheels together
span 16,384 ticks. A bank whose backlog is nearly full holds the ticks of all
banks, so ticks are dropped by every bank at once and timers run late, never
early. An ARM is refused when its deadline would reach a deadline whose
timeout can still leave, in its own bank or in the other subtable, where the
key's other bucket lies.

The list manager makes one list change at a time: an arm, an unlink, the
expiry of one record, a pointer step, or the move of one record in a cascade.
Each fine-wheel wrap moves the next coarse slot's records into the fine wheel
one job at a time. Expired records leave through a small expiry queue, which
the spine drains round robin toward the timeout port.

Throughput
==========

At 1.5 events per cycle each bank receives 1.5 x 2 / 8 = 0.375 ops per cycle,
and at the peak of 2.0 it receives 0.5. With the measurement mix (40% lookup,
20% update, 10% insert, 10% delete, 10% arm, 10% disarm) the tag SRAM is read
by every op (0.375) and written by commits and deletes (0.375 x 0.2 / 2, since
half of the inserting banks lose), about 0.41 of its cycles. A context SRAM
serves one way, so it sees the hit reads of about half the ops spread over
four ways and the write-backs of updates, arms and disarms, about
0.05 + 0.02 of its cycles, plus the list manager's link updates. The tag
SRAM therefore stays below 75% at 1.5 events per cycle, and the context
SRAMs leave most of their cycles to the list manager.

On a table whose records are all armed, every ARM, DISARM and DELETE is a
timer job, about one in 23 cycles for each bank at 1.6 events per cycle.
The list manager must take them faster than that, or its job queue fills
and the bank holds those ops at its queue head, which backs up the spine's
credits and then both event ports. The bank therefore gives the manager
every SRAM slot it asks for ahead of the queue head, and holds the head
while the manager waits for a slot. A record read costs the manager three
cycles and a write two, passes on the same way go in back-to-back slots,
and an arm of a record that is not armed reads the record and the head of
its new list together. Its job queue holds four jobs. A job then takes at
most 28 cycles, and 10 to 13 on average on an armed table (bank
micro-architecture, sections Arbiter and Access engine).

.. list-table:: Sustained events per cycle
   :header-rows: 1
   :widths: 70 30

   * - workload
     - events per cycle
   * - ``test=workload``: 2,800 records, none armed at the start, ARM delays
       0 to 699 ticks, 14,000 events
     - 1.819
   * - ``test=armedload``: 6,000 records all armed 2,000 to 9,999 ticks
       ahead, ARM delays of the mix alike, 30,000 cycles after the first 2,000
     - 1.617

Both runs use the measurement mix above and ticks of 16 cycles
(``TICK_PERIOD`` 15).

Clocks, resets and scan
=======================

``clk`` (1.0 GHz, 100 MHz in scan shift) reaches every flop and SRAM of both
levels. ``reg_clk`` (100 MHz, asynchronous) clocks only the register port's
end of the register handshake. The register file lives in the core domain.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and the domain takes it from two more flops
behind that, so the reset reaches every flop, clock gate and port handshake
just after a clock edge. The synchronized core reset reaches each bank
as a registered synchronous reset, so every other flop can be a scan flop
(ASAP7 has no scan flop with an asynchronous reset). The core end of the
register handshake is reset by ``reg_rst_n``, not by ``rst_n``, so a core reset
never breaks a register transfer in progress.

Scan is full, with one set of chains per clock: two chains in each bank, two
in the spine on ``clk`` and one on ``reg_clk``. Clock gates (``ICGx1`` behind the
``xcm_clock_gate`` wrapper) gate the op queues, pending-insert slots, reorder
buffers and register file, with the domain's reset ORed into every enable so
that a synchronous reset reaches the gated flops.

Floorplan
=========

.. list-table:: Main sizes
   :header-rows: 1

   * - item
     - size
     - from
   * - partition cells
     - 22,000 cells, about 2,900 um2
     - estimate; 21,949 cells at synthesis with ``QUEUE_DEPTH`` of 12
       (run 010), 21,836 with the list manager of change C8 (run 026)
   * - spine cells
     - 30,257 cells
     - synthesis (run 016), against the estimate of 15,000 cells (see
       below)
   * - partition macros
     - 4,652 um2
     - 1,404.5 + 4 x 702.2 + 351.1 + 87.8 um2
   * - partition core
     - about 14,300 um2 (150 x 96 um)
     - (2,900 + 4,652) / 0.53
   * - channels, spine strip
     - 12 um
     - requirement (at most 12 um)
   * - south band
     - 45 um
     - measured spine (41,702 cells, 6,005 um2 at global route in
       run 016) at about 42% of the band's rows; first planned at 30 um
       for the 15,000-cell estimate (see the review table, change C1)
   * - channel under row 0
     - 12 um
     - free of the spine's logic, so that the wires from the strip's foot
       spread before they drop into the band (review table, change C3)
   * - die
     - 326.5 x 486.3 um
     - 2 x 155.7 + 12 + margins, 45 + 12 + 4 x 97.2 + 3 x 12 + margins

The spine synthesizes to 30,257 cells (run 016), about twice its
15,000-cell estimate, because of the two reorder buffers, which take about
10,800 cells each. All eight banks can answer one port in the same cycle, so
every entry keeps a record of each side's answer that any of the four banks
of that side can write, and the pair is formed in a staging register at the
buffer's head (spine micro-architecture, section Reorder buffers and the
combiner). The function was kept as planned, and the band was sized for the
measured spine. At the end of global route the spine of the release run 024
held 46,057 cells and 6,803.9 um2, and that of release run 027, on the bank
of change C8 with the present flow, 44,695 cells and 6,928.9 um2.

The eight partitions stand in four rows on either side of a north-south
spine strip. Subtable 0 is the west column (``u_bank_w0`` to ``u_bank_w3``,
orientation R0) and subtable 1 the east column (``u_bank_e0`` to ``u_bank_e3``,
orientation MY), so both columns face the strip with the same pin order, and
row 0 is the south row. The south band holds the spine's logic next to the
event, response and timeout ports at the center of the south edge, and the
register block beside the register port at the west end. The floorplan
document gives the placement of the macros inside the partition and the
figures of the placed runs.

The strip holds repeaters and the last microns of every crossbar wire. A half
strip of 6 um has only about 125 M5, 93 M7 and 166 M3 tracks, so the long runs
of the lanes and answer buses use M7 over the inner 50 um of each column,
which the partitions leave free (they route on M1 to M6), and each row's wires
turn into the strip through the channel below that row. The top also routes
on the M6 tracks that a partition leaves free, which its abstract shows
shape by shape (review table, change C2): the wires of a row-0 bank alone
fill the strip's vertical tracks at its foot. A bank's lane and
answer pins therefore sit in the south part of its spine-facing edge.

Clock tree
==========

The clock enters at a pin in the southwest corner. The top trunk runs east
along the band on M6 (157 um to the strip), then north up the strip on M7 to
the middle of the channel between rows 1 and 2 (267 um). There it splits as an
H: 108 um north and south to the middles of channels 0/1 and 2/3, then 54 um
north and south to a tap beside each row, so every row tap is 162 um from the
first split and 586 um of wire from the pin. Each tap drives the two partition
clock pins of its row, which sit at mid-height on the spine-facing edges, at
equal distance.

.. list-table:: Clock budget at SS
   :header-rows: 1

   * - part
     - budget
   * - top trunk, 586 um buffered on M6 and M7
     - 230 ps
   * - inside a partition
     - 200 ps
   * - insertion delay, corner pin to any flop or SRAM clock pin
     - 430 ps of the 600 ps cap
   * - skew across both levels
     - 100 ps cap

The spine's own flops are delayed to match the partitions' internal
insertion, and the port registers at the south edge sit in the same skew
window. The spine's registers hang on a root in the band, fed from the
trunk where it turns into the strip, and on a second root at the first split
for the few north of the band. Its 171 clock gates have a feed tree of their
own from the same point, so that a gate and the tree behind it can still be
delayed to the target. Delay stages (BUFx4) ahead of each gate and each root
bring the registers to the banks' mean arrival, which is the trunk's delay
to the bank pins plus the bank's own 202 ps (run 013). Port budgets count
from the mean clock arrival at the port registers, so insertion delay
cancels out of them.

As built, the trunk takes 331.8 to 331.9 ps at SS to the eight bank clock
pins after the tree (run 024), so the margin under the 600 ps cap is far
smaller than planned. On run 024's routed layout the flat clock check reads
599.1 ps of insertion at SS at a register of ``u_bank_e1`` and 80.5 ps of
skew at SS (82.1 ps at FF). Both caps are met, the insertion by only
0.9 ps. The routed trunk reaches rows 0 and 1 later than rows 2 and 3, so
the eight bank clock pins lie within 18.2 ps at SS (run 024) and 22.8 ps on
trial Y's route (run 026), against the 10 ps that the H was drawn for.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - left inside at 1 ns with 30 ps uncertainty
   * - event inputs
     - 450 ps
     - 520 ps to the ingress register
   * - response outputs
     - 450 ps
     - 520 ps from the output register
   * - timeout output
     - 500 ps
     - 470 ps from the output register
   * - register port
     - 4 ns of the 10 ns ``reg_clk`` period
     - into synchronizers and held registers
   * - partition inputs and outputs
     - 650 ps
     - 320 ps: each pin goes straight into a register or comes from one

A partition input budget of 650 ps leaves the spine's S0 register, up to
420 um of buffered trunk (about 230 ps at SS) and the strip repeaters, with
room for about 100 ps of clock skew between S0 and the bank. The same holds
for the answer buses into R0. MY keeps every pin at the same height, so both
orientations see the same budget. The routed top of run 024 does not
meet it: at SS, 980 spine-facing pins on all eight instances are over
650 ps, the worst ``u_bank_w3/lane_a_bucket[3]`` at 1,205.9 ps, and 178 at
FF. In shift, 32 scan pins are over their 2,000 ps, because a chain that
enters a bank straight from a ``scan_in`` port has already spent the top's
own input budget.

Power
=====

The partition's grid uses M1 rails with M5 and M6 straps, and its supply pins
are its M6 straps. The top adds M8 and M9 and reaches the partition pins and
the spine's own grid through M7. The 3% static drop is split 1% to the
partition and 2% to the top, since the two drops add. The top is fed from an
assumed flip-chip array with one VDD and one VSS bump in every 100 um by
100 um tile; this is an assumption of this specification, not a property of
the chip.

The SRAM power at 1 GHz is taken from the requirements: 2.0 mW for the
256x128 macro, 1.2 mW for each 256x64 and 0.6 mW for each smaller macro, so
8.0 mW per bank and 64 mW for the block. The fakeram Liberty already charges
each clock edge, so the partition's runs read run-time copies of the SRAM
Liberty with internal and leakage power removed, and the figures above are
counted once. At the top, each bank is charged with its own sign-off run's
power, which holds its SRAM figures, cells and clock, so the top's drop sees
the partitions' current once. These figures are estimates: the fakeram macros are abstract
views with a single typical timing corner.
