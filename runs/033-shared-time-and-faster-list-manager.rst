=====================================================
033 Both levels on the shared time and the new list manager
=====================================================

Run 033 lays out both levels on the RTL of review rows D6 and D7 (design
review, section Defects found after the mends). The banks share one time and
refuse an ARM whose deadline would reach a timeout that can still leave in
the other subtable, which adds 30 pins to the bank (``tick_hold``,
``live_deadline``, ``live_block``, ``other_deadline`` and ``other_block`` in
place of ``tick_lost``) and the spine unit ``xcm_timebase``. The bank's list
manager goes ahead of the queue head and decides on read data as they leave
the SRAM.

The first attempt, ``make flow-all`` from a clean clone of commit b9353f1 on
10 threads, also had a job queue of six entries. It was stopped in the
bank's detailed route, because the landing check of the floorplan failed on
the bank's utilization at first placement:

.. code-block:: text

   metrics: gplace 22797 cells (7.9% SLVT), cells and taps 3415.9 um2, macros 4652.3 um2, core 14865.5 um2, utilization 54.27%
   FAIL utilization at first placement: 54.27% against 53.0%

The plan sizes the bank for 53% at first placement, within one point, and
the outline is a locked goal. The shared time had added 61 um2 of cells
(53.49%) and the six-entry job queue most of the other 117 um2. With four
entries the bank places at 53.48%, and ``test=armedload`` measures 1.617
events per cycle against 1.627, so the queue stays at four. The second
attempt is ``make flow-all`` from a clean clone of commit 407887a on 10
threads (cores 0 to 9).

Bench before and after
======================

``tb/run.sh`` on the RTL before and after the change (one core each):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=workload``
     - 1.669 events per cycle
     - 1.819
   * - ``test=armedload`` (6,000 records all armed)
     - 1.304, fails
     - 1.617
   * - ``test=tmomove``
     - fails: an ARM of d = 16,381 answered OK with deadline 3, then the
       waiting (K, 3) leaves after that answer
     - passes
   * - ``test=latency``
     - 9 cycles on every bank
     - 9 cycles on every bank

Every other run of ``tb/runs.txt`` passes on both.

Early trial
===========

Before the first attempt, the bank with the six-entry job queue was taken
through placement in a scratch clone on 4 threads, and stopped in its
clock-tree stage. It synthesized to 23,601 standard cells (22,326 before the
change; 3,981 flops) and placed with +1.9 ps of setup slack at SS. With four
entries it synthesizes to 22,669 cells (3,871 flops). The early
sign-off checks of the bank's placement (``make early-bank``) passed on the
RTL with the new pins and the list manager before row D7.

Bank
====

.. list-table::
   :header-rows: 1

   * - stage
     - setup / TNS, hold (ps)
     - cells
     - utilization
   * - global placement
     - -16.9 / -32.9
     - 21,967
     - 53.48%
   * - placement
     - +1.9 / 0.0
     - 22,037
     - 53.51%
   * - clock tree
     - +0.4 / 0.0, +9.5
     - 27,009
     - 56.42%
   * - global route
     - +15.6 / 0.0, +14.8
     - 28,330
     - 57.08%
   * - detailed route
     - -0.9 / -0.9, +7.4 (flow's extraction)
     - 
     - 0 violations
   * - ECO and final
     - +26.6 / 0.0, +9.8
     - 
     - 230 violations

The detailed route ended with no violation. The ECO stage repaired the 11
setup endpoints under its target (12 cells added, 7 resized, 41 nets routed
again), but its incremental detailed route stopped at 233 violations, then
hit DRT-1231 on ``u_expiry/entries[116]_reg/SE``, routed that net again and
ended at 230 after 64 iterations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_expiry/entries\[116\]_reg/SE does not have access point
   eco: DRT-1231 on 1 nets, routing again without their wires
   eco: route violations                            230

They are 201 metal spacing, 18 end-of-line keep-out, 4 end-of-line spacing
and 7 shorts, on M1 (79), M2 (141) and M3 (10), many between gated clock
nets (for example ``u_expiry/gated_clk``) and VSS. The cause was not found
in this run. The bank's final database, GDS and timing views carry them, and
the top was started on that abstract. Not run yet: the bank's sign-off, and
every top stage.
