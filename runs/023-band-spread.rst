==========================================================
023 Top: the spine spread over the band, the band's reserve
==========================================================

Run 020's detailed route failed in the band: 37,275 of the 39,770
violations in its report lay between x 96 and 240 um, where global
placement had packed the spine around the south ports. This run measures
what density the kit routes clean, spreads the band to it, moves response
station R0 and the core reset synchronizer out of the places where run 020
found them, and gives the band the bank's routing reserve. It is trial Q
of the flow on 6 threads, from placement on (bank of run 016, as in run
020), and trial R, which adds the band's reserve to Q's global route.

Density the kit routes clean
============================

``scripts/band_density.py`` counts cell area and signal pins in 24 um
tiles (``scripts/tile_density.tcl``), on the routed bank of run 016 and on
the top's band below row 0, and fails where the band's worst full tile is
over the bank's:

.. code-block:: text

   figure                         bank limit   band worst  tile (x, y um)
   signal pins per tile             8917.000    12327.000  (145.5, 1.6)  OVER
   cell area share                     0.613        0.749  (169.5, 1.6)  OVER
   band density: FAIL (26 full band tiles, 9 bank tiles)

That is run 020's routed top; its global placement was already over the
bank's pins (9,749 in a tile at 56%), and repair, the tree and hold
buffers added 27% more pins and 34% more area by the end.

Regions for the units
=====================

Each reorder buffer was first given a region of its own on its port's side
of the band (``odb::dbRegion_create``, type EXCLUSIVE, x 24 to 126 um and 200
to 302 um), for global placement only. The placer counts every fixed
instance of the die, the eight banks included, as lying inside each region,
so the regions' free area came out negative and their target density with
it:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    -1.372 %
   [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
   [INFO GPL-0023] Placement target density:      -0.0100
        1400 |   0.9700 |  4.248092e+05 |   +0.00% |  6.20e+13 |  (band_u_tcp_rob)

The regions' overflow stayed at 0.97 to 1.02 for 1,400 iterations and the
run was stopped. Regions were dropped.

Target density
==============

Global placement alone at a lower target density (trials on Q's floorplan,
24 um tiles of the band, cell share / signal pins, first tile row):

.. code-block:: text

   run 020, 0.60   74:0.56/ 6159  98:0.52/ 7992 122:0.53/ 9077 146:0.53/ 9230 170:0.56/ 7045 194:0.50/ 9749 218:0.53/ 8888 242:0.56/ 5378 266:0.00/ 5
   0.40             2:0.22/ 3278  26:0.37/ 3342  50:0.38/ 4686  74:0.37/ 5854  98:0.36/ 6346 122:0.36/ 6538 146:0.36/ 6257 ... 290:0.28/ 2688 314:0.07/ 311
   0.33             2:0.32/ 3989  26:0.37/ 3858  50:0.34/ 4700  74:0.32/ 5750  98:0.33/ 6029 122:0.33/ 5739 146:0.33/ 5435 ... 290:0.36/ 4413 314:0.34/ 1489

At 0.33 the spine covers the band's whole width, and its worst tile (6,200
pins) leaves room for run 020's growth of 27% under the bank's 8,917. Each
reorder buffer keeps to its port's side without a region (TCP x 39 to 150
um, RDMA 214 to 306 um), and the register block stays at the west end. The
issue logic sits at x 30 to 49 um, west of the TCP reorder buffer, as in
run 020 (x 87 to 93 um), since the placer pulls it toward both ingress
units' slots. ``PLACE_DENSITY`` is now 0.33.

R0 and the reset synchronizer
=============================

Global placement left 105 of R0's 480 registers in the row channels up to
row 3 (run 020), and their clock leaves detoured around channel 0/1. R0's
cells now start their first legalization in the band's top 20 um, with the
timeout unit's (``PLACE_BAND_MODULES``). The core reset synchronizer sat at
the west end beside its pin, 200 um from ``rdma_ev_ready``'s gate; it now
starts legalization at the strip's foot (``PLACE_MODULE_AT``). Its input is
an asynchronous reset under a 1 ns bound. After the tree, on placement
parasitics, ``rdma_ev_ready`` has +56.3 ps of its output budget left in
trial R against +27.8 ps in run 020, whose routed top then missed it by
31.5 ps; the routed figure of C6 is not known yet.

The band's reserve
==================

The band first had the bank's reserve of a quarter on every layer through
``set_global_routing_region_adjustment``. The router's resource table then
showed M7 with more tracks than it has and every layer of the band nearly
empty:

.. code-block:: text

   [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65535
   M2         Horizontal    1449577        920491          36.50%
   M3         Vertical      1814482       1519331          16.27%
   M7         Vertical      2845853       3252764          -14.30%

The router reduces the region's first and last rows and columns of gcells
by its partial-tile formula, which removes nearly all of their tracks, and
an M7 edge with no track wraps to 65,535. The band's reserve is therefore
held back by obstructions on every 16th track of M3, M5 and M6 and every
32nd of M4 while the global route runs (``BAND_ROUTE_RESERVE``), which
``groute.tcl`` removes before the guides are written. Each obstruction
takes the router about four tracks (2.7 on M6). With the layer reserves the
band keeps about three quarters of its tracks, as in the bank:

.. code-block:: text

   layer   band tracks taken (trial)   band reserve with the layer's
   M2      none (0.25 already)          25%
   M3      26%                          30%
   M4      13%                          26%
   M5      26%                          30%
   M6      17%                          25%

Trial Q's placed band, x 0 to 316 um and y 0 to 75 um (``make xcm-image``,
``doc/images/xcm_band_place.png``): the spine covers the band's width, and
the two denser wedges under the strip are R0's and the timeout unit's cells
after their start in the band's top 20 um.

.. image:: ../doc/images/xcm_band_place.png

Results
=======

.. list-table::
   :header-rows: 1

   * - stage
     - run 020
     - trial N (C5)
     - Q
   * - place, SS setup
     - +16.1 ps
     - -23.5 ps
     - -18.1 ps
   * - cts, SS setup / FF hold
     - -4.8 / +8.9 ps
     - -5.9 / +8.9 ps
     - -46.5 / +9.9 ps
   * - first global route, overflow
     - 2,092
     - 472
     - 323
   * - groute, SS setup / FF hold
     - -408.1 / -15.5 ps
     - -1,161.8 / -34.3 ps
     - -599.0 / -27.4 ps
   * - cells after groute
     - 44,253
     - 45,587
     - 46,057
   * - band's worst tile after groute (pins, cell share)
     - 12,327, 75%
     -
     - 7,693, 55%
   * - detailed-route passes 1 to 3, violations
     - 100,056, 71,100, 69,310
     - 98,789, 69,817, 69,691 (run 022)
     - 45,571, 16,916, 15,866 (trial R)

Q and R repair on placement parasitics, as the flow does, and so end with
the same cells; only their global routes differ.

Trial R was taken on to the detailed route (6 threads). Its three passes
left 45,571, 16,916 and 15,866 violations, against 69,691 after run 022's
third pass with C5 alone, in 1 h 48 min; after the third pass the router
still left 5,001 end-of-line keep-outs and 1,380 shorts on M2 and 1,575
keep-outs and 822 shorts on M3. The router's table shows where the gain came
from, most of all on M3 and M4 (run 022 / trial R):

.. code-block:: text

   Viol/Layer        M2             M3             M4            M5
   Short        10018 / 4524    7961 / 2066    3324 / 931    1314 / 365
   eolKeepOut   18663 / 13233   9729 / 3075    9494 / 2564   2670 / 339
   Metal Spc     2439 / 1309    4844 / 2349    1227 / 525     936 / 439
   CutSpcTbl     V3 2673 / 810  V4 1617 / 400

Q's band passes the density check at the end of global route. Its setup
misses are the lanes again: ``u_s0/lane_arg[23]_reg`` to ``u_bank_e1``
ends in a BUFx2 that drives 84 fF of global-route wire up to row 1, with
2.27 ns of slew at the bank pin (-599.0 ps). Repair on placement parasitics
does not see those wires, which is the case for planned lane repeaters.

R's worst path is R0's ``ans_slot`` field into the RDMA reorder buffer's
entries at the band's east end (-660.6 ps): five repeaters in a row each
drive 46 to 55 fF of global-route wire, with up to 630 ps of slew.

A third trial (S) repeated R's groute stage with its repair on
global-route parasitics (``GROUTE_REPAIR_PARASITICS = global_routing``).
With 290 of overflow left its first global route took 15.5 minutes, but
``repair_design`` then printed no progress beyond its first line (42,514
nets to check) in 30 minutes, as in run 020's trial O, and it was stopped.
Planned repeaters on the lanes and answer fields have not been built.

Trial R to GDS and sign-off
===========================

Trial R then went through antenna repair (no violation), fill, the final
extraction, GDS and its views, 3 h 45 min after the start of its route
stage. The flow's final timing reads -639.9 ps at SS and -2.4 ps of hold
at FF. Its sign-off (``signoff run signoff/xcm.toml``, 7 cores, own output
folder) against run 022 with C5 alone:

.. list-table::
   :header-rows: 1

   * - check
     - run 022 (C5)
     - trial R (C6)
   * - routing, rule items passed
     - 4 of 42
     - 4 of 35 (M2 keep-outs 5,001, M3 1,575, M4 1,464, M2 shorts 1,384)
   * - LVS shorts
     - 523
     - 380
   * - DRC, rule items failing
     - 17 (M4.S.2 3,140, M5.S.2 1,294, M4.AUX.3 676)
     - 13 (M4.S.2 582, M4.AUX.3 212, M4.S.1 174)
   * - setup at SS, endpoints missing
     - -928.1 ps, 2,306 of 13,930
     - -639.9 ps, 893 of 13,930
   * - hold at FF
     - -21.2 ps, 46 endpoints
     - -2.4 ps, 5 endpoints
   * - clock slew at TT
     - 293.14 ps at ``u_r0/ans_slice[173]_reg``
     - 137.25 ps at ``u_rdma_ingress/head_hash_west[30]_reg``, 84 pins over 60 ps
   * - slew pins over 320 ps at SS
     - 1,194 (worst 2.035 ns)
     - 585 (worst 1.26 ns at ``u_r0/wire24140/A``)

``rdma_ev_ready`` no longer misses, and port skew misses by 2.3 ps at SS
(7 of 916 port registers over 50 ps). The bank's level check fails because
trial R reused run 016's bank without a run of its own on that GDS. The
router's violations now lie almost all at the strip's foot inside the band
(x 90 to 200 um, y 10 to 40 um), where the bank's answer nets come down to
R0 and cross the reorder buffers' inner ends.

The setup misses fall into two groups (SS, 896 endpoints):

.. code-block:: text

   worst     count  endpoint group
   -639.9       80  u_rdma_rob/entry_east   (R0's ans_slot into the entries)
   -625.5       79  u_tcp_rob/entry_east
   -573.0        7  u_commit/cmt_a_slot
   -466.5      157  u_bank_w3/lane_*         (S0's lanes up to row 3)
   -465.4      140  u_bank_e3/lane_*
   -431.5      129  u_bank_w2/lane_*
   -327.4       19  u_r0/tick_lost

The first group is a fault of the flow, not of the band. Timing-driven
global placement keeps the repeaters of its virtual repair where R0's
registers stood then, up the strip and in channel 0/1, and the flow moves
R0 into the band afterwards (``PLACE_BAND_MODULES``). Its repeaters stay
behind: ``ans_slot[22]`` runs from R0 at (182, 41) um through repeaters at
(185, 159), (205, 271), (224, 157) and (183, 40) to the reorder buffer at
(281, 39), about 460 um of wire for 100 um of distance. The lanes end in
repeaters in channel 0/1 that drive 127 fF of wire up to row 3, with 1.9 ns
of slew at the bank pin. Run 025 takes up both.

Trial Q was not routed; flat timing, skew and the project's other checks
were not run on trial R.
