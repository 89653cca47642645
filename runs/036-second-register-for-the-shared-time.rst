======================================================
036 A second register for the other subtable's figures
======================================================

Run 036 repairs review row S5 in the RTL and takes both levels as far as
the session allowed. Every stage ran from an empty build directory.

RTL and bench
=============

Run 034's top ended its global route at -239.4 ps on the banks'
``live_deadline`` outputs into ``u_timebase``'s registers in the band, and
run 035 showed that the unit's own age compare cannot move towards the
banks. Commit 0d7571c registers each bank's live deadline and block twice
at the spine: ``near_deadline`` and ``near_block`` on the way from the
bank, then the compare's own registers. The other subtable's figures now
reach an ARM six edges after the bank's state, at most one cycle before
the ARM's acceptance. Live deadlines only move forward and a record armed
later gets a deadline after its bank's pointer time, so the older figures
refuse more and never less, and the 16-tick margin of ``live_block`` covers
the up to six ticks that pass at ``TICK_PERIOD`` 0. The interface
specification states the six cycles and, for an ARM that waits for
nothing, the exact cycles (design review, row S5).

The bench's ARMs of the other subtable now stand on the cycles around each
change of its figures (verification plan, section The other subtable's
figures at the cycle). On a copy with the five-edge timebase,
``tmonext``, ``tmotwin``, ``tmomove`` and ``tmoage`` fail:

.. code-block:: text

   tmonext  status 0, expected 4, ... accepted at 1011  (3 cycles after the transfer at 1008)
   tmoage   status 4, expected 0, ... accepted at 68622 (2 cycles after the tick of age 16,367)

``tb/run.sh`` passed its 29 runs and the 19 extra runs on the new RTL.

Bank
====

The bank's RTL is unchanged since run 034. ``make xcm_bank-route`` on 10
threads (cores 0 to 9) and the ECO, final stage and views on 12 threads
gave run 033's and run 034's figures exactly: placement +1.9 ps, global
route +15.6 ps and +14.8 ps, 12 cells added and 7 resized by the ECO, no
router violation, +20.6 ps and +7.2 ps at the end. ``signoff run
signoff/xcm_bank.toml -j 3 --record`` on commit 7199b59, with the new
bench, took 110 minutes on cores 12 to 14 beside the top's runs:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 6589 s
           note: survivor 29 (all): rtl/xcm_bank_lists.sv:330: ... inflight_clash
           note: survivor 102 (control): rtl/xcm_bank_pending.sv:185: ... u_pending.state
           note: survivor 103 (control): rtl/xcm_bank_lists.sv:661: ... u_lists.wheel_cycle
   SIGNOFF PASS xcm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.9 ps at SS and hold +7.2 ps at FF, as in run 034.

Top
===

Synthesis gives 32,554 cells and 6,351 flops (120 new). Global placement
on 6 threads came out at -336.2 ps. Three trials then ran side by side on
6 threads each from the same global placement.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - trial
     - boxes (``PLACE_BOXES``)
     - placed, SS
     - after the clock tree
   * - run 034
     - none, 12 threads
     - -22.3 ps
     - -53.5 ps, hold +9.3 ps
   * - T1
     - none
     - -16.6 / -23.9 ps
     - -50.3 / -135.7 ps, hold +9.6 ps
   * - T2
     - S0's lane registers at the strip's foot (x 140 to 186 um, y 30 to 46 um)
     - -5.5 / -19.6 ps
     - -23.6 / -76.5 ps, hold +9.7 ps
   * - T3
     - as T2, and the near registers of rows 2 and 3 in the channels
     - -307.8 / -2,496.2 ps
     - -347.9 ps
   * - T3b
     - as T3, with each boxed register's input gate
     - -5.2 / -30.3 ps
     - -74.7 / -129.6 ps, hold -5.6 ps

Left to global placement (T1 and T2), the near registers stayed in the
band, those of ``u_bank_e3`` at its south edge (y 3 to 10 um in T2), so
the bank's output still crossed the whole die in one cycle. At T1's
placement that path already read -2.3 ps with 775 ps of buffers and wire
behind the bank pin:

.. code-block:: text

   u_bank_e3/live_deadline[8] (xcm_bank)               168.1   168.1 ^
   u_timebase/place17949/Y (BUFx6f_ASAP7_75t_R)        104.5   272.6 ^
   ...
   u_timebase/near_deadline[106]_reg/D                          943.4 ^
   slack (VIOLATED)                                               -2.3

Trial T3 boxed each row-2 and row-3 bank's 15 near registers into the
channel halfway to the band (x 118 to 142 um west and 185 to 209 um east of
the strip's shoulders, channel 0/1 for row 2 and 1/2 for row 3). The
registers moved but their synchronous-reset ANDs stayed in the band, and
one buffer drove the 68.9 fF back up to the channel (994 ps of slew). The
placement stage now takes along the gate that drives a boxed register's
input alone (commit 08ada1e). In T3b the near registers stand where they
were put, and no S5 path is among the worst after the tree. Its worst path
is the tick from ``u_prescaler`` into ``u_bank_w1`` (-74.7 ps, not repaired
in the tree stage), and hold misses by 5.6 ps on an RDMA event input into
the ingress's slot.

T2's first global route took 28 minutes and overflowed by 526 (M2 19, M4
39, M5 1, M6 237, M7 230), against 532 in run 034, again at the channel
0/1 crossing: 1,297 congested tiles, most between x 120 and 200 um and y
140 and 180 um.

T2's global-route stage ran to its end (about 3 hours 20 minutes) at
-456.8 ps of setup at SS, TNS -15,977.7 ps, hold -13.3 ps at FF. Its worst
paths are the row-0 and row-1 east banks' outputs into their near registers,
which T2 left in the band, and the lanes from S0 into rows 2 and 3:

.. code-block:: text

   -456.8 u_bank_e0               u_timebase/near_deadline[68]_reg
   -453.5 u_bank_e1               u_timebase/near_deadline[80]_reg
   -329.0 u_s0/lane_arg[87]_reg   u_bank_w3
   -298.1 u_s0/lane_arg[87]_reg   u_bank_w2

So a near register that global placement leaves in the band misses even
for a row-0 bank once the route detours at the crossing, and T3b, which
boxes only rows 2 and 3, may need boxes for rows 0 and 1 too.

Not run in this run: the global route of T1 and T3b to its end, any
detailed route, the GDS, the top's sign-off and the project's layout
checks. The top is therefore not laid out or signed off on the RTL of
this run.
