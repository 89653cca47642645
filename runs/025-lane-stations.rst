=============================================
025 Top: stranded repeaters and lane stations
=============================================

Trial R of run 023 reached GDS at -639.9 ps of setup at SS. Its two groups
of misses have separate causes, and this run takes up both: R0's answer
slots into the reorder buffers, and the lanes from S0 up to rows 2 and 3.
Trials T, U, V and W start from run 023's global placement (change C6, the
band's reserve) and run placement, clock tree and global route on 6
threads, cores 0 to 5. None was taken to a detailed route. W, the fix of
the stranded repeaters without stations, is the flow from commit eceee19
on (change C7). Trial X adds timing repair on the global route's
parasitics to W, and trial E tries the ``eco`` stage's repair path on run
024's routed bank.

Stranded repeaters
==================

Timing-driven global placement keeps the repeaters of its virtual repair,
named ``place*`` and ``wire*``, where the cells of their nets stood during
global placement. The flow then moves R0's and the timeout unit's cells
into the band (``PLACE_BAND_MODULES``), but not those repeaters. In trial R
the slot field ``ans_slot[22]`` ran from R0 at (182, 41) um through
repeaters at (185, 159), (205, 271), (224, 157) and (183, 40) to the RDMA
reorder buffer at (281, 39), and most of them drove 46 to 57 fF:

.. code-block:: text

   u_r0/_0875_/Y (INVx4)          49.0 fF  188.0 ps slew    689.2 ps
   wire15553/Y (BUFx16f)          56.9 fF   46.4 ps        1022.0 ps
   place12693/Y (BUFx3)           49.5 fF  284.2 ps        1334.1 ps
   place12692/Y (BUFx3)           56.8 fF  254.7 ps        1525.4 ps
   place12691/Y (BUFx3)           23.1 fF  139.3 ps        1867.7 ps
   u_rdma_rob/entry_east[111]_reg/D                        2075.0 ps  -639.9 ps

``place.tcl`` now removes the global placement's repeaters from every net
of a moved module (``remove_moved_repair_buffers`` in ``stations.tcl``), so
that repair buffers them from where their cells stand. The trials also move
S0 and the commit unit into the band: global placement had left the last
inverters of their lane and commit outputs beside row 3, 30 and 150 cells,
and the first trial T with them there read -213.9 ps placed, from lanes that
ran from row 3 down to the foot station and up again. With the four units
moved, 4,012 repeaters were removed and placement met timing within 2.6 ps
without stations (trial W) and 1.4 ps with them, against -18.1 ps in
trial Q.

Lane stations
=============

``lane_stations`` puts a chain of repeaters (BUFx6f, ``STATION_PINS``) on
every net between the spine and a bank pin: on each side of the strip, one
at its foot in the channel under row 0 and one in each row channel, 17 um
from the strip, about 110 um apart. A pin of row r > 0 hangs on the
station of the channel under its row. Each net keeps one slot on its side,
the same at every level. The repeaters that global placement had put on
those nets are removed first.

.. list-table::
   :header-rows: 1

   * - figure
     - trial R (run 023)
     - T: lanes, commit, answers, expiry
     - U: lanes, commit, tick, expiry acknowledge
     - V: U with one track a slot
   * - stations, nets, slots a side
     -
     - 4,048 on 1,211 nets, 671
     - 1,834 on 363 nets, 247
     - 1,834 on 363 nets, 247
   * - placed WNS / TNS at SS
     - -18.1 / -30.8 ps (trial Q)
     - -1.4 / -1.6 ps
     - -1.4 / -1.6 ps
     - -1.4 / -1.6 ps
   * - after the tree, SS setup / FF hold
     - -46.5 / +9.9 ps (trial Q)
     - -45.9 / +9.8 ps
     - -45.9 / +9.8 ps
     - -45.9 / +9.8 ps
   * - first global route, overflow (M6, M7)
     - 290
     - 756 (291, 349)
     - 631 (202, 370)
     - 564 (207, 326)
   * - global-route wire length
     - 1,195,272 um
     - 1,381,178 um
     - 1,247,579 um
     - 1,272,811 um
   * - groute, SS setup / TNS
     - -660.6 ps / -138.6 ns
     - -690.7 ps / -71.7 ns
     - -529.4 ps / -46.3 ns
     - -615.5 ps / -41.0 ns
   * - groute, FF hold
     - -12.7 ps
     - -37.0 ps
     - -2.0 ps
     - -5.2 ps
   * - cells after groute
     - 46,057
     - 44,456
     - 44,529
     - 44,561

The 20 worst paths of the clock group after global route in T and U are
all lanes to rows 2 and 3 through their stations, where trial R's began
with R0's answer slots. The stage reports only those 20, so the answer
slots' own slack at this stage is not known. The stations' segments,
110 um apart, drive 53 to 76 fF of global-route wire, two to three times
their length:

.. code-block:: text

   trial U, SS, u_s0/lane_west_quot[22]_reg to u_bank_w3/lane_b_quot[0]
   u_s0/_417_/Y (INVx3)             10.2 fF                    720.6 ps
   station_w016741/Y (BUFx6f)       53.2 fF   671.4 ps slew    998.3 ps at the next input
   station_w116740/Y (BUFx6f)       66.6 fF   592.3 ps        1303.0 ps
   station_w216739/Y (BUFx6f)       70.3 fF   821.4 ps        1673.4 ps
   station_w316738/Y (BUFx6f)       16.0 fF                   1810.3 ps  -529.4 ps

The overflow sits on M6 and M7 at the channel 0/1 crossing (x 120 to
192 um, y 144 to 192 um). In T and U the stations of a site stood in
columns of 18, 1.3 um apart, so the 18 vertical wires of a column met in
one 0.57 um global-route cell, where M7 has about nine tracks. Stationing
the banks' answers and expiry as well (T) added jogs in the channels for
848 more nets and 186,000 um of wire.

Trial V gives each of U's slots a track of its own: slot k stands
0.2 um further from the strip than slot k - 1, on the next row of the site,
instead of in columns of 18. The first global route's overflow fell from
631 to 564, still on M6 and M7, and setup at the end of global route was
no better (-615.5 ps, ``u_s0/lane_tag[2]_reg`` to ``u_bank_e3``). So the
stacking was not the main cause. Every station trial ends global route with
more overflow than trial R (290) on M6 and M7 at the channel 0/1 crossing,
and with lanes that the router takes round it.

Trial W
=======

Trial W is the fix of the stranded repeaters and the four units in the
band, without stations (``STATION_PINS`` unset):

.. list-table::
   :header-rows: 1

   * - figure
     - trial R (run 023)
     - trial W
   * - placed WNS / TNS at SS
     - -18.1 / -30.8 ps (trial Q)
     - -2.6 / -5.2 ps
   * - after the tree, SS setup / FF hold
     - -46.5 / +9.9 ps (trial Q)
     - -45.9 / +9.8 ps
   * - first global route, overflow
     - 290
     - 517
   * - global-route wire length
     - 1,195,272 um
     - 1,038,071 um
   * - groute, SS setup / TNS
     - -660.6 ps / -138.6 ns
     - -209.7 ps / -15.6 ns
   * - groute, FF hold
     - -12.7 ps
     - -0.1 ps
   * - cells after groute
     - 46,057
     - 43,408

The stranded repeaters were most of trial R's miss: 157,000 um less wire
and 451 ps better setup at the end of global route. The worst paths are
still lanes to row 3 (``u_s0/lane_west_quot[14]_reg`` to ``u_bank_w3``,
-209.7 ps; ``u_s0/lane_arg[12]_reg`` to both row-3 banks, -201 ps), now
followed by R0's ``ans_status`` into the TCP reorder buffer's gates
(-116.7 ps). The stations of T, U and V were worse than plain repair on top
of the same fix, so the top does not use them; ``stations.tcl`` keeps them
as an option.

The first global route's overflow rose from 290 to 517 with the fix alone
(M6 187, M7 299), and to 564 to 756 with stations. W's lies in the strip
beside row 0's upper half and at the channel 0/1 crossing (x 144 to 192 um,
y 96 to 168 um), where row 0's 255 upper nets come down the strip from
channel 0/1 and the lanes climb it from the foot. W's setup is not yet within 50 ps of its placed figure, and its
overflow is not zero, so W was not taken to a detailed route.


Timing repair on the global route's parasitics
==============================================

W's lanes end in repeaters that repair placed on placement parasitics, and
each drives about 45 fF of global-route wire. Trial X repeats W's
global-route stage with its timing repair on the global route's parasitics
(``GROUTE_TIMING_PARASITICS = global_routing``) and electrical repair on
placement parasitics as before, since ``repair_design`` on the global route
did not finish in run 020 (trial O) or run 023 (trial S). Setup repair then
took the lanes from -217.6 to -59.1 ps in its own estimate, 617 violating
endpoints down to 4 (``banks_ready_reg``), with 251 buffers and 390 cells
resized:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | WNS      | Viol | Worst
   0*   |       0 |       0 |        0 |      0 | -217.570 |  617 | banks_ready_reg/D
   final|       7 |     390 |      251 |     22 |  -59.079 |    4 | banks_ready_reg/D

Hold repair on the same parasitics found 2,001 endpoints under its target
and, running on one thread, had not finished its first iteration after
about 30 minutes; trial X was stopped there. The stage's own timing, after
the router has followed the repair, is therefore not known, and the
setting is not in the top's configuration.

The ECO stage on the bank
=========================

The ``eco`` stage's repair path had not been seen to finish. Trial E ran it
on run 024's routed bank with a hold target of 20 ps (``ECO_HOLD_SLACK``),
so that the clean bank has something to repair: 1,756 endpoints under the
target at FF. Repair added 481 hold buffers and routed 955 nets again. The
router stopped on DRT-1231 (a pin without an access point) on one net that
the ECO had not touched; the stage removed that net's wire and routed
again, as written, and then went through antenna check, fill and the new
extraction in 40 minutes on 6 threads:

.. code-block:: text

   eco:                                  before      after
   eco: worst setup slack, ps              22.5       22.4
   eco: worst hold slack, ps                7.7       13.4
   eco: hold endpoints under target        1756       1295
   eco: nets routed again for DRT-1231                   1
   eco: route violations                               289

The path works end to end, but the incremental route did not converge: it
stayed at 289 violations from pass to pass (210 metal spacing, 36
end-of-line keep-outs, 31 shorts), in the bank's logic (x 80 to 140 um).
Hold buffers on 1,756 endpoints are far more than an ECO should add; the
stage has not been tried on a small repair.

Trial Y keeps setup repair on the global route's parasitics and puts hold
repair back on placement parasitics (``groute.tcl`` now does so when
``GROUTE_TIMING_PARASITICS`` differs from ``GROUTE_REPAIR_PARASITICS``).
Hold repair then inserted 2,806 buffers in a few minutes, and the stage
ended at:

.. list-table::
   :header-rows: 1

   * - figure
     - trial W
     - trial Y
   * - groute, SS setup / TNS
     - -209.7 ps / -15.6 ns
     - -112.1 ps / -1.5 ns
   * - groute, FF hold
     - -0.1 ps
     - -0.1 ps
   * - cells after groute
     - 43,408
     - 43,643

The worst paths are still lanes (``u_s0/lane_tag[6]_reg`` to
``u_bank_e2``, ``u_bank_w1`` and ``u_bank_w2``, -103.5 to -112.1 ps),
followed by ``u_bank_e0`` to ``banks_ready_reg`` (-76.5 ps). The top's
configuration sets ``GROUTE_TIMING_PARASITICS = global_routing`` from this
run on. Setup is still 110 ps from its placed figure and the first global
route overflows by 517, so Y was not routed either.

