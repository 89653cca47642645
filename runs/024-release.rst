======================================
024 Release 1.0 from a clean checkout
======================================

This is the release run: ``make signoff`` in a fresh clone of commit
a2ef4a4, with nothing carried over, 8 threads on cores 7 to 14
(``FLOW_CPUS=7-14 FLOW_THREADS=8 SIGNOFF_CORES=8``). Its design is change
C6 (run 023), so the top's stages are trial R's. The clone stood where
sign-off finds the locked limits, so its lock check compared them.

The run was started with ``SIGNOFF_FLAGS="--record --release"``. The
command refuses the two flags in one run ("CI and releases compare figures
with the record; write it in a run of your own"), so both sign-off runs
stopped at once and the make went on to the project's checks. The
sign-off step was then run by hand in the same clone, on the same
databases, as ``make signoff`` runs it with ``--record``. A ``--release``
run against the new record was not made.

Stages
======

Every stage repeated earlier figures to the digit: the bank those of runs
016 and 022, the top those of trial R, which ran on 6 threads, so the
global and detailed routes do not depend on the thread count here.

.. list-table::
   :header-rows: 1

   * - stage
     - xcm_bank
     - xcm
   * - placed WNS / TNS at SS
     - +6.6 ps / 0
     - -18.1 / -30.8 ps
   * - after the tree, setup / hold
     - +10.0 / +9.8 ps
     - -46.5 / +9.9 ps
   * - global route, setup / hold, overflow
     - +33.3 / +14.6 ps, none
     - -660.6 / -12.7 ps, 290
   * - detailed route
     - 0 violations
     - 45,571, 16,916 and 15,866 after three passes
   * - final, extracted, setup / hold
     - +22.5 / +7.7 ps
     - -639.9 / -2.4 ps
   * - GDS written
     - 44 min after the start
     - 3 h 10 min after the start

Sign-off
========

.. code-block:: text

   SIGNOFF PASS xcm_bank: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record                     (9 min)
   SIGNOFF OPEN xcm (not signed off): 23 passed; open: routing, drc, lvs,
                slack, clocks, electrical                          (45 min)

   xcm  slack        setup/func/SS: -0.63992 ns, u_r0/ans_slot[22]_reg/QN to
                     u_rdma_rob/entry_east[111]_reg/D; 893 of 13930 miss
                     hold/func/FF: -0.002372 ns, 5 of 13946 endpoints miss
        clocks       slew/func/TT: 137.25 ps (at most 60),
                     u_rdma_ingress/head_hash_west[30]_reg/CLK; 84 pins over
                     port_skew/func/SS: 52.3 ps (at most 50), 7 of 916 over
        electrical   slew/func/SS: 585 pins over, worst u_r0/wire24140/A 1.26 ns
                     capacitance/func/SS: 7 pins over, worst 104.7 fF
        lvs          380 shorts
        drc          3 of 16 items passed (M4.S.2 582, M4.AUX.3 212,
                     M4.S.1 174)
        routing      4 of 35 items passed (M2 end-of-line keep-outs 5,001)

Static IR drop passes on both levels (the top's worst 1.56% on VSS,
10.9 mV), and the top's power is 127.6 mW with the SRAMs. The recorded
figures are in ``runs/signoff.csv``.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS on both levels; the top's 19 chains, 37,262 flops, longest
       3,026, in 16 min
   * - four-state
     - PASS on both levels; 4,096 of 4,096 answers at the top
   * - flat timing, joined SPEF
     - FAIL: setup -710.1 ps at SS and -228.1 ps at FF in func, hold
       -2.4 ps at FF in func and shift
   * - port budgets
     - FAIL: func 980 pins over 650 ps at SS on all eight instances (worst
       ``u_bank_w3/lane_a_bucket[3]``, 1,205.9 ps) and 178 at FF; shift 32
       scan pins over 2,000 ps (worst ``u_bank_e3/scan_in[1]``, 2,850.3 ps)
   * - clock skew and insertion
     - FAIL on the bank clock pins, 18.2 ps apart at SS and 14.5 ps at FF
       against 10 ps. Skew across both levels 80.5 ps at SS and 82.1 ps at
       FF, latest clock pin 599.1 ps at SS (``u_bank_e1``), earliest
       518.5 ps
   * - cell metrics
     - PASS: SLVT 6.79% in the bank, 5.66% at the top, 6.60% over both
       levels; bank utilization 56.36%
   * - band density
     - PASS: worst tile 7,693 signal pins and 54.9% of the area
   * - bench runs beyond sign-off
     - ``test=reorder`` and ``test=tmobound`` PASS, ``test=tmoload`` FAIL
       (listed miss)

With R0 and the reset synchronizer in the band (C6) the clock across both
levels now meets its 100 ps skew limit, against 146.6 ps in run 022, and
the latest pin sits 0.9 ps inside the 600 ps insertion limit instead of
66.4 ps over it. The bank pins' spread comes from the trunk: rows 0 and 1
are clocked 386 to 389 ps after the port at SS and rows 2 and 3 at 370 to
372 ps.

Pictures of the routed top and its band are in ``doc/images``
(``xcm_final.png``, ``xcm_band_final.png``).

Not run: a ``--release`` sign-off against the new record, the detailed
route beyond three passes, the top's ECO repair (``ECO = 0``) and
``make handoff``. Change C7 (run 025) came after this commit and is not
part of the release.
