==========================================================
031 The mended RTL and constraints laid out at both levels
==========================================================

Run 031 lays out the five defects' mends of review rows D1 to D5 (the
waiting-timeout limit on ARM with the bank's new ``exp_left`` pin, the
register block's settle register, the reset synchronizers' plain flops,
the reset pins' false path cut back to the scan bypass, and shift mode
timed on the scan flops' SE pins). It is ``make flow-all`` in a fresh clone,
on 12 threads (cores 0 to 11), started from commit 43ef81e. The clone took
the later commits before each level's stages read them, so the bank was
built from the flow inputs of 43ef81e and the top from those of 28fdf76
(the top's SDC with a 5 ns bound on the register fields, later taken back
to 1 ns). Sign-off ran on the same databases from commit 9439b2c, whose
bench holds the three new runs.

Bank, first build
=================

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (ps)
     - cells
   * - global placement
     - +47.6
     - 21,552
   * - placement
     - +12.8 (run 029: +68.2)
     - 21,614
   * - clock tree
     - +5.8 / +9.8 (run 029: +18.2 / +9.7)
     - 26,367
   * - global route, no overflow
     - +27.6 / +14.7 (run 029: +18.1 / +14.3)
     - 27,595
   * - detailed route
     - 8,677, 1,331, 970, 27, 18 and 18 violations by pass, 0 after the
       stubborn-tile passes
     -
   * - extracted (flow), ECO check
     - +10.2 / +4.8, no endpoint under the targets of 0 ps
     -

The placed worst path is the list manager's state into the fine wheel's
write data (+12.8 ps), not the new compare. The bank's sign-off
(``signoff run signoff/xcm_bank.toml --record``) passed 24 checks and
failed four (``constrained`` as well, on the same missing input delay):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: exp_left
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.00702 ns (at least 0), lane_a_op[1] to lane_a_q[89]_reg/D
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: exp_left (asynchronous) to exp_left_q_reg (clk)

The bank's SDC had left ``exp_left`` out of its spine-facing inputs, so the
flow neither timed nor buffered the new pin, and ``make ci`` at commit
9439b2c failed the same way in the early run (``input_delay/func: 1 inputs
have no set_input_delay: exp_left``). Commit 996b429 adds it. The lane input
``lane_a_op[1]`` passes five hold buffers to its pin register and missed
setup by 7.0 ps in sign-off, where the flow's own extraction gave +10.2 ps;
the same commit lets the bank's ECO stage repair every endpoint under
20 ps of setup slack to 25 ps, with hold repaired only under 5 ps.

Bank, second build
==================

The bank was built again from synthesis at commit 996b429 in a second
clone, on 3 threads to the global route and 12 threads from the detailed
route on. Every stage to the global route repeated the first build to the
digit (placement +12.8 ps, tree +5.8 / +9.8 ps, global route +27.6 ps with
hold +14.4 ps), since ``exp_left`` only gained its input delay. The
detailed route needed five passes (8,665, 1,297, 902, 23, 0). The ECO
stage's check found one endpoint under its new 20 ps target (+10.2 ps) and
repaired it: six of the lane input's hold buffers were swapped to a faster
threshold voltage and six buffers went on slew, 19 nets were routed again
with no violation, and the flow's extracted timing rose to +27.5 ps setup
and +7.0 ps hold.

Sign-off of the second build (``signoff run signoff/xcm_bank.toml
--record``, 12 cores):

.. code-block:: text

   PASS  crossings    2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS xcm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +10.7 ps at SS (``lane_b_arg[20]`` into its pin register), hold
+7.0 ps at FF, IR drop 0.48% on VDD and 0.87% on VSS, clock slew 36.2 ps
at TT, port skew 20.7 ps at SS, no router, DRC or LVS violation. In shift
mode the clock gates' SE pins are now timed from ``scan_en`` (+6,964 ps
at SS) and the gated flops' scan inputs are among the hold endpoints (the
worst, +7.0 ps at FF, is a pending-insert slot's SI). The mutation check
caught 26 of 30 and 17 of 20 control mutants; the survivors are listed in
the README and in ``signoff/pending``, one of them (bit 6 of the deadline
kept for a timeout that the spine holds) in the new logic.

Top
===

The top was built on the bank's first build, with the flow inputs of
commit 28fdf76, whose SDC bounded the register fields to 5 ns from an input
delay of 4 ns; sign-off's early run later refused any bound over 1 ns, and
commit 014effd took the fields back to 1 ns inside, so this top is a trial.

.. list-table::
   :header-rows: 1

   * - stage
     - setup / TNS, hold (ps)
     - cells
   * - global placement
     - -350.5 / -15,107.1
     - 31,722
   * - placement
     - -2.8 / -2.8 (run 029: -1.4)
     - 32,970
   * - clock tree
     - -26.4 / -249.7, +9.9 (run 030's trial N5: -3.8 / -5.1, +9.8)
     - 40,424
   * - global route (3 threads)
     - -39.5 / -164.9, -22.6 (trial N4: -38.7 / -322.4, -8.6)
     - 44,076

After the tree the trunk reaches the eight bank pins at 330.3 to 330.5 ps
at SS and the spine's registers at 503.6 to 554.9 ps (mean 521.0 ps), with
the banks' registers at about 515.4 ps, so the stage estimates 51.3 ps of
skew across both levels (run 030's trial N4 measured 107.9 ps flat on its
extracted layout). The worst paths after the tree end on clock gate
enables (the TCP reorder buffer's staging gate, the RDMA ingress slots).

The make was stopped while its global route stage repaired, to give the
bank's second build the cores, and the stage ran again alone on 3 threads
from the tree's database (2 h 1 min). Its first global route overflows by
479 (M6 210, M7 263) at the channel 0/1 crossing. It ends at -39.5 ps on the
lanes from S0 to row 3 (``u_s0/lane_arg[93]_reg`` into ``u_bank_w3``), then
the RDMA event inputs into the ingress hash (-18.2 ps), and misses hold by
22.6 ps at FF into the RDMA ingress's waiting-bucket registers from the
reorder buffer and S0 (scan inputs). The top was not routed.

The top's four-state run passed on its placed netlist (``xstate-check xcm:
PASS outputs known from cycle 3, ports open 264 cycles after reset``), and
the scan shift check passed through all 19 chains (chain 18 has four flops
and does not end on a synchronizer's first flop).

Checks on bad inputs
====================

* ``scripts/reset_reach.tcl`` on the top's synthesized netlist of commit
  6708ae5 (before the reset change): ``RESET rst_n endpoints 743
  outside_synchronizers 740``, ``RESET reg_rst_n endpoints 43
  outside_synchronizers 37``, ``RESET REACH FAIL``, exit 1. On run 031's
  netlist: 4 and 8 endpoints, none outside, ``RESET REACH PASS``.
* The three new bench runs fail on the RTL of commit 6708ae5 with the
  final bench, and every one of the 26 runs passes on the mended RTL.
  First lines of each failure:

  .. code-block:: text

     tmorearm:  BENCH FAIL at cycle 918: ARM of 8dd86f98 with d 16382 at bank time 4 (a = 1) answered 0, expected 4
     tmorearm:  BENCH FAIL at cycle 918: timeout of 8dd86f98 deadline 0003 transferred at 720, after an ARM answered at 706 gave that deadline 16383 ticks ahead
     regskew:   BENCH FAIL at cycle 238: register 0008 reads 58434d01, expected 00000417, with lags req 0.0 we 2.5 addr 2.5 wdata 2.5 ns, reg_clk moved 0.000 ns
     resetedge: BENCH FAIL at cycle 440: reg_ack changed 2.000 ns after the rising edge of reg_clk
     resetedge: BENCH FAIL at cycle 2605: tcp_ev_ready changed 0.200 ns after the rising edge of clk
* Shift mode on the bank's placed database: the constraints of commit
  6708ae5 leave 2,614 endpoints unconstrained and an op queue entry's SI
  without a path; the new ones leave none, and that SI has 9,880 ps of
  setup and 40.8 ps of hold slack with ideal clocks.

Throughput of a fully armed table
=================================

Scratch variants of ``test=workload`` (not kept in the bench, generator
functions added to a copy of ``model/gen_cases.py``) measured the
sustained rate on tables whose records are armed, so that every ARM,
DISARM and DELETE of the mix is a timer job:

.. list-table::
   :header-rows: 1

   * - table at the start
     - ARM delays in the mix
     - events per cycle
     - cycles
   * - 2,800 records, none armed (``test=workload``)
     - 0 to 699 ticks
     - 1.669
     - 8,389
   * - 6,000 records, all armed 2,000 to 10,000 ticks ahead
     - 2,000 to 10,000 ticks
     - 1.356
     - 32,452
   * - the same
     - 0 to 699 ticks
     - 1.301
     - 33,829
   * - 4,096 records, half armed 2,000 to 10,000 ticks ahead
     - 2,000 to 10,000 ticks
     - 1.554
     - 28,308

Ticks of 16 cycles in each. A fully armed table falls short of 1.5 events
per cycle; the plan states the figure's conditions, and the README lists
the shortfall.

Not run
=======

* The top's detailed route, GDS and sign-off on the mended RTL, flat
  timing, the port budgets and the clock script; their latest figures are
  run 030's trial N4, on the RTL before the mends.
* The netlist checks of the bank's second build; those of the first build
  were not run either, beyond the top's placed netlist above.
* ``make handoff`` and a ``--release`` sign-off.
* ``make ci`` ran whole in a clean clone of commit fefb5f0 and passed
  (``.ci/run``'s settings, about 30 minutes beside the bank's sign-off).
