=====================================================
033 Both levels on the shared time and the new list manager
=====================================================

Run 033 lays out both levels on the RTL of review rows D6 and D7 (design
review, section Defects found after the mends). The banks share one time and
refuse an ARM whose deadline would reach a timeout that can still leave in
the other subtable, which adds 30 pins to the bank (``tick_hold``,
``live_deadline``, ``live_block``, ``other_deadline`` and ``other_block`` in
place of ``tick_lost``) and the spine unit ``xcm_timebase``. The bank's list
manager goes ahead of the queue head, decides on read data as they leave the
SRAM and queues six jobs. The run is ``make flow-all`` from a clean clone of
commit b9353f1 on 10 threads (cores 0 to 9).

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
     - 1.627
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

Before the run, the bank was taken through placement in a scratch clone of
the same RTL on 4 threads, and stopped in its clock-tree stage. It
synthesized to 23,601 standard cells (22,326 before the change; 3,981 flops)
and placed at 54.3% utilization with +1.9 ps of setup slack at SS. The early
sign-off checks of the bank's placement (``make early-bank``) passed on the
RTL with the new pins and the list manager before row D7.
