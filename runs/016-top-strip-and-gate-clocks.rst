===============================================================
016 Bank port buffer, top strip cleared, spine clock gates fed early
===============================================================

Bank: a buffer on every scan output
===================================

Sign-off found ``scan_out[0]`` of the bank driven straight from the last
flop of chain 0, whose output also feeds logic (electrical
``port_buffers``). ``flow/scan_stitch.py`` used to remove the buffer and tie
cell that synthesis puts on each scan output; it now connects the chain's
last flop to that buffer (commit 7f4946c). The bank was rebuilt from global
placement on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup, SS
     - worst hold, FF
     - cells
   * - cts
     - +10.0 ps
     - +9.8 ps
     -
   * - groute
     - +33.3 ps
     - +14.6 ps
     - 27,353
   * - final, extracted parasitics
     - +22.5 ps
     - +7.7 ps
     -

The detailed route went from 8,712 violations after its first iteration to
0. ``signoff run signoff/xcm_bank.toml --record`` on this bank (commit
fa85234 with the run's database): **SIGNOFF PASS**, 27 checks passed, none
open. The project's scan shift (2 chains, 3,901 flops) and four-state
checks pass on its final netlist.

Top: the strip instead of a fence
=================================

Run 013 fenced every netlist cell into the band. A trial global route of
that placement overflowed by 36,347, and the band at the strip's foot was
85 to 94% full, so that the clock tree's buffers were legalized up to
115 um away, into channel 0/1. A hard blockage over the strip for the first
legalization only (``PLACE_CLEAR_STRIP``) moves its 1,375 cells into the
band and the channels beside rows 0 and 1. A trial global route of that
placement (10 rounds, clock left out, bank views of run 015):

.. list-table::
   :header-rows: 1

   * - placement
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - fenced into the band (run 013)
     - 4,310
     - 5,225
     - 4,771
     - 5,009
     - 10,414
     - 6,618
     - 36,347
   * - strip cleared
     - 373
     - 485
     - 376
     - 445
     - 2,347
     - 632
     - 4,658

What is left is mostly M6 over the inner parts of the banks of rows 0 and
1 (913 and 780) and M3 and M5 in the strip (355 and 224).

Timeout unit
============

With the strip cleared, the placed top missed by 199.2 ps, and the 20
worst endpoints were all in the timeout unit::

  Startpoint: u_bank_e3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_timeout/held_quot[5]_reg
     1   55.0  174.7  185.2  185.2 ^ u_bank_e3/exp_valid (xcm_bank)
                               1140.3   data arrival time
                               -199.2   slack (VIOLATED)

The wire from the northeast bank takes about a third of the cycle, and the
round-robin pick and the 8:1 head select follow it in the same cycle. The
RTL now registers the heads next to the arbiter, and a bank is skipped for
three cycles after a take instead of two (commit 2251245). The bench passes
all 12 runs; an idle bank's timeout leaves one cycle later. The placed top
then met -4.5 ps (TNS -7.7 ps).

Spine clock
===========

The clock gates of the spine were leaves of the register tree, and their
trees were legalized far from their registers: for one of the reorder
buffer's gates the gate's clock pin came at 430 ps, and the buffers behind
it stood at y 130 um, 120 um above their registers, which arrived at 813 to
901 ps. The gates now stay off the clock while the tree builder runs and
then hang on a feed tree of their own (21 BUFx12, four ways at each level,
at most 12 gates a buffer), fed from the trunk where it turns into the
strip. The branch balancing of run 014 then delays each gate and each root
to the banks' target with BUFx4 stages (541 in all).

.. list-table::
   :header-rows: 1

   * - run
     - bank pins, SS
     - spine registers, SS
     - spine registers, FF
     - skew across both levels (bank at pin + 202 ps)
   * - 014, gates at the leaves
     - 324.2 ps
     - 469 to 900 ps
     - 283 to 590 ps
     - about 580 ps
   * - 016, gates on their own feed
     - 324.0 ps
     - 503 to 569 ps
     - 304 to 365 ps
     - 65.4 ps

After the tree and repair (5,533 hold buffers) the top stood at -44.3 ps
of setup (TNS -425.5 ps) and +9.5 ps of hold, 38,714 cells.

The clock stage first stopped on 1,108 open supply pins: ``global_connect``
leaves out dont_touch cells, which the trunk and the delay stages are.
``place_clock_buffer`` now connects their supplies itself.

Global route
============

The first global route of the top did not end: with overflow left after
its 15 rounds, the router dropped the non-default rule of a few clock nets
and started its rounds again, three times in 35 minutes. It was stopped.
The top's clock nets now route with the default rule, and the rounds are
cut to 5 (``GROUTE_ITERATIONS``).

The stage was run again with these settings. The first global route left
17,719 of overflow after its 5 rounds::

  M3   1126292   332968   29.56%   1 /  7 /  2786
  M5    851592   194967   22.89%   1 /  5 /  2777
  M6    614952   129759   21.10%   5 /  1 /  6086
  M7   1573648   245261   15.59%   1 /  5 /  4197
  Total                                    17719

against 4,658 in the trial without the clock tree, its 541 delay stages and
5,533 hold buffers. Repair on the global route's parasitics took setup from
-224.7 ps to -65.1 ps (1,121 cells resized, 162 buffers), but the stage's
last incremental route put detours back, and the stage ended at -114.4 ps
of setup at SS (TNS -1,834 ps) and -4.1 ps of hold at FF, 41,702 cells. The
first complete stage had stopped at its last estimate with EST-0005 after
antenna repair; the stage now reads its timing before that repair.

The worst setup paths start at the RDMA event inputs, where hold repair at
the clock stage had put four buffers (about 220 ps) between the port and the
hash, and a few end in the timeout unit::

  Startpoint: rdma_ev_data[65] (input port clocked by clk)
  Endpoint: u_rdma_ingress/head_hash_east[30]_reg
                      450.0 1010.3 v input external delay
                 72.8    0.0 1048.1 v hold12657/A (BUFx2_ASAP7_75t_R)
     3   12.5   77.6   56.8 1186.8 v hold11958/Y (BUFx2_ASAP7_75t_R)
                                     -114.4   slack (VIOLATED)

Detailed routing was started on this database with the overflow left, as
the first full pass asks for a routed top however dirty; its result follows
below if it finished within the session.
