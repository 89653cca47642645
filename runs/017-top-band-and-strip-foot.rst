================================================
017 Top: a taller band and the foot of the strip
================================================

Run 016's global route of the top overflowed by 17,719 after 5 rounds, and
its detailed route was stopped in its first pass with over 150,000
violations. This run finds where the overflow is, changes the floorplan
and the global-route settings, and takes the top on from there. The bank is
run 016's.

Where the overflow was
======================

Run 016's congestion report, by region (overflow summed over global-route
cells; "no capacity" counts cells where the layer is fully blocked):

.. list-table::
   :header-rows: 1

   * - region
     - horizontal
     - of it, no capacity
     - vertical
   * - band
     - 3,399
     - 0
     - 57
   * - channel 0/1
     - 705
     - 0
     - 0
   * - over the row 0 banks
     - 4,318
     - 4,246
     - 5,117
   * - over the row 1 banks
     - 1,699
     - 1,698
     - 963
   * - strip
     - 200
     - 65
     - 2,271

Over row 0, nearly all of it lies within 30 um of the strip (x 140 to
190 um) and in the lowest 25 um of the row. The horizontal overflow there is
on M6, which the bank's abstract blocks over its whole outline, so the
router was pushing wires sideways out of the strip across the banks.

Three trials of the same run-016 database at the clock-tree stage, 10
rounds of global route (``GROUTE_ITERATIONS``) instead of 5:

- 5 to 10 rounds alone: 17,719 to 11,850.
- Routing the tree's inner nets, delay stages and gate feed tree as signals
  instead of on M6 and M7 changed nothing (11,850 in both): the global
  router takes its clock nets from the timer, not from the nets' type, so
  the change was dropped.

The band
========

The spine's cells (41,702, 6,005 um2 at global route) fill the 30 um band to
about 62%, and its horizontal overflow was 3,399. Three floorplans were
taken from the floorplan to the first global route (10 rounds), on 5
threads each, with the bank views of run 016:

.. list-table::
   :header-rows: 1

   * - band, placement density
     - after the tree: setup SS, hold FF
     - skew across both levels
     - overflow
     - of it, band
   * - 45 um, 0.75
     - -16.5 ps, +9.3 ps
     - 94.1 ps
     - 9,921
     - 49
   * - 45 um, 0.60
     - -83.1 ps, +9.4 ps
     - 61.9 ps
     - 8,378
     - 32
   * - 60 um, 0.65
     - -31.8 ps, -10.5 ps
     - 68.0 ps
     - 8,695
     - 62

Every taller band clears the band itself. What is left is at the foot of
the strip: for 45 um and 0.60, 2,045 vertical in the strip (1,874 of it in
the 20 um above the band), 2,024 vertical and 1,552 horizontal without
capacity over the row 0 banks next to the strip, and 1,016 horizontal
without capacity over row 1. The band is set to 45 um with a placement
density of 0.60: the 60 um band gains nothing more and puts the bank pins
3.6 ps later, against the 600 ps insertion cap (change C1 in the review
table). The die becomes 326.54 x 474.12 um.

The foot of the strip
=====================

All 262 lane, answer and commit pins of each row-0 bank and the 55 others
sit on the strip's edges within 60 um of the band, and their wires can only
reach the band down the 12 um strip, since the banks block M2 to M6. The
strip has about 640 vertical tracks on M3, M5 and M7 after the global
router's adjustments and the straps, against 634 wires from row 0 alone,
before any wire of the rows above takes it.

The bank's abstract blocked M1 to M6 over its whole outline
(``write_abstract_lef -bloat_occupied_layers``), although the bank's own M6
is about half free over its logic (29,900 um of signal wire and the supply
straps; few tracks are free over its SRAMs). ``flow/abstract.tcl`` now
keeps the bank's M6 shapes as ``write_abstract_lef`` merges them (366
rectangles) and blocks only M1 to M5 over the outline, so the top can turn
the crossbar out of the strip on M6 onto the M7 tracks over the banks
(change C2 in the review table). The bank's database, GDS and timing views
are unchanged; the Liberty views came out byte for byte the same.

The vertical layers also hold back less capacity: M3 and M5 0.05 instead of
0.15 and 0.10, M7 none instead of 0.10. They carry straight runs in the
strip and over the banks, where the detailed router needs few spare tracks.
Rounds of global route went from 10 to 20.

First global route of the top, band 45 um, density 0.60, same placement and
clock tree in each row:

.. list-table::
   :header-rows: 1

   * - abstract, adjustments, rounds
     - M3
     - M5
     - M6
     - M7
     - total
   * - M6 blocked, run-016 adjustments, 10
     - 1,443
     - 1,262
     - 2,944
     - 2,158
     - 8,378
   * - M6 blocked, vertical layers relaxed, 20
     - 536
     - 834
     - 6,537
     - 1,320
     - 10,348
   * - M6 open, run-016 adjustments, 10
     - 839
     - 469
     - 1,083
     - 2,397
     - 4,937
   * - M6 open, vertical layers relaxed, 20
     - 56
     - 205
     - 2,422
     - 1,066
     - 4,109

With M6 blocked, the relaxed vertical layers cleared the strip (2,096 to 41
vertical in a trial on the placement at density 0.75) but the wires then crossed the row-0 banks sideways
where there is no horizontal capacity at all. With M6 open both help. The
run goes on with the last row. Its overflow, by 25 um tile
(``scripts/congestion_map.py`` on the first global route's report; the
tiles count each overflowing cell once, so the sum is below the router's
own total)::

  y   150   .    .    .    .    .    5/0    226/24   .        .
  y   125   .    .    .    .    .    0/59   476/264  .        .
  y   100   .    .    .    .    .    2/15   13/0     1/5      1/0
  y    75   .    .    .    .    0/1  0/9    32/0     2/9      .
  y    50   .    .    .    .    0/1  133/152 1226/119 321/237 1/2
  y    25   .    .    .    .    .    0/25   146/116  2/71     0/2
            x 0  25   50   75   100  125    150      175      200

(horizontal/vertical overflow, x and y of each tile's corner in um; the
columns east of x 225 um and the rows above y 175 um are clean but for 45
in the tiles at y 250 and 275 on the strip). What is left sits at the
strip's foot, in the lowest 30 um of row 0 next to the strip, and where the
strip crosses channel 0/1.

Repair at global route
======================

The first complete groute stage of this floorplan did not get past its first
repair: after the 20 rounds of the first global route (21 minutes),
``repair_design`` ran for 30 minutes without finishing its first net. A
stack sample showed it inside the router::

  grt::FastRouteCore::getOverflow2Dmaze
  grt::FastRouteCore::run
  grt::GlobalRouter::updateDirtyRoutes
  est::EstimateParasitics::ensureWireParasitic
  rsz::Resizer::resizeToTargetSlew
  rsz::RepairDesign::makeRepeater

The router keeps the round count of its last call for the reroutes that
repair asks for after every change, so each new repeater rerouted the whole
congested top 20 times; an incremental call without a count sets 50.
``flow/route_xcm.tcl`` now gives repair and the incremental routes
``GROUTE_REPAIR_ITERATIONS`` (2) rounds, and the stage was started again
from the clock-tree database.

With 2 rounds the first global route came out the same (4,109), but
``repair_design`` was still inside the router four minutes later, now in
``FastRouteCore::mazeRouteMSMD`` under the same reroute call: on this
congested top each reroute of a few nets still searches the overflowing
regions. The top's groute stage therefore repairs on placement parasitics
(``GROUTE_REPAIR_PARASITICS = placement``), then routes the changed nets
once, and reads its timing on the global route as before. The bank keeps
its repair on global-route parasitics; its script path is unchanged.

Stage results
=============

Run 017's top at commit 74713a6 (its stages up to the clock tree ran in a
copy of the tree before the settings' comments and the two repair settings
of the groute stage were added, with the same values otherwise), bank views
of run 016 with the new abstract, 5 threads up to the clock tree and 12
from global route on:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup, SS
     - TNS
     - worst hold, FF
     - cells
     - cell area
   * - place
     - -28.9 ps
     - -113.4 ps
     -
     - 30,742
     - 5,058.9 um2
   * - cts
     - -83.1 ps
     - -1,279.0 ps
     - +9.4 ps
     - 38,561
     - 5,808.5 um2
   * - groute
     - -504.6 ps
     - -72,022 ps
     - -6.0 ps
     - 42,813
     - 6,132.3 um2

After the tree the bank pins arrive at 328.0 to 328.1 ps at SS, the spine's
registers at 505.6 to 567.4 ps (mean 538.8 ps), and the tree report puts
the skew across both levels at 61.9 ps, with the banks' registers at their
pin arrival plus 202 ps. Hold repair after the tree inserted 6,078 buffers.

The global route's timing is far worse than the placement's. Its worst
paths all run inside the timeout unit, from the heads' valid bits through
the round-robin pick to the held head, and their wires are long: of the
1,391 ps from the launching clock pin, 412 ps are two wires of 69 and 59 fF with
630 ps slews::

  Startpoint: u_timeout/head_valid[5]_reg
  Endpoint: u_timeout/held_quot[15]_reg
     24   69.3   26.7   39.1 1073.3 v u_timeout/place7452/Y (BUFx12f_ASAP7_75t_L)
                631.1  210.1 1283.4 v u_timeout/place7451/A (BUFx6f_ASAP7_75t_L)
      1   59.2  258.8   77.9 1563.5 v u_timeout/_2272_/Y (OA211x2_ASAP7_75t_SL)
                615.8  201.9 1765.4 v u_timeout/_2273_/D (OR4x2_ASAP7_75t_SL)
                            -504.6   slack (VIOLATED)

Slews reach 1.66 ns at SS on the global route. The stage's electrical
report lists 818 slew misses: 340 in the two reorder buffers, 137 in the
response station R0 (``u_r0``, the registers of the banks' answer buses),
120 in the timeout unit, 153 on top-level repeaters and 68 elsewhere. A large part of the timeout unit and of R0 stands north of row 0 after
placement (818 of 2,235 and 337 of 1,094 cells in run 017), so their nets cross the row-0
banks where the route detours around the strip's foot, and the repair on
placement parasitics saw the Steiner lengths, not the detours. Hold repair
at this stage inserted a further 4,062 buffers: the placement estimate in
the groute stage uses the platform's clock wire resistance (51 ohm/um)
instead of the M5 value (19 ohm/um) that the clock stage sets, so the
clock arrivals it compares differ from the tree's: -77.6 ps of hold at the
start of its hold repair against +9.4 ps after the tree. Read on the
clock-tree database, the two estimates give:

.. list-table::
   :header-rows: 1

   * - placement estimate
     - setup, SS
     - hold, FF
   * - platform clock wire (as the groute stage)
     - -146.1 ps
     - -24.5 ps
   * - clock wire on M5 (as the clock stage)
     - -83.1 ps
     - +4.5 ps

so much of this hold repair answered misses of the estimate, not of the
tree. These are known faults of this run, not fixed in it:

- the timeout unit and R0 belong in the band at
  the first legalization, as the strip's cells are moved there;
- the groute stage's placement estimate needs the clock wire setting of the
  clock stage (``flow/route_xcm.tcl`` sets it since the commit after this
  run's global route; no groute stage has run with it yet);
- repair on the global route's own parasitics needs a global route without
  the foot's overflow.

Detailed route
==============

The detailed route ran on 12 threads (``ROUTE_ITERATIONS`` = 64). Its
passes ended with:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 118,392
     - 26
   * - 1
     - 76,600
     - 31
   * - 2
     - 73,591
     - 22

(run 016's route had over 150,000 at 80% of its first pass). The route was
not converging, and at about 25 minutes a pass its 64 passes would have
taken a day, so it was stopped after its third pass. The global route's
overflow at the strip's foot has to go before the next detailed route. A
detailed route of the same global route bounded at 4 passes, for a first,
dirty top GDS, was started afterwards outside the flow's stages; its result
is not part of this record.

Next
====

- Run the groute stage again with the clock wires on M5 in its estimate,
  and compare its hold buffers with this run's 4,062.
- The overflow left is where the row-0 banks' lane and answer wires come
  down the strip's foot. The stations that take them (R0, S0) and the
  timeout unit's head registers should stand at the foot, and what is left
  should be judged at global route before the next detailed route.
- Repair on the global route's own parasitics once the foot routes without
  detours.
