=====================================
037 Near registers of every row boxed
=====================================

Run 036's trial T2 ended its global route at -456.8 ps on the row-0 and
row-1 east banks' live deadlines into near registers that global placement
had left in the band, and trial T3b boxed only those of rows 2 and 3. Run
037 boxes the near registers of rows 0 and 1 as well and compares three
places for them. The RTL and constraints are those of commit 111be0c.

Every stage ran from an empty build directory.

Bank
====

``make xcm_bank-route`` on 10 threads (cores 0 to 9) and the ECO, final
stage, views and GDS on 12 threads gave run 033's, 034's and 036's figures
exactly: global route +15.6 ps and +14.8 ps, no router violation after the
ECO, which routed all 28,766 nets again, and +20.6 ps at SS and +7.2 ps at
FF at the end. The abstract (``xcm_bank.lef``) is the same file in every
trial below. The bank's sign-off of run 036 on commit 7199b59 stands: no
input of the bank has changed since.

Why rows 0 and 1 need boxes
===========================

A bank's ``live_deadline`` and ``live_block`` pins stand 49.9 to 51.9 um
above its south edge, on its strip side. For row 0 that is above the
24 um of ``FIRST_ROW_SPLIT``, so the placement stage puts a buffer in
channel 0/1 on each of these nets (``row0_upper_entry``), and the output
of a row-0 bank climbs 53 um to the channel before it turns back towards
its load in the band. A row-1 bank's pins stand about 160 um above the
band's top, beyond the channel 0/1 crossing. With the near registers where
global placement left them in the band, as in trial T2, the whole way and
the crossing fell in the one cycle from the bank (-456.8 ps for
``u_bank_e0`` and -453.5 ps for ``u_bank_e1`` at the end of T2's global
route).

Trials
======

Three trials ran side by side from the same global placement (-336.2 ps,
TNS -16,197.7 ps, as in run 036), each in a clone of commit 111be0c with
its own ``PLACE_BOXES``: T4a and T4b on 6 threads (cores 0 to 5 and 6 to
11), T4c on 3 threads (cores 12 to 14). All keep S0's lane registers at the
strip's foot and put the near registers of row 0 in boxes at the band's
top, west and east of the lane box (x 118 to 142 and 185 to 209 um, y 47 to
57 um; legalization moved them to y 44.5 to 46.2 um, the band's top rows).

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - trial
     - near registers of rows 1, 2 and 3
     - placed, SS
     - after the clock tree
   * - T4a
     - row 1 and row 2 in channel 0/1, row 3 in channel 1/2
     - -5.1 / -26.3 ps
     - -22.4 / -74.0 ps, hold -6.8 ps
   * - T4b
     - row 1 with row 0 at the band's top, rows 2 and 3 as T3b
     - -10.2 / -33.1 ps
     - -80.1 / -138.7 ps, hold -4.7 ps
   * - T4c
     - row 1 at the band's top, row 2 in channel 1/2, row 3 in channel 2/3
     - -8.0 / -28.7 ps
     - -37.2 / -86.4 ps, hold -4.7 ps

No path into or out of a near register misses in any trial; the closest
is T4c's ``u_bank_e2`` into its near register in channel 1/2 at +1.1 ps,
and in T4a none is among the 20 worst. In T4a the age compare behind
them, from ``tick_count`` into ``other_deadline``, meets with 0.1 ps to spare after the tree. After the
tree each trial's worst path is the tick into a bank: in T4a from
``u_timebase/hold[7]_reg`` (a bank's registered request to hold the
ticks) through the tick gate into ``u_bank_w2`` (-22.4 ps), in T4b and
T4c the tick from ``u_prescaler`` into ``u_bank_w1`` (-80.1 and -37.2 ps).
The tick gate drives all eight banks in one cycle from the band, and in
T4a one of its nets still carries 268 ps of slew into a BUFx16f over the
banks (88.5 ps of wire). Hold misses by 4.7 to 6.8 ps on RDMA event inputs
into the ingress and, in T4a, on the RDMA reorder buffer's head.

Commit d133fce takes T4a's boxes, the best after the tree, into the
top's configuration; its settings are T4a's, so T4a's stages are those of
that commit.

The three global-route stages were still in the first global route when
the run stopped, about 55 minutes in (their logs had last reached the extra
rip-up rounds 4 of 20 in T4a and 7 of 20 in T4b and T4c); run 036's first
global route took 28 minutes in all. Placement also took about 90 minutes
a trial, against 25 to 35 in run 036 on the same settings and the same
global placement, and the bank 2 hours 40 minutes to its views against
about 75 minutes, so each stage took two to three times as long as in
run 036.

Not run in this run
===================

The end of any global route, so no overflow figure of these trials and no
timing on the route's parasitics; any detailed route; the GDS; the top's
sign-off; and the project's layout checks (flat timing, port budgets, the
clock script, band density). Whether T4a's row-1 registers in channel 0/1
add to the overflow at the channel 0/1 crossing, which T4c keeps free of
near registers, is therefore open. The top is not laid out or signed off
on the present RTL.
