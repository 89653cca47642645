==============================================================
020 Top: GDS and sign-off within the flow, row 0 from above
==============================================================

This run takes the top from synthesis to GDS and views within the flow's
own stages (commit a8f2bfa, 8 threads), runs `make signoff` with
``SIGNOFF_FLAGS=--record`` and `make handoff`, and so gives the first
sign-off run of the frozen RTL with run 019's fixes. Its placement is the
flow's since change C4 (trial L of run 019, which it repeats to the cell up
to the first global route). The bank is run 016's, reused in the run's
clone. Beside it, two placement trials look at the strip's foot and
channel 0/1 once more.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup, SS
     - worst hold, FF
     - overflow or violations
     - cells
   * - place
     - +16.1 ps
     -
     -
     - 32,134
   * - cts
     - -4.8 ps
     - +8.9 ps
     -
     - 39,664
   * - groute
     - -408.1 ps (TNS -25,923 ps)
     - -15.5 ps
     - 2,092 at the first global route
     - 44,253
   * - droute, three passes
     -
     -
     - 100,056, 71,100, 69,310
     -
   * - final, extracted
     - -253.0 ps (TNS -50,848 ps)
     - -13.7 ps
     -
     -

The detailed route took 1 h 39 min on 8 threads (run 019's first three
passes: 84,694, 50,958 and 49,341). Filler, extraction, GDS and the three
timing views followed in a few minutes.

Sign-off
========

`make signoff` ran both levels' sign-off with ``--record``:

- ``xcm_bank``: SIGNOFF PASS, 26 checks passed, the figures of run 016
  recorded again unchanged.
- ``xcm``: 20 checks passed. Crossings, IR and record failed only on their
  pending rows, since nothing failed under them any more, and those rows
  were removed. Open: routing, drc, lvs, slack, clocks and electrical.

.. code-block:: text

   PASS  ir           drop/VDD: 1.3869 % (at most 2), 9.71 mV at u_bank_e1
                      drop/VSS: 1.5614 % (at most 2), 10.9 mV at u_bank_e2
   PASS  electrical   port_buffers: 0 ports meet logic with no buffer or pad between
   OPEN  slack        setup/func/SS: -0.25296 ns, u_s0/lane_arg[51]_reg/QN to
                      u_bank_w3/lane_a_arg[51]; 878 of 13930 endpoints miss
                      hold/func/FF: -0.013721 ns, u_bank_w3/ans_slice[18] to
                      u_r0/ans_slice[150]_reg/D; 57 of 13946 endpoints miss
   OPEN  clocks       slew/func/TT: 257.31 ps (at most 60), u_r0/ans_slice[146]_reg/CLK;
                      41 of 6060 pins over
   OPEN  lvs          shorts: 527 shorts
   OPEN  routing      4 of 41 items passed (54,941 markers)
   OPEN  drc          3 of 20 items passed, on 324 of the die's 1617 windows

All three answers to run 018's sign-off hold: the reset synchronizers pass
crossings, the denser M8/M9 mesh brings the static drop from 3.96% to 1.39%
on VDD and from 3.12% to 1.56% on VSS, and every port has its buffer. Setup
at SS improved from -644.0 to -253.0 ps; the worst paths are now the lanes
from S0 to row 3 instead of the timeout unit's pick. A new output miss
(-31.5 ps) runs from the core reset synchronizer to ``rdma_ev_ready``.

The last step of `make signoff`, the project's netlist and layout checks,
is a recursive make, which does not inherit the ``-o`` flags that kept run
016's bank from being rebuilt in the run's clone. It began to rebuild the
bank and was stopped; the checks were then run by hand on the same
databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, bank (``scan_shift.py``)
     - PASS, 2 chains, 3,901 flops
   * - scan shift, top
     - PASS, 19 chains, 37,262 flops, longest 3,026
   * - four-state, bank and top (``four_state.py``)
     - PASS, outputs known from cycles 3 and 1, 512 and 4,096 answers
   * - flat timing (``flat_timing.py``)
     - FAIL: setup -250.2 ps at SS, hold -76.4 ps at SS and -93.0 ps at FF
   * - clock skew (``clock_skew.py``)
     - FAIL: insertion 647.7 ps at SS at ``u_r0/ans_slice[169]_reg``, skew
       126.1 ps at SS and 141.1 ps at FF, bank clock pins within 11.6 ps
   * - metrics (``metrics.py``)
     - PASS: SLVT 5.92% at the top and 6.65% over both levels, bank
       utilization 56.36%, top clock slew 261.5 ps

The flat hold misses run from bank w3's answer registers (clock at 329 ps at
FF) to response station R0's registers, whose clock arrives at 462 ps: R0's
clock leaf wires detour around the congested channel 0/1, which the skew
check shows as well. Flat timing leaves out the wire of the 1,650 nets
across a bank's edge (they are annotated from each side up to the edge), so
its data paths are short and its hold figures optimistic by that wire.

`make handoff` collected GDS, LEF, Liberty (three corners), netlist, SPEF
and SDC of both levels.

Placement trials: row 0 from above
==================================

The first global route of this run overflowed by 2,092 in two places
(congestion map of 12 um tiles, horizontal/vertical):

.. code-block:: text

   y um     132      144      156      168      180
   168      .        170/113  5/6      .        7/0       channel 0/1
   144      2/43     160/83   0/2      .        3/0
   60       .        126/13   7/102    135/20   .         strip's foot
   48       .        7/23     0/85     7/15     .

Channel 0/1 held about 600 repeaters a side within 18 um of the strip's
shoulders, mostly ``place*`` and ``wire*`` buffers that repair put on the
long nets of rows 1 to 3 along the strip and legalization pushed to the
shoulders' edge. At the foot, all of row 0's wires climb the strip from
the band.

Two trials ran the whole flow on 6 threads and were judged at the first
global route:

.. list-table::
   :header-rows: 1

   * - trial
     - placed setup, SS
     - after the tree
     - first global route
   * - this run
     - +16.1 ps
     - -4.8 ps, +8.9 ps
     - 2,092 (M6 1,021, M7 639)
   * - M: channel cells padded by 20 sites at legalization
     - +0.7 ps
     - -3.7 ps, +8.9 ps
     - 844 (M6 364, M7 251), channel 0/1 clear
   * - N: M, and row 0's pins above 24 um reached from channel 0/1
     - -23.5 ps
     - -5.9 ps, +8.9 ps
     - 472 (M6 196, M7 271), foot clear

In N a buffer in channel 0/1 drives or receives each of the 259 nets of
row 0's upper pins, and their wires run down the strip, so each part of
row 0's strip carries about half of its wires. What is left lies in
channel 0/1 beside the shoulders:

.. code-block:: text

   y um     132      144      156      168      180
   168      .        60/23    3/2      .        11/0     159/60
   156      .        40/2     4/0      .        14/0     49/2
   144      1/8      0/13     54/44    1/0      .        3/0      96/49

N is now the flow's placement (change C5, commit 71944fd). At the end of
its groute stage, however, setup read -1,161.8 ps at SS (TNS -195,470 ps)
and hold -34.3 ps at FF, with 2,787 hold buffers. The worst path is a
lane net whose driver the padding moved 57 um from the strip and whose
global route runs 270 um on M2 and 145 um on M3 (4.4 ns of slew at the
bank pin):

.. code-block:: text

   place9015/Y (BUFx12f_ASAP7_75t_L)       144.4 fF   954.5
   u_bank_e3/lane_a_arg[51] (xcm_bank)     4367.3    2404.1
                                                   -1161.8   slack (VIOLATED)

A third trial (O) repeated N's groute stage with its repair on global-route
parasitics instead of placement parasitics; it had not finished the stage
after 80 minutes, and was stopped. A fourth (P) ran the whole flow with the
padding halved to 10 sites: its first global route overflowed by 1,411 and
its groute stage ended at -1,724.5 ps, so less padding brings back the
congestion and with it longer detours. P's worst path runs from bank w1's
``ans_status[0]`` through repeaters whose wires, short on placement
parasitics, take 78 and 93 fF on the global route (1.28 ns of slew at the
bank pin). The setup misses at global route follow the router's detours,
which the repair on placement parasitics does not see.

Where the detailed route fails
==============================

The overflow of the global route is not where the detailed route leaves its
violations. Of the 39,770 violations listed in this run's
``droute_drc.rpt``, 37,275 lie in the band between x 96 and 240 um, under
and beside the strip, mostly shorts and end-of-line spacing on M2 and M3
and cut spacing of V3 and V4 next to the supply straps. By 24 um tile
(after global route, standard-cell area over tile area and signal pins):

.. code-block:: text

   x um        72       96       120      144      168      192      216      240      264
   y 24-48     54%      55%      55%      75%      65%      46%      50%      33%      0%
               6,084    7,393    9,421    11,249   7,401    9,117    8,238    4,342    0
   y 0-24      64%      60%      68%      65%      70%      61%      61%      74%      1%
               6,922    8,349    10,680   10,687   8,945    10,559   9,172    7,432    123

Global placement centres the spine on the ports, so the band's logic fills
x 72 to 264 um at 55 to 75% and leaves the band's outer 60 um on either
side almost empty; the tile with 11,777 violations holds 11,249 signal pins.
The global route's capacity model does not see this pin density. Trial N's
first detailed pass left 98,789 violations, against 100,056 here, although
its global route overflowed four times less.

Not done
========

- The detailed route is still bounded and dirty: routing, DRC and LVS fail
  on this run's GDS.
- `make signoff` has not run from a clean checkout; this run reused run
  016's bank.
- Change C5 has not been taken through the flow's detailed route here; its
  route (trial N's stages, 6 threads) was in its second pass at the time of
  writing.
- The band's pin density under the strip, where the detailed route fails,
  has not been addressed.
