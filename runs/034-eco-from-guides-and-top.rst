=================================================
034 The bank's ECO routed from guides, and the top
=================================================

Run 034 finishes the layout that run 033 began on the RTL of review rows D6
and D7. It continues in the clone of run 033, moved to commit 5b22213, whose
only flow change is the ``eco`` stage. The bank's stages up to its detailed
route were current and did not run again.

Bank ECO
========

Run 033's ECO repaired the bank's 11 setup endpoints under the 20 ps target
with 12 new and 7 resized cells, and then routed the 41 changed nets
incrementally around the existing wires. Its first pass reported 688
violations, and most of the 230 left at the end lay on clock wires that the
ECO had not touched: the last nets of the gated clocks at their clock gates,
read as too close to the rails on M1 and M2.

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_expiry/gated_clk net:VSS
     bbox = (145.8000, 71.7930) - (145.8360, 71.8110) on Layer M1

The same route on the same wires had ended with no violation in the route
stage, so the router judges its own wires differently once they are read
back from the database. Run 025 had met the same thing after 955 changed
nets (289 violations). The stage now removes the wires of every net after a
repair and routes the whole level again from the guides, which the database
keeps. The unchanged nets keep the global route of the level's own route
stage. This is ``make xcm_bank-abstract`` on 12 threads (cores 0 to 11):

.. code-block:: text

   eco: 12 cells added, 7 resized, 0 removed, 41 nets changed
   eco: every net's wire removed (28766), detailed route from the guides
   eco: route violations                              0
   timing: final worst setup slack 20.6 ps, total negative slack 0.0 ps, worst hold slack 7.2 ps

The detailed route took 19 minutes (9,817, 1,495 and 1,181 violations after
the first three passes, none at the end).

.. list-table::
   :header-rows: 1

   * - bank after the ECO
     - run 033 (incremental route)
     - run 034 (route from guides)
   * - setup at SS, flow's extraction
     - +26.6 ps
     - +20.6 ps
   * - hold at FF, flow's extraction
     - +9.8 ps
     - +7.2 ps
   * - router violations
     - 230
     - 0

Bank sign-off
=============

``signoff run signoff/xcm_bank.toml -j 3 --record`` on cores 12 to 14 took
66 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1895 s
   PASS  mutants      2 of 2 items passed, 4039 s
   SIGNOFF PASS xcm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.9 ps at SS on ``lane_a_quot[4]`` into ``lane_a_q[62]_reg``,
17 ps under the flow's figure on the same path, as in run 031. Hold is
+7.2 ps at FF on ``u_lists/expired[2]_reg`` into the fine-wheel SRAM. The
bench measured 1.819 events per cycle and 9 cycles of uncontended latency.
The mutation check caught 27 of 30 mutants and 18 of 20 control mutants
(90% each, against 85% and 70%). Its survivors are 0, 19 and 29, and the
control mutants 102 and 103. The bench then gained ``tmotwin`` (after
``test=tmostall``) and a ``tmounlink`` with nine records due, for mutants 0
and 19 (verification plan, section Mutants of the bank after the
waiting-timeout limit), and the runs ``tmoage``, ``tmolag`` and
``tmonext``. ``signoff run signoff/xcm_bank.toml -j 7 --only
lock,design,bench,mutants`` on the same layout then passed its bench and
caught 29 of 30 mutants and 18 of 20 control mutants in 676 seconds:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 676 s
           note: survivor 29 (all): rtl/xcm_bank_lists.sv:330: ... inflight_clash
           note: survivor 102 (control): rtl/xcm_bank_pending.sv:185: ... u_pending.state
           note: survivor 103 (control): rtl/xcm_bank_lists.sv:661: ... u_lists.wheel_cycle

Top
===

The top ran ``make flow-all`` from its floorplan on 12 threads (cores 0 to
11), on the bank's new abstract and timing views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup / TNS, hold (ps)
     - cells
   * - global placement
     - -311.1 / -13,436.5
     - 34,956
   * - placement
     - -22.3 / -361.3
     - 35,873
   * - clock tree
     - -53.5 / -578.4, +9.3
     - 43,302
   * - global route, overflow 532
     - -296.8 / -7,245.8, -27.5
     - 47,918

After the tree the trunk reaches the bank pins at 330.8 to 331.0 ps at SS
and the spine's registers at 485.6 to 552.1 ps (mean 520.0 ps). The worst
path after the tree runs from ``tcp_rsp_ready`` into the enable of the TCP
reorder buffer's staging gate.

The first global route took 63 minutes on one thread and overflowed by 532
(M6 205, M7 312), against 492 in run 032, at the same channel 0/1
crossing. The stage's repair on placement parasitics started from -414.3 ps
and left these paths at the end of the stage:

.. code-block:: text

   -296.8 u_s0/lane_east_quot[1]_reg   u_bank_e3
   -282.3 u_s0/lane_west_quot[23]_reg  u_bank_w3
   -239.4 u_bank_e1                    u_timebase/live_deadline[71]_reg
   -210.0 u_bank_e2                    u_timebase/live_deadline[86]_reg
   -176.6 u_bank_e0                    banks_ready_reg

The lanes into the row-3 banks miss as in run 032 (-107.9 ps there at the
same stage). New on this RTL are the paths from the banks' ``live_deadline``
outputs into the registers of ``u_timebase``. Those registers were placed
in the band at the south edge (``live_deadline[71]_reg`` at x 124 um,
y 8 um), while ``u_bank_e1``'s pins stand at y 218 um and a row-3 bank's
about 435 um. The bank registers these outputs, so the whole cycle is wire
and repeaters across the die. A register stage on the way would make the
other subtable's figures one cycle older than the five cycles that the
interface specification states, so it is an RTL change with its own
review, and it was not made in this run. Hold misses by 27.5 ps at FF
from the S0 lanes into the RDMA ingress's scan inputs, as in run 032.

The detailed route was stopped in its first pass (3,204 violations at 20%),
because it takes about two and a half hours and no sign-off of the top can
follow it in this run. The top has therefore not been routed or signed off
on this RTL. Not run: the top's detailed route, ECO check, GDS and
sign-off, flat timing, the port budgets, the clock script and the band
density check.
