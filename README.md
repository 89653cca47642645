# coriander-xcm

coriander-xcm is the exchange context manager of an NVMe-over-TCP/RDMA
offload chip. It keeps the contexts of up to 8,192 exchanges in a d-left hash
table of two subtables (eight bank partitions, 56 SRAMs) and runs a two-level
timer wheel in the same SRAMs. The TCP and RDMA engines each send one event
per cycle; every event is answered in order on its engine's response port,
and expired timers leave on the timeout port. ASAP7, 1.0 GHz at SS, one top
level `xcm` with eight copies of the hardened partition `xcm_bank`.

![Top level after detailed routing](doc/images/xcm_route.png)

The top level after its bounded detailed route (run 020): the eight bank
partitions in two columns about the spine strip, the spine's logic in the
45 um south band, and the crossbar's M7 wires (pink) over the inner parts
of rows 0 and 1. `doc/images/xcm_place.png` shows the placed top of run 017,
`doc/images/xcm_band_place.png` the placed band of run 023 (trial Q) and
`doc/images/xcm_bank_final.png` the routed bank partition of run 016.

## Status

The design is **not signed off**. The bank partition `xcm_bank` is routed to
GDS with its abstract and timing views and passes its full sign-off run. The
top level reaches GDS within the flow's own stages, but its detailed route
does not converge and is bounded at three passes, so routing, DRC, LVS,
slack, clock slew and electrical stay open at the top. `make signoff` has
now run from a clean checkout (run 022, commit 4a5d54a), with nothing
carried over: it rebuilt the bank identical to run 016 and took the top with
change C5 to GDS with 69,691 router violations left. Its sign-off gave
SIGNOFF PASS for the bank (27 checks) and 22 passed checks for the top,
with routing, DRC, LVS, slack (-928.1 ps setup at SS), clock slew and
electrical open.
The latest placement (change C6, commit facc155, run 023) spreads the
spine's logic over the band's whole width and gives the band the bank's
routing reserve; its band passes the project's density check after global
route and its first global route overflows by 290, but its setup at global
route is -599.0 to -660.6 ps on the crossbar's lanes. Its bounded detailed
route left 15,866 violations after three passes against 69,691 with C5
(45,571 after the first pass against 100,056 in run 020); it has no GDS or
sign-off yet.
Figures come from the runs named in each row (records in `runs/`, commits in
`runs/runs.csv`); bench, coverage and mutant figures are those of the top's
`signoff run --only lock,design,bench,coverage,mutants` in `make ci`,
which passed in a clean clone at commit 1a298fc (about 20 minutes on 8
cores; later commits change only records, `signoff/pending` and this
README).

**RTL freeze.** The RTL of both levels was frozen at commit 5fe888e. The
bank partition's outline is 155.74 x 97.20 um (53% utilization of standard
cells, taps and SRAMs at the first placement with scan flops). With the
45 um band and the 12 um channel under row 0 (run 018) the top's die is
326.54 x 486.27 um, 0.1588 mm2 (326.54 x 459.27 um with the first 30 um
band, 326.54 x 474.12 um in run 017; the first GDS has the latter). Two RTL changes were made
since, each with its reason from a report. The timeout unit registers the banks'
expiry heads before its round-robin pick (commit 2251245), because the
placed top's 20 worst paths ran from the northern banks through the pick in
one cycle (-199.2 ps, run 016). The bench passes unchanged. A second
change takes each reset synchronizer's output from its second flop alone in
functional mode (commit 3bf7d38), because sign-off's crossings check found
the pin, ANDed into the output, reaching every register and clock-gate
enable of the domain (run 018). The bench's reset pins now fall a quarter
cycle after time 0, since a pin held low from time 0 gives the synchronizer
flops' clear no edge in simulation.

**Bank sign-off** (`signoff run signoff/xcm_bank.toml --record` on the
routed bank of run 016, commit fa85234): **SIGNOFF PASS**, 27 checks
passed, nothing open. The figures are in `runs/signoff.csv`. The project's
scan shift and four-state checks pass on the same routed netlist (`make
CHECK_STAGE=final scan-check-bank xstate-check-bank`). Run 017 changed only
the bank's abstract LEF (its M6 shapes instead of one blockage); its
database, GDS and Liberty views are the same. Run 020's `make signoff`
passed it again (26 checks, at commit a8f2bfa), and run 022 rebuilt it from
a clean checkout (commit 4a5d54a) and passed it with 27 checks, recording
the same figures.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput, uniform keys, cascades running | at least 1.5 events/cycle | 1.636 | bench `test=workload` |
| peak throughput | at least 2.0 events/cycle | 2.000 | bench `test=peak` |
| uncontended latency, worst bank | at most 13 cycles | 9 cycles on every bank (table in the verification plan) | bench `test=latency` |
| bank latency spread | 0 cycles | 0 | bench `test=latency` |
| lookup behind an insert on its bucket | at most 20 cycles | 17 cycles | bench `test=latency` |
| line and branch coverage | at least 90% | lines 99.8%, branches 99.8% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors listed by the run and argued in the verification plan) | signoff mutants, `make ci` at fc650fc |
| bank cells | about 22,000 (queue depth set to 12) | 21,949 | flow synthesis, run 010 |
| spine cells | about 15,000 | 30,257, not met | flow synthesis, run 016 |
| bank, routed, SS setup and FF hold on extracted parasitics | met | setup +22.5 ps, hold +7.7 ps (flow); sign-off passes | run 016, bank sign-off |
| bank routing, DRC, LVS | no violation | 0 router violations; sign-off routing, drc and lvs pass | run 016 |
| bank slew at SS | at most 320 ps | met | run 016, bank sign-off |
| top placed worst slack, SS | no worse than -50 ps | -18.1 ps with change C6 (trial Q); +16.1 ps in run 020 | run 023, `make xcm-place` |
| top after the clock tree, SS setup and FF hold | met | setup -46.5 ps, hold +9.9 ps (placement parasitics), not met; -4.8 ps and +8.9 ps in run 020 | run 023 trial Q, `make xcm-cts` |
| top after global route, SS setup and FF hold | met | setup -599.0 ps, hold -27.4 ps with C6 (trial Q), -660.6 ps and -12.7 ps with the band's reserve (trial R), not met; -1,161.8 ps with C5 alone (run 022) | run 023, `make xcm-groute` |
| top GDS, SS setup and FF hold on extracted parasitics | met | setup -928.1 ps, hold -21.2 ps with C5 (flow's final stage), not met; run 020's sign-off read -253.0 ps and -13.7 ps | run 022 |
| top routing, DRC, LVS | no violation | 69,691 router violations after three passes with C5, not met; 15,866 after three passes with C6 (trial R) | run 022; run 023 trial R |
| partition utilization | 53% at first placement | 52.8% placed, 56.36% on the routed bank | runs 014 and 022, `metrics.py` |
| die | 159,000 um2 (outline at RTL freeze) | 326.54 x 486.27 um, 158,786 um2 | run 022, sign-off goals |
| top global route | no overflow in strip and channels | 290 with C6 and the band's reserve (trial R), 323 without (trial Q), mostly in the strip at channel 0/1, not met; 472 with C5, 2,092 in run 020 | run 023, `make xcm-groute` |
| SLVT share | at most 28% of cells | 6.79% in the routed bank, 6.44% at the top (6.73% over both levels) | run 022, `metrics.py` |
| clock skew across both levels | at most 100 ps | 146.6 ps at SS and 147.3 ps at FF, flat on extracted parasitics, not met (response station R0's clock leaf wires detour around channel 0/1) | run 022, `clock_skew.py` |
| clock insertion | at most 600 ps | 666.4 ps at SS at an R0 register, flat on extracted parasitics, not met; bank clock pins 331.4 ps at SS from the tree (run 018) | run 022, `clock_skew.py` |
| static IR drop | 1% partition, 2% top | bank: sign-off ir passes; top: 1.39% VDD (9.71 mV), 1.56% VSS (10.9 mV) in run 020, and ir passes again in run 022 | bank sign-off; runs 020 and 022 top sign-off |
| band density, worst 24 um tile | at most the routed bank's (8,917 signal pins, 61% cell area) | 7,693 pins, 55% after global route with C6, met; 12,327 and 75% on run 020's routed top, 12,326 and 74.9% on run 022's | run 023 trial Q, `band_density.py` |
| flat timing, joined parasitics | met at SS and FF | setup -397.6 ps at SS, hold -27.8 ps at FF, not met; not run joined on run 022's GDS, where the separate SPEF files give setup -493.1 ps at SS and hold -99.4 ps at FF | run 020's GDS, `flat_timing.py`; run 022 |
| partition port budgets, all eight instances | 650 ps outside (func), 2,000 ps (shift) | 583 pins over at SS in func, 32 scan pins over in shift, not met; not run on run 022's GDS | run 020's GDS, `port_budgets.py` |
| timeout lateness | a bound | 250 + 46n cycles up to one timer job per 84 cycles a bank; none at the workload's one per 34 cycles, not met | bench `test=tmobound`, `test=tmoload` |

The spine is about twice its 15,000-cell estimate: the two reorder buffers
take about 10,800 cells each, because all eight banks can answer one port in
the same cycle. The function was kept as the plan gives it. The die is wider
than the plan's first 315 um because the bank's outline came out at
155.7 um from 53% utilization of the measured cells, and taller because the
band was raised to 45 um for the measured spine.

What was done in runs 022 and 023 (records in `runs/`):

- `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
  4a5d54a on 8 threads. Every stage repeated an earlier run's figures to the
  digit: the bank run 016's (0 router violations, +22.5 ps and +7.7 ps),
  the top trial N's up to global route and run 021's first detailed pass
  (98,789). Detailed route 98,789, 69,817 and 69,691 violations in
  1 h 39 min; final on extracted parasitics -928.1 ps setup at SS and
  -21.2 ps hold at FF. Sign-off: bank SIGNOFF PASS, top 22 checks passed
  and six open; the figures are in `runs/signoff.csv`. The project's
  netlist and layout checks followed from the same make (see the run's
  record for how far they got).
- Band density: the routed bank's densest 24 um tile holds 8,917 signal
  pins at 61% cell area, and run 020's band held 12,327 at 75%. Global
  placement at a target density of 0.33 instead of 0.60 spreads the spine
  over the whole band (7,693 pins at 55% after global route), with each
  reorder buffer on its port's side. Regions for the reorder buffers failed
  in the placer (it counts the banks inside every region), and the router's
  region adjustment removed nearly all tracks of the band's edge rows, so
  the band's reserve is held by obstructions that stand only during the
  global route. R0's cells and the core reset synchronizer now start their
  legalization in the band (change C6).
- Project checks: flat timing reads one SPEF joined at the 1,650 crossing
  nets (`scripts/spef_join.py`), a port-budget check covers all eight bank
  instances (`scripts/port_budgets.py`), and `scripts/band_density.py`
  holds the band to the bank's density; all three fail on run 020's GDS.
- An `eco` stage between route and final: it copies a clean level
  unchanged and otherwise repairs with an incremental route.
- A review of the reorder buffer's restructured entry found no functional
  fault and one minor delay (R10), with a new bench run (`test=reorder`).
  Timeout lateness is bounded at 250 + 46n cycles up to one timer job per
  84 cycles per bank (`test=tmobound`); the sustained workload gives the
  west banks one per 34 cycles, where no bound holds (`test=tmoload` fails).
- Hand-off: the pin order of both levels, an index in `make handoff`, and
  the integration notes (`doc/integration.rst`).

Open, each with its figure in `signoff/pending`:

- Top detailed route: it does not converge. With C5 (runs 020 and 022)
  about 70,000 router violations are left after three passes, most of them
  in the band. With C6 the band passes the density check; its detailed route left 45,571, 16,916 and 15,866 violations after three
  passes, against 98,789, 69,817 and 69,691 with C5 (run 022).
- Top timing: the crossbar's lanes from S0 and R0's answer fields into the
  reorder buffers end in repeaters that drive 46 to 84 fF of global-route
  wire (setup -599.0 ps at global route with C6). Repair on global-route
  parasitics made no progress in 30 minutes. Planned lane and answer
  repeaters at fixed stations have not been built.
- Top after the full route (run 022, C5): setup -928.1 ps at SS and hold
  -21.2 ps at FF on extracted parasitics; routing, DRC and LVS fail.
- Flat timing with the joined parasitics on run 020's GDS: setup -397.6 ps
  at SS, hold -27.8 ps at FF; 583 spine-facing bank pins over their 650 ps
  budget at SS, and 32 scan pins over 2,000 ps in shift, since a chain that
  enters a bank straight from a `scan_in` port already spends the top's
  2,000 ps. Skew 146.6 ps at SS and 147.3 ps at FF and insertion 666.4 ps
  (run 022, C5), over 100 and 600 ps; scan shift and four-state pass on
  run 022's netlists.
- The `eco` stage's repair path has not been seen to finish; the top's ECO
  only reports until its route converges.
- Timeout lateness at the sustained workload's rate (`test=tmoload` fails;
  a fix changes the bank's list manager and needs a design review first).
- Unchanged: spine 30,257 cells against 15,000; trunk 331 ps against the
  plan's 230 ps; the bank's inside 202 ps against 200 ps; the reorder
  buffer's commit order (review row R10).

`make signoff` builds both levels to GDS, runs the command on each and the
project's own checks; `make handoff` collects GDS, LEF, Liberty, netlist,
SPEF and SDC of both levels.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`, pin order in `pin_order/`), spine and bank micro-architecture, floorplan, verification plan, Murphi models, review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/`, `tests/` | testbench, SRAM and cell models, Python reference model, generated cases |
| `murphi/` | the insert-protocol and bank-pipeline models |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | OpenROAD and Yosys stages under make, OpenDB scripts |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the locked limits |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with
pytest (Debian's `python3-pytest`) and, for `make model`, Debian's `rumur`.
The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`; nothing of it is kept
here.

## Test command

    make ci

It runs the model's unit tests, regenerates the bench cases and compares them
with the committed ones, runs the bench runs beyond sign-off's twelve that
pass (`make bench-extra`: `test=reorder`, `test=tmobound`; `test=tmoload`
fails as listed and runs in `make signoff`), runs `signoff run --only lock,design,bench` on both
levels (with coverage and mutants at the top, whose bench tests every bank),
takes the bank through global placement with the flow's checks, runs
`signoff run --early` on the placed bank and on the top's netlist, and holds
the placed bank to the floorplan and scan targets. `.ci/run` installs what it
uses and calls it.

Other targets: `make model` (Murphi, about ten minutes, outside CI),
`make netlist-checks` (scan shift and four-state runs, about 25 minutes),
`make xcm_bank-gds`, `make xcm_bank-abstract` (the routed bank and its
views, about two hours on 6 cores), `make xcm_bank-image-final`, `make power-sources` (the top's bump sources in `signoff/xcm.power.toml`, from its power grid),
`make xcm-place`, `make cases`, `make layout-checks` (flat timing on the
joined SPEF, port budgets, skew and insertion, cell metrics and band density
of the final layouts), `make handoff` (views, pin order, flat timing reports
and an index in `build/handoff`).
