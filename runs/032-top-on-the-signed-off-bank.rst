=========================================
032 The top on the signed-off bank
=========================================

Run 032 builds the top again from synthesis on the bank of run 031's second
build, which is signed off, so that both levels carry the mended RTL and
constraints of review rows D1 to D5. It is ``make flow-all`` in the clone of
that build, moved to commit d6a26cd, on 12 threads (cores 0 to 11). The
bank's stages were all current and did not run again. The top's flow
inputs are those of commit d6a26cd, whose SDC holds the register fields to
the 1 ns bound inside (run 031's top had a 5 ns bound).

Bank sign-off with the new bench
================================

The bench gained ``test=timers``' steps ``tmoqueue`` and ``tmounlink`` and
the run ``test=tmoblock`` (verification plan). The bank's sign-off ran
again on the same layout in the clone at commit 93d8338 (``signoff run
signoff/xcm_bank.toml --record``, 3 cores, 75 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4492 s
           note: survivor 0 (all): rtl/xcm_bank_expiry.sv:102: u_expiry.entries[6] stuck at 0 ...
           note: survivor 29 (all): rtl/xcm_bank_lists.sv:268: ... inflight_clash
           note: survivor 101 (control): rtl/xcm_bank_pending.sv:185: ... u_pending.state
           note: survivor 102 (control): rtl/xcm_bank_lists.sv:592: ... u_lists.wheel_cycle
           note: survivor 111 (control): rtl/xcm_bank_lists.sv:354: ... u_lists.ahead_empty
   SIGNOFF PASS xcm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The check now catches 28 of 30 mutants (one more proved equivalent) and 17
of 20 control mutants (two proved equivalent), against 26 and 17 in run
031. Survivors 14 and 18 are caught by ``test=timers``. Survivor 0 is
caught by ``test=tmorearm``, which is not among the twelve runs that the
check uses. The verification plan argues that 29, 101, 102 and 111 cannot
be seen at the ports. Every other figure is run 031's: setup +10.7 ps at SS,
hold +7.0 ps at FF.

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - setup / TNS, hold (ps)
     - cells
   * - global placement
     - -432.3 / -18,519.7
     - 31,450
   * - placement
     - +0.3 / 0.0 (run 031: -2.8)
     - 32,689
   * - clock tree
     - -18.3 / -341.4, -10.7 (run 031: -26.4 / -249.7, +9.9)
     - 39,999
   * - global route, overflow 492
     - -107.9 / -787.9, -7.4 (run 031, 3 threads: -39.5 / -164.9, -22.6)
     - 43,679

After the tree the trunk reaches the bank pins at 330.6 to 330.8 ps at SS
and the spine's registers at 500.7 to 550.1 ps (mean 517.6 ps). With the
banks' registers at about 515.7 ps the stage estimates 49.4 ps of skew
across both levels. The worst paths after the tree are the RDMA response
ready into the reorder buffer's staging gate and RDMA event inputs into the
ingress hash. Hold after the tree misses by 10.7 ps at FF inside the RDMA
reorder buffer, and the global-route stage's repair on placement
parasitics leaves -7.4 ps, from ``u_bank_w0`` into R0's answer slices.

The first global route overflows by 492 at the channel 0/1 crossing, as in
run 031 (479). The stage ends at -107.9 ps on the lane from
``u_s0/lane_west_bucket[3]_reg`` to ``u_bank_w3``. The lane passes three
BUFx16f repeaters, one of which drives 43.5 fF of detoured wire, with a slew
of 388.5 ps and 129.7 ps of wire delay at the next repeater. Run 031's top
ended the same stage at -39.5 ps on 3 threads. Its repair runs differ with
the thread count, so the two figures show how much the lanes depend on
where the router happens to detour them.

Detailed route and GDS
======================

The detailed route took 2 hours 36 minutes on 12 threads (peak 21.8 GB).
Its passes left 44,424, 15,474, 12,613, 1,534 and 594 violations, then 46
after 25 passes, all shorts on M6 over ``u_bank_e0`` and ``u_bank_e1``
(the answer slices of those banks and nets routed over them). The ``eco``
stage is off at the top (ECO = 0) and only checked. The GDS and the three
timing views were written.

.. code-block:: text

   timing: final slow setup -208.1 ps, hold 14.6 ps
   timing: final fast setup 118.6 ps, hold -22.1 ps
   timing: final worst setup slack -208.1 ps, total negative slack -11784.6 ps, worst hold slack -22.1 ps
   pins over the slew limit                    131

The worst setup paths are the lanes from ``u_s0/lane_east_bucket[11]`` into
``u_bank_e3`` (-208.1 ps) and ``u_bank_e2`` (-164.5 ps), the lane
arguments into the row-3 banks (-124.2 ps) and R0's answer status into the
TCP reorder buffer's entry gates (-120.2 ps). Hold misses by 22.1 ps at FF
from the S0 lanes into the RDMA ingress's scan inputs. The rows of
``rst_n`` to the register block's read data, bounded at 1,000 ps, miss by
up to 10.5 ps.

Not run
=======

The top's sign-off, flat timing, the port budgets, the clock script and the
image of the routed top were not run on this layout: the RTL of the bank
and the spine changed again after it (the stale timeout of a key moved to
the other subtable, and the rate of timer jobs), so both levels are laid
out again on that RTL. This layout carries 46 router violations and misses
setup by 208.1 ps at SS, as run 030's trial N4 did by 142.7 ps, from the
same lanes detoured over the banks at the channel 0/1 crossing.
