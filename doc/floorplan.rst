=========
Floorplan
=========

The bank partition is hardened once and placed eight times at the top, four
rows on either side of the spine strip. Inside the partition the seven SRAMs
stand as one cluster on the outer (west) edge, and the logic fills the
spine-facing side next to the pins. At the top the spine's logic sits in a
band along the south edge, between the ports and the first row of banks.

Every size below is computed by the flow scripts from the netlist and the
abstract of the bank, not typed in. The sizes are those of the frozen RTL,
and every placed or measured figure names the run in ``runs/`` that gave it.

Bank partition
==============

Outline
-------

We size the partition for 53% utilization of standard cells, taps and SRAMs
over the core, at the first placement with scan flops. The netlist's flops
are counted at the area of their scan twins, so the swap after the floorplan
does not move the figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - from
   * - standard cells, scan flops counted
     - 3,172 um2
     - 21,949 cells of the netlist
   * - SRAMs
     - 4,652 um2
     - 1,404.5 + 4 x 702.2 + 351.1 + 87.8 um2
   * - taps, estimated
     - 53 um2
     - 356 rows x (2 + width / 50 um) x 0.029 um2
   * - core height
     - 96.12 um
     - SRAM cluster (84 um) and 12 um of rows above it, 356 rows of 0.27 um
   * - core width
     - 154.66 um
     - 7,877 um2 / 0.53 / 96.12 um, rounded up to the 54 nm site
   * - die
     - 155.74 x 97.20 um
     - core and 0.54 um on each side

The height is fixed by the cluster, so the utilization only sets the width.
The 12 um above the cluster lets logic and wires pass over it to the outer
columns. The measured utilization at the first placement was 52.80% (1,149
end caps and taps, 34 um2, fewer than estimated because the cluster cuts the
rows; 52.8% in run 014).

The list manager of change C8 brought the netlist to 21,836 cells (run 026),
which would give a core 154.170 um wide. The flow holds the width at
154.656 um (``CORE_WIDTH``) instead, so that the top's die and pin plan stay
as they are.

SRAM cluster
------------

Every SRAM has its pins on the west edge of its master, on M4. The cluster
mirrors each SRAM (MY) so that the pins face the logic, and stacks them in
four columns from the outer edge inwards:

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16

   * - column
     - SRAMs, south to north
     - width
     - x of west edge
   * - 1
     - fine wheel 256x32, coarse wheel 64x28
     - 14.634 um
     - 0.540 um
   * - 2
     - context ways 0 and 1, 256x64
     - 16.740 um
     - 20.174 um
   * - 3
     - context ways 2 and 3, 256x64
     - 16.740 um
     - 41.914 um
   * - 4
     - tag, 256x128
     - 16.740 um
     - 63.654 um

Each SRAM is right-aligned in its column, so its pins line up with the
column's east edge, and a 5 um pin channel (5.02 um after rounding to the
site) separates the columns. The wheels go outermost because they are
accessed only by the list manager, once per job, while the tag SRAM is read
by every op and has the tightest path (tag read and 4-way compare in one
cycle), so it sits next to the logic. The pins of the outer columns leave on
M5 and M6 over the inner SRAMs, which block only M1 to M4.

The cluster is 84 um of SRAMs tall and its south edge is 36 nm above the
core edge. That small step puts every SRAM pin on an M4 track, since the pins
lie 60 nm above a multiple of the 48 nm pitch. Stacked SRAMs keep a gap of
0.528 um (``MACRO_STACK_GAP``, 0.5 um rounded up to whole M4 pitches, so the
pins stay on tracks): abutted, the wires to the pins at a lower SRAM's north
corner broke M4 spacing to the SRAM above, three violations that detailed
routing could not remove (run 013). The cluster is therefore 84.528 um tall.
The rows are cut under the cluster, its channels and a 2 um halo, and a
placement blockage covers the same area (81.85 x 86.56 um), so no cell, tap
or end cap can stand in a channel. The
36 um above the coarse wheel in column 1 is given up with the rest.

Pins
----

All signal pins are on the east edge, which faces the spine in the west
column. The east column is placed MY, which keeps every pin's height, so
both columns present the same order from south to north and a row's wires
turn into the strip at the same heights on both sides.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins, in order from the south
     - count
     - span
   * - ``ans_*``, ``credit``, ``lane_a_*``, ``lane_b_*``, ``cmt_*``
     - 262
     - y 1.54 to 39.27 um
   * - ``clk``
     - 1
     - y 48.60 um, mid-height
   * - ``tick``, ``tick_lost``, ``exp_*``, ``ready``, ``rst_n``, ``scan_*``
     - 55
     - y 49.60 to 57.52 um

Pins are on M4, 0.144 um (three tracks) apart, each on a track. M6 is left
alone because the partition's M6 straps would block pins there and the top's
M6 straps in the strip would end against them. Buses run from bit 0 upwards.
Lanes and answers take the south part because their long runs come up the
strip on M7 and turn in through the channel below the row.

Power grid
----------

The partition routes on M1 to M6 and its grid stays there:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - width
     - pitch
     - role
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on every row boundary, M2 doubling the cells' narrow M1 rails
   * - M5
     - 0.12 um
     - 5.4 um
     - vertical straps, also over the SRAMs, joined to their M4 supply bars
   * - M6
     - 0.288 um
     - 5.4 um
     - horizontal straps, the partition's supply pins

The top reaches the M6 straps from M7. The pitch is the platform's own.
Sign-off's ir check passes on the routed bank against the partition's 1%
share (run 016, and again from a clean checkout in runs 022 and 024), and on
the bank of change C8 (run 026).

Scan
----

Synthesis maps every flop to DFFHQN (DFFHQx4 is excluded because it has no
scan twin), and a separate step after the floorplan swaps each for SDFH of the
same drive and threshold, with its scan enable on ``scan_en``. Both cells
store D and drive it on QN, so the function and the register names are kept.
After global placement the flops are stitched by location into the bank's two
chains (1,951 and 1,950 flops, 3,901 in all in run 022), each a run of a
snake order over 5 um bands.

Top level
=========

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - value
     - from
   * - core width
     - 323.51 um
     - 2 x 155.74 um of banks and the 12 um strip
   * - core height
     - 483.03 um
     - 45 um band, the 12 um channel under row 0, 4 x 97.2 um of banks,
       3 x 12 um channels and 1 um to spare
   * - die
     - 326.54 x 486.27 um
     - core and 1.5 um on each side

Banks are placed on a 0.192 um grid, the common multiple of the M4 (48 nm)
and M6 (64 nm) track pitches, so the bank pins land on the top's tracks. The
row pitch is 109.056 um, which leaves channels of 11.856 um, and row 0 starts
57.132 um above the core edge: the 45 um band and the 12 um channel under
row 0 (30.06 um up to run 016, 45.036 um in run 017; review table, changes
C1 and C3). ``u_bank_w0`` to ``u_bank_w3`` are at x 1.512 um
in R0 and ``u_bank_e0`` to ``u_bank_e3`` at x 169.248 um in MY, so the strip
is 12.0 um wide. Rows are cut under the banks with a 1 um halo.

Soft placement blockages cover the strip, the channel under row 0 and the
three row channels. They
keep most of the spine's logic in the band during global placement but let
repair put repeaters there (run 008). Global placement still leaves about
1,400 cells in the strip, so a hard blockage closes the strip and the
channel under row 0 for the first legalization, which moves them into the
band and the row channels, and is then removed for repair. Fencing every cell into the band
instead left the band with all the spine's wiring, and a trial global route
overflowed three times as much (runs 013 and 016).

Ports
-----

The 410 event, response and timeout pins sit at the centre of the south
edge, 0.192 um apart on M5 and M7 in turn, in the order TCP events, TCP
responses, timeouts, RDMA responses, RDMA events (x 123.9 to 202.6 um).
``clk`` is the southernmost pin of the west edge, at y 2.6 um, where the
band's trunk starts. Above it are ``rst_n``, the register port with its clock
and reset, and the scan pins, 126 in all, up to y 26.8 um, inside the band.
The west pins are on M4, 0.192 um apart.

Power grid
----------

The spine's rows get the same M1 and M2 rails and M5 and M6 straps as the
partition. M7 straps, 0.544 um wide at a 10.8 um pitch, cross the whole die
and join the banks' M6 straps and the spine's own through V6 vias at a cut
pitch of 0.34 x 0.08 um. Above them a mesh of M8 (horizontal) and M9
(vertical) straps, 2.0 um wide, repeats VDD and VSS every 8 um, and the
level's supply pins are its M9 straps. Each 16 um bump pad of the assumed
array then covers two M9 straps of its net, and the bumps give 180 source
points in all (run 019). The first mesh (1.6 um every 20 um) put one strap
under each pad, which carried the bump's current alone to the next M8
crossing 20 um away, and sign-off read 3.96% of drop on VDD and 3.12% on VSS
(run 018). With the new mesh, sign-off of run 020 read 1.3869% on VDD
(9.71 mV, at ``u_bank_e1``) and 1.5614% on VSS (10.9 mV, at ``u_bank_e2``)
against the top's 2%. The clean sign-offs of runs 022 and 024 passed the
same check, and in the release run 024 the worst rail is again VSS at 1.56%
(10.9 mV); release run 027 reads 1.37% on VDD (9.6 mV) and 1.54% on VSS
(10.8 mV).

Clock tree
----------

The top's trunk follows the plan: east along the band from the clock pin
at the southwest corner, up the strip on M7 to channel 1/2, then north and
south to channels 0/1 and 2/3 and to one tap beside each row. As built it
is a chain of BUFx16f buffers, eight of them between the pin and each bank
clock pin. On trial R's extracted layout (run 023, which the release run 024
repeated to the digit) the path to ``u_bank_w3`` reads, at SS:

.. list-table::
   :header-rows: 1

   * - buffer
     - at (x, y) um
     - arrival at its output
   * - ``clk_root``
     - 2, 2
     - 29.0 ps
   * - ``clk_band_1``, ``clk_band_2``
     - 82, 2 and 163, 2
     - 60.9 and 101.3 ps
   * - ``clk_strip_1`` to ``clk_strip_3``
     - 163, 92 to 163, 271
     - 147.7, 199.6 and 248.5 ps
   * - ``clk_north_1``
     - 163, 380
     - 305.5 ps
   * - ``clk_tap3_1``
     - 163, 434
     - 339.2 ps
   * - ``u_bank_w3/clk``
     -
     - 340.7 ps

Each stage drives 54 to 109 um of M6 or M7 and the next buffer, and costs
23 to 57 ps with input slews of 17 to 48 ps. The 595 um from the pin to a
row tap therefore take eight stages at about 41 ps, 331 ps in all when the
tree balances the eight pins (331.8 to 331.9 ps after the tree in run 024),
against the plan's 230 ps, which assumed about six stages. Longer stages
would save delay but push the trunk's slew toward sign-off's 60 ps clock
slew limit, so we keep the buffers where they are and take the 331 ps.

The trunk's buffers drive wide wires only since run 028. The tree stage
gave the trunk's nets a non-default rule of twice the width and spacing,
but from run 016 to run 027 the global-route stage removed every net's
rule before its route, to stop the router's endless rounds on the
congested top, so the trunk was routed at the minimum width. On run 027's
extracted layout its wire measures about 14 ohm/um (1,305 ohm and 20.0 fF
over the 89.6 um from ``clk_strip_2`` to ``clk_strip_3``) and the bank pins
are clocked 397.0 to 405.4 ps after the clock pin at SS, 66 ps later than
the 332.0 ps on which the tree had balanced the spine. From run 028 the
global-route stage keeps the trunk's rule (``clock_trunk``) and drops the
rest; the router still drops it on ``clk_band_2_out``, the band's last
stage, to relieve the overflow there. The tree stage estimates clock wire
at one layer with each net's rule, and the balance is now taken at M7's
wire (``CLOCK_BALANCE_LAYER``): at M5's, where the tree is built, the wide
trunk read 332.0 ps and the global route 276.3 ps (trial K2). With the
balance at M7 the trunk reads 296.3 ps after the tree and 280.7 ps at
global route (trial K3 of run 028). Routed at twice the width on every
layer in release run 029, it reached the bank pins at 348.3 to 349.9 ps at
SS with the late derate, and its wires broke the rectangle-only rule of M4
and M5 where they came down to the buffers. From run 030 the rule holds
0.16 um, the first wide width of the M6 and M7 width tables, on those two
layers only: the tree stage reads 330.7 ps, and trial N4's extracted
trunk 341.8 to 346.1 ps with the late derate (325.5 to 329.6 ps nominal),
with no rectangle-only violation left.

The tree builder's last nets are split where their registers spread
further than 40 um (``CLOCK_LEAF_SPAN``). In run 027 it had left 14 such
nets along the south ports, up to 20 registers over 143 um on one buffer,
and they hold the 66 clock pins over sign-off's 60 ps at TT (130.4 ps at
worst) and the port registers over the 50 ps port skew. On trial PN's
placement the split copies the buffer of 12 nets (19 buffers). From run
030 it also takes nets that carry one of the tree builder's dummy loads
(which it removes), cuts the registers where they leave the span instead
of into equal groups, and moves a buffer to its registers when they stand
together more than 40 um from it: the RDMA ingress's slot clocks had kept
126.87 ps of clock slew at TT in run 029 on nets of each kind.

After the route the eight pins no longer arrive together. In run 024 rows 0
and 1 are clocked 386 to 389 ps after the pin at SS and rows 2 and 3 at 370
to 372 ps, 18.2 ps apart (14.5 ps at FF) against the plan's 10 ps. On trial
Y's route (run 026) the gap is 22.8 ps, because the south half of the H
detours on M5 and M6 beside the overflow.

Inside the bank the tree has four levels of BUFx12 and BUFx8 (root fanout
15, then 4, 14 and 20 at the leaves) to 3,908 clock pins. The routed bank
(run 016, identical in runs 022 and 024) puts them at 206.6 to 262.9 ps from
the port, 232.3 ps on average, of which 31.6 ps is the view's port
transition. That leaves about 200 ps and 50 ps a level from the pin, against
the plan's 200 ps. The bank of change C8 (run 026) has not been measured
this way.

A bank's flops and SRAMs are thus clocked about 534 ps after the top's
clock pin, 66 ps inside the 600 ps insertion limit. The spine's registers
are delayed to the same mean (535.6 ps at SS after the tree in run 024),
but their latest stand at 594.4 ps, only 5.6 ps inside the limit against
the 30 ps margin that we want. On the routed layout of run 024 the flat
clock check puts the latest sink at 599.1 ps at SS, a register of
``u_bank_e1``, and the earliest at 518.5 ps, so the skew across both levels
is 80.5 ps at SS (82.1 ps at FF). Both limits are met, but the insertion
only by 0.9 ps.

Placement
---------

The spine's cells fill the band over its whole width. Global placement
runs at a target density of 0.33 with 256 bins a side, which spreads the
spine at 23 to 37% of the band's area. At 0.60 it packed the spine around
the south ports at 53 to 56% and left the band's outer 60 um on each side
empty, and the detailed route failed there (run 020, trials in run 023). Each
reorder buffer then lies on its port's side (TCP west, RDMA east) and the
register block at the west end beside its pins. The band is held to the
routed bank's densest 24 um tile, 8,917 signal pins at 61% of the area, by
``scripts/band_density.py``. With the defaults the placer diverged (run
003). It leaves about 2,500 cells in the row channels, and legalization
then keeps every cell out of the strip and out of the channels within
15 um of it. The timeout unit's and response station R0's cells start their
first legalization in the band's top 20 um, since global placement puts
their per-bank registers in the row channels (review table, change C4; for
R0, 105 of its 480 registers in run 020). S0 and the commit unit follow,
since global placement leaves the last inverters of their lane and commit
outputs beside row 3. The core reset synchronizer starts at the strip's
foot, the middle of the registers it resets.

Timing-driven global placement keeps the repeaters of its virtual repair
where the cells of their nets stood while it ran. When a unit's cells then
move into the band, those repeaters would stay behind in the strip and the
channels, and a net would climb the strip and come back (R0's answer slots
in run 023, -639.9 ps at SS). So every repeater of global placement on a
moved unit's nets is removed before legalization, and repair buffers the
nets again from where their cells stand. In run 025 (trial W) the placed
worst slack went from -18.1 to -2.6 ps, and setup at the end of global
route from -660.6 to -209.7 ps with 13% less wire.

Repair after placement also bounds wire length at 150 um
(``MAX_WIRE_LENGTH``). Without the bound, one inverter in the band drove a
lane over about 450 um of routed wire to the four west banks, which missed
setup by 101.5 ps after trial Y's route and which the ECO could not buffer
(run 026). With it the lanes to row 3 run through repeaters, the first global
route overflowed by 357 instead of 517, and setup at the end of global route
read -96.2 ps at SS (run 026, trial M).

``stations.tcl`` can also put planned repeater stations on the banks'
spine-facing nets (``STATION_PINS``), a chain of them beside the strip at
its foot and at each row channel, about 110 um apart. The top does not use
them: in three trials of run 025 the crossing at channel 0/1 overflowed
more, the lanes detoured round it, and setup at global route came out
between -529.4 and -690.7 ps.

``place.tcl`` can also start a unit, or some of its registers, in a box of
the core (``PLACE_BOXES``). A boxed register takes along the inverters and
buffers that it drives and the gate that drives its input alone. The top
boxes two groups. S0's 274 lane registers start at the strip's foot, where
their wires leave for the banks. The spine's first register of each bank's
live deadline and block starts about halfway from the bank's pins to the
band, west or east of the strip's shoulders: in channel 0/1 for rows 1 and
2, in channel 1/2 for row 3, and at the band's top beside the lane box for
row 0, so that neither of the two cycles on the way crosses the whole die.
Row 0 needs its box too: its live-deadline pins stand 50 um above the
bank's south edge, above ``FIRST_ROW_SPLIT``, so each of those nets first
climbs to its entry buffer in channel 0/1, and with the near registers
where global placement left them in the band, ``u_bank_e0``'s output ended
the global route at -456.8 ps (run 036, trial T2). The shared time's age
compare itself stays in the band: boxed into channel 1/2 it missed by 398.9 ps at placement, and
by 451.4 ps packed west of the strip (run 035), against -2.9 ps for the
same path in the band.

Row 0's upper pins, more than 24 um above the bank's south edge, are
reached from channel 0/1. Placement puts a buffer there on each of their 259
nets, whose wire then runs down the strip to the pin, so the strip's foot
carries only the lower part of row 0's wires. After repair, the cells in the
row channels are padded by 20 sites for their legalization, which spreads
the repeaters of the rows' long nets over about 50 um of channel on either
side instead of piling them against the shoulders (review table, change C5).

The global route assigns layers from the bottom up, so the lanes' last
nets climbed the strip on M3 (36 ohm/um against 12.5 on M7). In run 027
one of them, 110 um long, had 143 um of M3 and 102 um of M2 in its guides,
8.0 kOhm in all, and took 152 ps of wire delay. The top's global route
therefore runs in the router's resistance-aware mode
(``GROUTE_RESISTANCE_AWARE``), which lifts the nets of worst slack to the
upper layers. On the same tree it ended the stage at -39.2 ps instead of
-124.7 ps, and the first overflow rose from 322 to 395 (run 029, trials K3
and R1). Holding back the strip's M3 as well more than doubled the
overflow (trial R2).

The bank's abstract blocks M1 to M5 over its whole outline but gives its M6
shape by shape (merged by ``write_abstract_lef``), so the top routes on the
M6 tracks between them (review table, change C2).

Placed results
==============

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - figure
     - bank
     - top
   * - cells after placement
     - 21,104 (run 026, change C8)
     - 32,981 (run 026, trial B)
   * - utilization
     - 52.78% (run 022)
     - 81.0% (banks included; run 023, trial Q)
   * - SLVT share of cells, routed (run 024)
     - 6.79%
     - 5.66% (6.60% over both levels)
   * - worst slack at SS, placed
     - +80.9 ps (run 026)
     - -3.2 ps (run 026, trial B)
   * - total negative slack
     - 0 ps (run 026)
     - -11.6 ps (run 026, trial B)
   * - first global route, overflow
     - none (run 016, repeated in run 022)
     - 294 (run 026, trial B)

Timing is taken after detailed placement at the slow corner with
``estimate_parasitics -placement``, the constraints' 5% derates and 30 ps of
setup uncertainty, and ideal clocks. At the top the bank is its slow-corner
timing view, so paths inside the banks are not part of the top's figure.
Trial B is the flow of change C7 with the wire-length bound, on the bank of
change C8. In the release run 024 (change C6) the top's worst placed path
ran from the core reset synchronizer to ``rdma_rsp_valid`` (-18.1 ps with
ideal clocks), and from the global route on R0's answer fields and the
lanes from S0 led. Since change C7 the lanes from S0 to the upper rows lead
from the global route on (runs 025 and 026).

The pictures are written by ``make xcm_bank-image`` and ``make xcm-image`` to
``build/xcm_bank/images/place.png``, ``build/xcm/images/place.png`` and, for the
band, ``build/xcm/images/detail.png``.

Running the flow
================

Each level has one make target a stage, and each stage reads the database of
the one before. A stage hashes its inputs (files and settings) into a stamp
and reruns only when that hash changes, so touching a file without changing
it rebuilds nothing. The top's floorplan waits for the bank's abstract.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - target
     - work
     - bank
     - top
   * - ``LEVEL-synth``
     - Yosys, hierarchy kept, cell count and SLVT share
     - 0.9 min
     - 1.2 min
   * - ``LEVEL-floorplan``
     - outline, SRAMs or banks, keep-outs, pins, taps
     - 0.2 min
     - 0.7 min
   * - ``LEVEL-scan``
     - flop swap to SDFH
     - under 0.1 min
     - under 0.1 min
   * - ``LEVEL-pdn``
     - power grid
     - under 0.1 min
     - under 0.1 min
   * - ``LEVEL-gplace``
     - timing-driven global placement, chain stitching, stage checks
     - 1.8 min
     - 4 min
   * - ``LEVEL-place``
     - repair, detailed placement, stage checks, placed timing
     - 0.8 min
     - 3 to 6 min
   * - ``LEVEL-cts``
     - clock tree, SDC read again on the built tree, setup and hold repair at SS and FF
     - 4 min
     -
   * - ``LEVEL-groute``
     - global route, repair on its parasitics, antenna repair
     - 3 min
     -
   * - ``LEVEL-route``
     - detailed route, filler cells
     - about 60 min
     -
   * - ``LEVEL-eco``
     - extraction and timing of the routed level; repair and a detailed route of the changed nets where it fails
     - 1.4 min clean, one thread
     - reports only
   * - ``LEVEL-final``, ``LEVEL-gds``
     - DEF, netlist, extraction and final timing, merged GDS
     -
     -
   * - ``LEVEL-abstract``
     - abstract LEF and one Liberty view each for SS, TT and FF, one session a corner
     -
     -
   * - ``LEVEL-image``, ``LEVEL-congestion``, ``LEVEL-check``
     - pictures, trial global route, floorplan check
     - 1 min
     - 3 min

``flow-ci`` takes the bank through global placement and runs the floorplan
check on it, which took 2.6 minutes from a clean checkout. Each stage fails
on a constraint that matches nothing, an unconstrained endpoint, a macro off
the grid, outside the core or overlapping another, and a supply pin that is
not on the grid. Run times are on six cores. On 8 threads the top took
66 minutes from synthesis to the end of global route (run 022), and the
release run wrote its GDS 3 h 10 min after the start with the detailed route
bounded at three passes (run 024). The route stage now runs the router to
its 24th iteration (``ROUTE_ITERATIONS``), which took 2 h 9 min on trial
Y's global route (run 026, trial Y2).

Timing ECO
----------

The ``eco`` stage lies between the detailed route and the final stage, which
reads its ``eco.odb``. It extracts the routed level with the final stage's
rules and times both corners. A level with no endpoint under its target slack
and no pin over a slew or load limit gets ``route.odb`` copied unchanged, so
a clean level costs one extraction (1.4 minutes for the bank on one thread).

Otherwise a second session reads ``route.odb`` again with that SPEF. This is
because extraction rewrites the wires and drops the router's patches (on the
routed bank it halved the wire data), and an extracted database must not be
routed or written out. The session removes the fillers and repairs under an
incremental global route with the global-route stage's margins (slew 25%,
load 10%, setup 15 ps, hold ``HOLD_MARGIN`` plus 5 ps). Every cell that kept
its master is locked during legalization, so only new and resized cells move.
Then every net loses its wires, and the detailed route (bounded by
``ROUTE_ITERATIONS``) routes the whole level again from the guides. The
guides of the nets that the ECO did not change are those of the level's own
global route, so only the changed nets take new paths. An incremental
detailed route around the existing wires did not converge on the bank: its
first pass read the untouched clock wires at the clock gates as too close to
the rails on M1 and M2, and it stopped at 230 violations after 41 changed
nets (run 033) and at 289 after 955 (run 025). Routed from the guides, run
034's bank ECO (41 changed nets, 28,766 nets routed) ended with none, after
19 minutes of detailed routing on 12 threads. Antennas are repaired as in
the route stage, the fillers go back, and the stage extracts once more for
its reports.

.. list-table::
   :header-rows: 1

   * - setting
     - default
     - meaning
   * - ``ECO``
     - 1
     - 0 keeps the extraction and the reports but never repairs (the top, where the ECO's route would take as long as the route stage)
   * - ``ECO_SETUP_SLACK``, ``ECO_HOLD_SLACK``
     - 0
     - setup and hold slack in ps under which an endpoint counts as failing

``reports/eco_summary.txt`` lists timing and violations before and after,
the cells added, resized, removed and moved, the nets changed, the nets
routed again and the router's remaining violations. The timing reports of
the routed level are ``eco_before_*.txt``, those after the ECO
``eco_*.txt``.

On the top the repair path has run to its end once, when the stage still
routed incrementally. On trial Y2's routed top it took setup from -101.4 to -77.2 ps at SS and hold from -7.6 to +6.9 ps at
FF, and left 10 violations, all on M8, because its incremental global route
put guides on the guard layer above M7 and its detailed route was not held
to M7. Held to M7, the same repair left 601 violations after ten passes
(run 026). A route of the whole top from its guides takes as long as the
route stage (2 hours 36 minutes on 12 threads in run 032), so the top keeps
``ECO`` = 0.
