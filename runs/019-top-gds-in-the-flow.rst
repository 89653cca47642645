========================================================
019 Top: GDS within the flow's stages, mesh, reset, foot
========================================================

This run takes the top from synthesis to GDS within the flow's own stages
(`make xcm-gds xcm-abstract`, commit 3bf7d38, 8 threads) on the floorplan
with the channel under row 0 (change C3), with five changes that run 018's
sign-off asked for. Beside it, three placement trials on run 018's global
placement look at the strip's foot again. The bank is run 016's.

Changes in the run
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason (run 018)
   * - reset synchronizer: the domain's reset is the second flop alone
       (``scan_mode`` selects the pin)
     - crossings ``reset/rst_n``: the pin, ANDed into the output, reached
       every register and clock-gate enable of its domain
   * - bench and four-state harness: reset pins start high and fall a
       quarter cycle in
     - with the new synchronizer the bench's ``test=resets`` failed on
       seeds 2, 4 and 7: pins held low from time 0 give the flops' clear no
       edge in simulation, so they kept their random start values until the
       first clock edge
   * - M8 and M9 straps 2.0 um wide every 8 um per net pair (1.6 um every
       20 um before), 180 bump source points
     - IR 3.96% on VDD against 2%: one strap under each bump pad carried the
       bump's current alone to the next M8 crossing, 20 um away
   * - ``buffer_ports`` in the place stage (230 input and 263 output buffers)
     - electrical ``port_buffers``: 39 ports met logic directly
   * - the groute stage's repair estimate keeps the platform's clock wire
     - with the clock stage's M5 wire, hold repair inserted 31 buffers and
       the global route read -114.5 ps of hold at FF
   * - detailed route bounded at four passes (``ROUTE_ITERATIONS``)
     - the route does not converge while the global route overflows, and the
       flow has to reach its GDS

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup, SS
     - worst hold, FF
     - overflow or violations
     - cells
   * - place
     - -2.9 ps
     -
     -
     - 31,181
   * - cts
     - -4.4 ps
     - +8.9 ps
     -
     - 38,740
   * - groute
     - -284.3 ps (TNS -18,674 ps)
     - -73.0 ps
     - 2,867
     - 42,701
   * - droute, passes 1 to 4 of 5
     -
     -
     - 84,694, 50,958, 49,341, 32,584
     -

The tree matched the run 018 tree: trunk 331.4 to 331.5 ps to the eight bank
pins at SS, skew across both levels 55.0 ps by the tree's report. Hold
repair in the clock stage inserted 1,348 buffers and the groute stage 49.
The platform's clock wire did not bring back run 017's 4,062 hold buffers,
and the global route still reads -73.0 ps at FF. The worst path shows why:
the leaf net of ``u_r0/ans_slice[168]_reg`` takes 103.6 ps and reaches a
312 ps slew on its global route, which detours around the congested
channel 0/1. The hold and the clock slew follow the congestion, not the
estimate.

The detailed route's passes took 35, 42, 24 and 91 minutes on 8 threads, and
its violations fell from 84,694 to 32,584 over four passes (run 018's
bounded route of run 017's global route: 118,392, 76,600 and 73,591). Its
fifth and last pass was still running when this record was written, so the
run's filler, extraction, GDS and sign-off are not in it.

Sign-off
========

Not run on this run: it had not reached its GDS. The changes above that
answer run 018's sign-off (crossings, IR, port buffers) are therefore not
yet confirmed by the command. The bench, coverage and mutants ran on the
new RTL (`signoff run --only lock,design,bench,coverage,mutants`): all pass,
mutants 28 of 30 and 19 of 20. The new survivor holds the core's register
request synchronizer out of reset; the verification plan argues why no test
at the ports can see it.

Placement trials at the strip's foot
====================================

Run 018's global route left most of its overflow at the strip's foot and
where the strip crosses channel 0/1. Read from its route guides, 667 nets
cross the strip at 62 um (just above row 0's lowest pins): 390 touch a
row-0 bank, 197 lead only to cells in the row channels and 58 to cells in
the strip itself, and 15 reach the banks of rows 1 to 3. The strip holds
about 700 vertical tracks there, and the guides cross that height 955
times. Channel 0/1 held about 1,500 cells beside the strip, 615 of them of
the timeout unit, whose per-bank head registers global placement puts
between the banks' expiry pins and the arbiter in the band.

Three trials started from run 018's global placement on run 018's flow
(commit c72babd), 3 or 4 threads each, and were judged at the first global
route:

.. list-table::
   :header-rows: 1

   * - trial
     - placed setup, SS
     - after the tree, setup and hold
     - first global route
     - where the overflow sits
   * - run 018 as it was
     - +13.5 ps
     - -10.7 ps, +9.7 ps
     - 2,482
     - foot, channel 0/1 at the strip
   * - I: strip and 15 um of the row channels beside it closed at every
       legalization
     - +6.7 ps
     - -26.7 ps, +9.8 ps
     - 3,236
     - foot clear; the displaced cells pile up at the shoulders in
       channel 0/1 (592 and 356 in single 12 um tiles)
   * - K: timeout unit's cells moved into the band's top 20 um before the
       first legalization
     - +38.8 ps
     - +3.2 ps, +9.2 ps
     - 3,506
     - foot worse (718 in one tile), channel 0/1 eased
   * - K2: both
     - +8.9 ps
     - +0.8 ps, +9.8 ps
     - 1,210 (M6 590, M7 274)
     - foot and channel 0/1 about halved

At the end of their groute stages the trials read setup -476.4 ps (I),
-725.4 ps (K) and -500.5 ps (K2) at SS, against -247.0 ps for run 018's
placement. K2's worst paths run from response station R0, whose registers
the shoulders push away from the strip in channel 0/1, to the RDMA reorder
buffer in the band (``u_r0/ans_slice[330]_reg`` to
``u_rdma_rob/entry_slice[154]_reg``). This run's own worst paths at global
route are the lanes to row 3 (``u_s0/lane_arg[86]_reg`` to ``u_bank_e3``,
-284.3 ps).

Overflow by 12 um tile (horizontal/vertical) from ``scripts/congestion_map.py``
on each first global route, for the columns from x 132 um to 204 um (the
strip is the column at 156 um) and the rows at channel 0/1 (144 to 180 um)
and at the strip's foot (48 to 72 um):

.. code-block:: text

   y um        run 018                     run 019                     trial K2
        144    156    168    180     144    156    168    180     132    144    156    168    180
   180  34/0   .      48/0   .       44/0   1/0    93/0   .       2/0    .      .      8/0    .
   168  71/9   1/3    51/2   .       89/5   2/3    80/33  .       10/9   3/0    0/1    12/0   8/7
   156  6/1    10/1   60/2   .       62/6   42/0   85/35  .       84/0   2/0    0/2    11/0   55/0
   144  95/110 29/16  103/75 0/2     111/93 30/15  199/152 0/13   28/20  1/0    .      1/0    23/20
   72   54/0   .      45/0   .       56/0   .      45/0   1/0     .      27/0   1/0    23/0   .
   60   252/31 32/45  233/23 .       318/43 36/35  243/37 3/0     .      112/18 10/95  106/10 .
   48   8/29   2/30   11/23  .       9/35   1/13   11/14  .       .      6/17   5/72   5/16   .

Closing the keep-outs during global placement as well changed nothing:
the placer ignores blockages, and its result was the same to the cell. A
fence of the band for the timeout unit stalled legalization for over ten
minutes, since every other cell must then stay out of the band, and was
replaced by the move before the first legalization.

K2 is now the flow's placement (commit 52f9681, ``STRIP_SHOULDER`` and
``PLACE_BAND_MODULES``). Run on the whole flow of that commit (trial L,
with this run's RTL, port buffers and mesh, 6 threads), it placed at
+16.1 ps, met hold after the tree (-4.8 ps setup, +8.9 ps hold) and its
first global route overflowed by 2,092 (M6 1,021, M7 639), against 2,867
for this run without it and 1,210 for K2 on run 018's flow. The gap to K2
was not traced; the two flows differ in the 493 port buffers, the reset
synchronizers' RTL and the groute stage's repair estimate. Trial L was
stopped after its first global route and has not been routed.

Not done
========

- No top GDS on this run at the time of writing, and none on the K2
  placement (trial L reached its first global route only).
- The detailed route does not converge on any of these global routes, so
  routing, DRC and LVS fail on this run's GDS as on run 018's.
- The hold at FF after global route and the clock slew stay open, since
  both come from clock leaf nets that the router detours.
