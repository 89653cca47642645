=====================================================
018 Top: first GDS and sign-off run, the strip's foot
=====================================================

This run takes run 017's global route of the top through a bounded
detailed route to a first, dirty GDS and runs the whole sign-off on it. In
parallel it looks at where the strip's tracks go at its foot and tries two
placements of the spine against that. The bank is run 016's, with run 017's
abstract (M6 open).

Where the strip's tracks go
===========================

Run 017's global route, read from its route guides: nets with a vertical
guide (M3, M5 or M7) across the 12 um strip at a given height, by what they
connect (a "bank" net touches a bank pin; a "spine" net touches only the
spine's cells and its repeaters):

.. list-table::
   :header-rows: 1

   * - height
     - nets in the strip
     - of them, row-0 bank nets
     - bank nets of rows 1 to 3
     - spine nets
   * - 47.5 um (the foot, just above the band)
     - 636 (M3 292, M5 228, M7 178)
     - 255
     - 10
     - 371
   * - 100 um (beside row 0)
     - 519
     - 184
     - 12
     - 323
   * - 200 um (beside row 1)
     - 557
     - 1
     - 331
     - 225

At the foot the spine's own nets take more tracks than the row-0 banks do:
104 inside the timeout unit, 64 between response station R0 and its
repeaters, 39 of S0, 29 of the commit logic, 77 between repeaters. They
join the band to cells that global placement put in the row channels
(u_timeout 829, u_r0 345, u_commit 116, u_s0 38 cells in run 017's placed
database). Over the banks next to the strip, M7 is lightly used at the same
height: 115 and 138 nets in the 25 um columns on either side of the strip,
which hold about 390 M7 tracks each.

The overflow that the router reported lies mostly over the banks, not in
the strip: of the 2,808 overflow that its congestion report lists by cell,
8 is vertical inside the strip, 366 lies in the cells on the banks' edges
and 1,860 is horizontal over the banks, where the layers have no capacity
at all. That last part sits at 50 to 60 um (the lowest 3 to 13 um of row 0)
within 12 um of the strip, on the answer buses of the row-0 banks
(bank_ans_slice alone in 1,033 of its cells): the lowest bank pins turn
sideways over the bank because the strip's foot is full.

Trial G: the spine's logic in the band
======================================

The row channels were closed to the netlist's cells for the first
legalization, as the strip is, so that the stations stand in the band as
the plan draws them. The cells were first put into the nearest 5 um column
of the band with room; legalizing them from one line at the band's top ran
the legalizer's diamond search for over 20 minutes without an end (cells
over the banks of rows 1 to 3 had no legal site within the 200 um allowed),
while the pre-placed version legalized in 2 seconds (mean move 0.3 um). On
8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - cells
     - overflow
   * - place
     - -1.8 ps (TNS -3.8 ps)
     -
     - 32,514
     -
   * - cts
     - -0.7 ps
     - +8.6 ps
     - 40,516
     -
   * - first global route, 20 rounds
     -
     -
     -
     - 57,526

The tree came out well (skew across both levels 41.1 ps, 6 hold buffers),
but the band at the strip's foot could not carry the wiring of all the
stations at once: 7,125 horizontal and 1,539 vertical overflow in the 25 um
tile under the strip alone, and row 0's edges worse than before. This is
run 013's result again on the taller band, and the trial was dropped. The
global route took 51 minutes.

Trial H: a channel under row 0
==============================

The overflow sat in the lowest 13 um of row 0 beside the strip, where the
bank leaves no horizontal capacity, so the second trial gives that corner
horizontal tracks: a 12 um channel between the band and row 0
(``BAND_CHANNEL``), soft-blocked for global placement like the row
channels and hard-blocked with the strip for the first legalization. The
band keeps its 45 um and its density; the die grows to 326.54 x 486.27 um
(change C3 in the review table). Stages on 8 threads at commit c72babd's
flow:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - TNS
     - hold, FF
     - cells
     - cell area
     - overflow
   * - place
     - +13.5 ps
     - 0.0 ps
     -
     - 30,583
     - 5,050.9 um2
     -
   * - cts
     - -10.7 ps
     - -105.1 ps
     - +9.7 ps
     - 38,482
     - 5,800.2 um2
     -
   * - groute
     - -247.0 ps
     - -74,364 ps
     - -114.5 ps
     - 41,355
     - 6,022.9 um2
     - 2,482

The first global route overflowed by 2,482 (M6 1,336, M7 607, M4 202,
M5 187, M3 92, M2 58) against run 017's 4,109 with the same settings, and
took 25 minutes. By 25 um tile (``scripts/congestion_map.py``, each
overflowing cell counted once)::

  y   175   .    .    .    .    .    .      137/1    1/0
  y   150   .    .    .    .    .    0/12   318/220  1/27
  y   125   .    .    .    .    .    0/1    117/9    0/2
  y   100   .    .    .    .    2/0  .      .        .
  y    75   .    .    .    .    .    .      34/0     .      2/0
  y    50   .    .    .    .    .    21/0   567/206  18/1
            x 0  25   50   75   100  125    150      175    200

The foot's tile went from 1,226 to 567 horizontal and the tiles beside it
nearly cleared; the crossing of the strip with channel 0/1 is unchanged
(318/220 against 476/264 one tile lower in run 017, since row 0 now stands
12 um higher). The channel is kept.

The tree's trunk to the bank pins is 331.4 to 331.5 ps at SS (12 um more
strip), the spine's registers 514.4 to 569.1 ps, and the tree report gives
54.6 ps of skew across both levels; hold repair after the tree inserted
1,417 buffers (6,078 in run 017).

The groute stage now estimates the clock wires on M5 in its repair on
placement parasitics (the fault found in run 017). Its hold repair
inserted 31 buffers, and the global route's own parasitics then read
-114.5 ps of hold at FF: the worst paths run from the row-1 banks' expiry
outputs (``exp_quot``) to the timeout unit's head registers, whose clock
on the global route arrives later than the placement estimate has it. Run
017's stage, with the platform's clock wire in the same estimate, had
inserted 4,062 buffers and read -6.0 ps. Neither estimate is the global
route's; hold has to be repaired on the global route's parasitics, which
needs a global route the router does not keep rerouting.

The same count of the strip's nets on this global route: just above the
channel under row 0 (61 um) 665 nets cross the strip, 395 of the row-0
banks and about 255 of the spine's own (u_timeout 103, R0 85, commit 21,
repeaters 37); beside row 1 (170 um) 657, of which 430 are bank nets of
rows 1 to 3. The spine's cells in the row channels still send their nets
down the strip; closing all channels to them moved the overflow into the
band (trial G), so the next step is to place them where their nets can
reach the band over the banks on M7.

A detailed route of this global route was started on 8 threads as a probe
of convergence (the flow's route stage, 64 passes allowed). Its first pass
ended with 84,573 violations, against 118,392 on run 017's global route,
in 44 minutes on 8 threads (47 minutes on 7 for run 017's), and its second
with 46,914 against 76,600, in 24 minutes. The probe was still in its third
pass when this record was written; it is not a flow result.

First GDS of the top
====================

Run 017's global route (4,109 overflow) was taken through a detailed route
bounded at three passes on 7 threads, with no antenna rounds, then filler
cells, the final stage and the GDS merge. This was a scratch script beside
the flow's stages, since the stage does not stop at a pass count and fails
on unrouted nets; the flow itself is unchanged.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 118,392
     - 47
   * - 1
     - 76,600
     - 54
   * - 2
     - 73,591
     - 33

(the same counts as run 017's stopped route on 12 threads). The final
database reads -644.0 ps of setup at SS (TNS -145,686 ps) and -13.5 ps of
hold at FF on its extracted parasitics, with 782,181 cells of which 739,368
are fillers. The GDS merges the eight bank GDS copies.

The top's first layout picture (``doc/images/xcm_final.png``) shows the
crossbar on M7 over the inner half of each column up to row 1, and the
strip's foot.

Sign-off of the first GDS
=========================

``signoff run signoff/xcm.toml -j 7`` (signoff 1.6d) on this GDS, the
synthesis netlist of the RTL at commit 19ebd96 and the bank's run-016 views with
run 017's abstract. It took 66 minutes, 60 of them in drc. Verdict SIGNOFF
FAIL: 21 checks passed, nine failed, four were not applicable (frozen,
antenna, rebuilt, faults).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, bench, coverage, grid, gatesim,
       rtl, parasitics, corners, placement, macros, power, constrained,
       exceptions, sdc, mutants, levels, goals
     - pass (power 126.15 mW, with each bank counted at its own run's
       13.82 mW; mutants: the same two survivors as in CI)
   * - slack
     - setup -644.0 ps at SS (1,738 of 13,927 endpoints), -379.4 ps at
       TT, -244.1 ps at FF, all in the timeout unit's head pick; hold
       -13.5 ps at FF (18 endpoints), -2.2 ps at TT
   * - electrical
     - 1,105 pins over the 320 ps slew limit at SS, up to 1.349 ns, in the
       timeout unit and R0
   * - clocks
     - clock slew 112.0 ps at TT against 60 ps, 47 of 6,060 clock pins,
       at R0's registers
   * - routing
     - 37 of 41 rule items, the detailed route's violations
   * - lvs
     - 499 shorts (traced metal; the kit has no LVS deck)
   * - drc
     - 18 of 21 rule items on the 317 of 1,584 windows that the deck ran
       on: spacing, width and bend rules of M3 to M7 (M4.S.2 3,230,
       M5.S.2 1,250, M4.AUX.3 820, M4.S.1 666 markers, fewer in the rest)
   * - ir
     - static drop 3.96% on VDD (27.7 mV) and 3.12% on VSS against 2%,
       worst inside u_bank_e0 and u_bank_e1, fed at the 45 bump points of
       each net
   * - crossings
     - reset/rst_n: the raw resets reach the registers and clock-gate
       enables of their domains (below)
   * - record
     - error: ``runs/signoff.csv`` has no row for the top

Each failing check now has a row in ``signoff/pending`` with these
figures; the run was not repeated with them.

The IR drop is spread over the whole top, not local to the banks: the
average drop on VDD is 18.0 mV (2.6%), and the least-dropped cell terminal
still sees 6.1 mV (0.9%). Each net's 15 bumps carry about 12 mA each at
the run's 126 mW. The M8 and M9 straps are 1.6 um wide at a 20 um pitch
per net pair, and the deck allows 2.0 um, so a denser top mesh is the next
step; it was not tried in this run.

The IR run confirms how
sign-off charges a hardened block: with its own run's power (13.82 mW,
SRAMs included), while the partition's run-time SRAM Liberty copies carry
no power, so nothing counts twice.

The reset crossings
-------------------

``xcm_reset_sync`` releases its domain through two stages, which the pin
clears asynchronously, and also ANDs the pin into its output, so that the
reset holds from the start of an assertion. Sign-off's reset scheme allows
the raw reset to reach only synchronizer chains; with the AND it reaches
every register, clock-gate enable and data gate of the domain (738 more
pins beyond those it names). A multiplexer on ``scan_mode`` instead of the
AND (the stages' asynchronous clear still asserts the reset at once) was
tried on the RTL: the bench failed its ``test=resets`` run with random
initial values, at 1,000 ps, on the commit unit's check of reserved
slots. The bench holds the reset low from time 0, so the stages see no
falling edge and stay random until the first clock edge, while the
domain's registers already run on random state. The change is not landed;
the crossing stays open.

Project checks on the first GDS
===============================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``scripts/flat_timing.py``, func and shift, SS and FF)
     - fail: setup -644.0 ps at SS and -244.1 ps at FF, hold -11.7 ps at
       SS and -16.9 ps at FF (below for the parasitics)
   * - clock skew (``scripts/clock_skew.py``)
     - fail: insertion 623.5 ps at SS at ``u_timeout/head_quot[42]_reg``
       against 600 ps, skew 101.5 ps against 100 ps
   * - metrics (``scripts/metrics.py xcm``)
     - pass: SLVT 6.81% of the top's cells, 6.80% over both levels, clock
       slew 121.3 ps (the SDC sets no clock slew limit)
   * - scan shift (``scripts/scan_shift.py``)
     - pass: 19 chains, 37,262 flops, longest 3,026, every chain shifts
   * - four-state (``scripts/four_state.py``)
     - pass: outputs known from cycle 1, ports open 262 cycles after
       reset, 4,096 of 4,096 answers

The flat hold at FF (-16.9 ps, from a register of a bank's expiry unit to
a timeout unit register) is 3.4 ps worse than sign-off's (-13.5 ps), which times the
banks through their Liberty views.
The first flat run counted 3,855 drivers without parasitics and failed on
them. They are 2,199 drivers inside the banks whose outputs have no load
(SRAM read bits the bank does not use, and the tree's dummy clock loads)
and 1,656 nets that cross a bank's edge: the top's SPEF annotates such a
net up to the bank's pin and the bank's SPEF the rest, OpenSTA does not join
the two, and some of its loads (across the edge, and at a fork beside the
pin) are left without wire in the delay. ``scripts/flat_timing.tcl`` now
reads OpenSTA's list of those drivers and counts the three kinds apart: a
driver with no other pin on its net, a driver whose unannotated loads
include one across a bank's edge, and every other driver, which fails the
check. Rerun on the first GDS: 0 drivers without parasitics, 2,199 without
a load and 1,656 across an edge in each mode and corner, with the slack
figures above unchanged. The nets across an edge are a limit of flat timing
with one SPEF per level, listed in ``signoff/pending``; the check was seen
to fail on a bank SPEF with 40 of its nets removed: 312 drivers without
parasitics in each mode and corner (40 nets in each of the eight copies,
less those that drive no load or cross an edge).
