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
