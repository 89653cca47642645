========================================================
022 Both levels and sign-off from a clean checkout
========================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 4a5d54a, with nothing carried over: both levels are synthesized,
placed, routed and signed off by the one command, 8 threads on cores 7 to
14 (``FLOW_CPUS=7-14 FLOW_THREADS=8 SIGNOFF_CORES=8``). Its design is run
020's with change C5, so the top's figures are those of trial N taken to
GDS. It answers whether `make signoff` works from a clean checkout, which
run 020 could not show, since it reused run 016's bank.

Stages
======

Every stage repeated an earlier run's figures to the digit, so the flow is
deterministic at a fixed thread count:

.. list-table::
   :header-rows: 1

   * - level, stage
     - worst setup, SS
     - worst hold, FF
     - overflow or violations
     - cells
     - same as
   * - bank, place
     - +6.6 ps
     -
     -
     - 21,188
     - run 016
   * - bank, groute
     - +33.3 ps
     - +14.6 ps
     -
     - 27,353
     - run 016
   * - bank, final (extracted)
     - +22.5 ps
     - +7.7 ps
     - 0
     -
     - run 016
   * - top, place
     - -23.5 ps
     -
     -
     - 32,427
     - trial N
   * - top, cts
     - -5.9 ps
     - +8.9 ps
     -
     - 39,921
     - trial N
   * - top, groute
     - -1,161.8 ps
     - -34.3 ps
     - 472 at the first global route
     - 45,587
     - trial N

The bank took 43 minutes from synthesis to its timing views; the top took
66 minutes from synthesis to the end of global route.

The top's detailed route left 98,789, 69,817 and 69,691 violations after
its three passes (1 h 39 min), as run 021's first pass and close to run
020's. Its final stage read -928.1 ps of setup at SS (TNS -252,096 ps) and
-21.2 ps of hold at FF on extracted parasitics, against run 020's -253.0 ps
and -13.7 ps: change C5's lane drivers, which its padding moved up to 57 um
from the strip, end in repeaters that drive the router's long wires.

Sign-off
========

- ``xcm_bank``: SIGNOFF PASS, 27 checks passed, the figures of run 016
  recorded again unchanged.
- ``xcm``: SIGNOFF OPEN, 22 checks passed, among them goals (the die's
  area of 158,786 um2 against the freeze's 159,000 um2), IR, crossings and
  port buffers. Open: routing, drc, lvs, slack, clocks and electrical.
  ``runs/signoff.csv`` now holds this run's figures.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.92815 ns, u_s0/lane_arg[51]_reg/QN to
                      u_bank_e3/lane_a_arg[51]; 2306 of 13930 endpoints miss
                      output_setup/func/SS: -0.056385 ns, u_core_reset_sync/stage[1]_reg/QN
                      to rdma_ev_ready
                      hold/func/FF: -0.021209 ns, u_bank_w3/ans_slice[20] to
                      u_r0/ans_slice[152]_reg/D; 46 of 13946 endpoints miss
   OPEN  electrical   slew/func/SS: 1194 pins over; worst place11553/A 2.035 ns
                      capacitance/func/SS: 10 pins over; worst place9239/Y 123.1 fF
   OPEN  clocks       slew/func/TT: 293.14 ps (at most 60), u_r0/ans_slice[173]_reg/CLK
   OPEN  lvs          shorts: 523 shorts
   OPEN  routing      4 of 42 items passed
   OPEN  drc          3 of 20 items passed (M4.S.2 3,140, M5.S.2 1,294, M4.AUX.3 676)

The sign-off of both levels took 52 minutes after the views on 8 cores
(bank 10, top 42, most of it the top's drc and routing). The project's
netlist and layout checks, the recursive last step that run 020 could not
run, followed from the same make, with the scripts of commit 4a5d54a:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, bank and top
     - PASS, 2 chains and 3,901 flops; 19 chains and 37,262 flops (16 min)
   * - four-state, bank and top
     - PASS
   * - flat timing (without the crossing wires at that commit)
     - FAIL: setup -493.1 ps at SS, hold -86.3 ps at SS and -99.4 ps at FF

The failed flat timing stopped that make, so skew and the metrics did not
run in it, and the whole took 4 h 58 min. `make signoff` now runs its
checks with ``-k``. The checks that did not run were then run by hand on
the run's databases with the scripts of commit e9f0b9d:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell metrics, bank and top (``metrics.py``)
     - PASS: SLVT 6.79% in the bank, 6.44% at the top and 6.73% over both
       levels; bank utilization 56.36%; clock slew 99.2 ps and 297.1 ps
       (no limit in the SDC)
   * - band density (``band_density.py``)
     - FAIL: 12,326 signal pins and 74.9% in the worst tile, against the
       bank's 8,917 and 61.3%
   * - clock skew and insertion (``clock_skew.py``, joined SPEF)
     - FAIL: insertion 666.4 ps at SS at ``u_r0/ans_slice[173]_reg``, skew
       146.6 ps at SS and 147.3 ps at FF, bank clock pins within 14.6 ps
       at SS and 12.0 ps at FF

Port budgets and the joined flat timing were not run on this run's
databases; their figures on run 020's GDS are in the checks document.
