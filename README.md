# coriander-xcm

coriander-xcm is the exchange context manager of an NVMe-over-TCP/RDMA
offload chip. It keeps the contexts of up to 8,192 exchanges in a d-left hash
table of two subtables (eight bank partitions, 56 SRAMs) and runs a two-level
timer wheel in the same SRAMs. The TCP and RDMA engines each send one event
per cycle; every event is answered in order on its engine's response port,
and expired timers leave on the timeout port. ASAP7, 1.0 GHz at SS, one top
level `xcm` with eight copies of the hardened partition `xcm_bank`.

![Top level after placement](doc/images/xcm_place.png)

The top level after placement (run 017): the eight bank partitions in two
columns about the spine strip, each with the M6 shapes that its abstract
blocks (the top routes on M6 between them), and the spine's logic in the
45 um south band, which `doc/images/xcm_band_place.png` shows in detail.
`doc/images/xcm_bank_final.png` shows the routed bank partition of run 016.

## Status

The design is **not signed off**. The bank partition `xcm_bank` is routed to
GDS with its abstract and timing views and passes its full sign-off run. The
top level has a new floorplan (run 017: a 45 um band, and the bank's
abstract open on M6) and is globally routed with 4,109 of overflow left; its
detailed route did not converge (73,591 violations after three passes) and
was stopped, so there is no top GDS, no top sign-off run and no flat timing
on extracted parasitics yet.
Figures come from the runs named in each row (records in `runs/`, commits in
`runs/runs.csv`); bench, coverage and mutant figures are those of the top's
`signoff run --only lock,design,bench,coverage,mutants` in `make ci`, which
passed in a clean clone at commit fcf23b3 (later commits change only
documents and records).

**RTL freeze.** The RTL of both levels was frozen at commit 5fe888e. The
bank partition's outline is 155.74 x 97.20 um (53% utilization of standard
cells, taps and SRAMs at the first placement with scan flops). With the
45 um band of run 017 the top's die is 326.54 x 474.12 um, 0.1548 mm2
(326.54 x 459.27 um with the first 30 um band). One RTL change was made
since, with its reason from a report: the timeout unit registers the banks'
expiry heads before its round-robin pick (commit 2251245), because the
placed top's 20 worst paths ran from the northern banks through the pick in
one cycle (-199.2 ps, run 016). The bench passes unchanged.

**Bank sign-off** (`signoff run signoff/xcm_bank.toml --record` on the
routed bank of run 016, commit fa85234): **SIGNOFF PASS**, 27 checks
passed, nothing open. The figures are in `runs/signoff.csv`. The project's
scan shift and four-state checks pass on the same routed netlist (`make
CHECK_STAGE=final scan-check-bank xstate-check-bank`). Run 017 changed only
the bank's abstract LEF (its M6 shapes instead of one blockage); its
database, GDS and Liberty views are the same.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput, uniform keys, cascades running | at least 1.5 events/cycle | 1.636 | bench `test=workload` |
| peak throughput | at least 2.0 events/cycle | 2.000 | bench `test=peak` |
| uncontended latency, worst bank | at most 13 cycles | 9 cycles on every bank (table in the verification plan) | bench `test=latency` |
| bank latency spread | 0 cycles | 0 | bench `test=latency` |
| lookup behind an insert on its bucket | at most 20 cycles | 17 cycles | bench `test=latency` |
| line and branch coverage | at least 90% | lines 99.8%, branches 99.8% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors listed by the run) | signoff mutants, `make ci` at fcf23b3 |
| bank cells | about 22,000 (queue depth set to 12) | 21,949 | flow synthesis, run 010 |
| spine cells | about 15,000 | 30,257, not met | flow synthesis, run 016 |
| bank, routed, SS setup and FF hold on extracted parasitics | met | setup +22.5 ps, hold +7.7 ps (flow); sign-off passes | run 016, bank sign-off |
| bank routing, DRC, LVS | no violation | 0 router violations; sign-off routing, drc and lvs pass | run 016 |
| bank slew at SS | at most 320 ps | met | run 016, bank sign-off |
| top placed worst slack, SS | no worse than -50 ps | -28.9 ps | run 017, `make xcm-place` |
| top after the clock tree, SS setup and FF hold | met | setup -83.1 ps, hold +9.4 ps (placement parasitics), not met | run 017, `make xcm-cts` |
| top after global route, SS setup and FF hold | met | setup -504.6 ps, hold -6.0 ps (global-route parasitics), not met | run 017, `make xcm-groute` |
| partition utilization | 53% at first placement | 52.8% placed, 56.4% after the tree and repair | run 016 |
| die | about 315 x 462 um | 326.5 x 474.1 um | run 017, `make xcm-floorplan` |
| top global route | no overflow in strip and channels | 4,109 after 20 rounds, at the strip's foot, not met | run 017, `make xcm-groute` |
| SLVT share | at most 28% of cells | 4.3% in the routed bank, 6.8% at the top after global route | runs 016 and 017 |
| clock skew across both levels | at most 100 ps | 61.9 ps at SS with the bank's registers taken at pin arrival + 202 ps (top tree report); bank alone 57 ps (run 013); not measured flat on extracted parasitics | run 017, CTS report |
| clock insertion | at most 600 ps | bank pins 328 ps plus 210 to 267 ps inside a bank, spine registers 506 to 567 ps at SS (placement parasitics) | run 017, CTS report |
| static IR drop | 1% partition, 2% top | bank: sign-off ir passes; top not run | bank sign-off |

The spine is about twice its 15,000-cell estimate: the two reorder buffers
take about 10,800 cells each, because all eight banks can answer one port in
the same cycle. The function was kept as the plan gives it. The die is wider
than the plan's first 315 um because the bank's outline came out at
155.7 um from 53% utilization of the measured cells, and taller because the
band was raised to 45 um for the measured spine.

What was done to the layout in run 017 (record in `runs/`):

- Top floorplan: the band is 45 um instead of 30 um, placement density 0.60
  (design review table, change C1). The band's own overflow fell from 3,399
  to 32 at the first global route.
- Bank abstract: M1 to M5 stay blocked over the bank, but its M6 is given
  shape by shape, so the top routes between the bank's M6 shapes (change
  C2). With the vertical layers holding back less capacity and 20 rounds,
  the first global route overflowed by 4,109 instead of 17,719 (run 016,
  5 rounds) and 10,348 with the blocked abstract.
- Top groute stage: repair works on placement parasitics inside an
  incremental session, since on the congested global route each repeater
  made the router reroute the overflow and repair did not finish a net in
  30 minutes.

Open, each with its figure in `signoff/pending`:

- Top global route: 4,109 of overflow left, at the strip's foot and where
  the strip crosses channel 0/1. Setup at its end is -504.6 ps at SS (TNS
  -72 ns) and hold -6.0 ps at FF. The worst paths are in the timeout unit
  and the response station R0 (the registers of the banks' answer buses),
  a third to a half of which stand north of row 0, with
  wires that detour around the foot (slews up to 1.66 ns); the stage's
  repair worked on placement parasitics and did not see the detours. Its
  hold repair inserted 4,062 buffers against a clock wire estimate that
  differs from the tree's (on the clock-tree database it reads hold
  -24.5 ps at FF where the tree's own estimate reads +4.5 ps).
- The top's detailed route did not converge on this global route (118,392,
  76,600 and 73,591 violations after its first three passes) and was
  stopped; no top GDS, no top sign-off run,
  no flat timing or flat skew on extracted parasitics (`make
  layout-checks`), no scan shift or four-state check of the top's final
  netlist, no top IR run with the bump sources of `signoff/xcm.power.toml`.
- Not checked by any test: the timeout lateness under a steady stream of
  ARM or DISARM events to one bank, for which the interface specification
  gives a measured figure, not a bound.

`make signoff` builds both levels to GDS, runs the command on each and the
project's own checks; `make handoff` collects GDS, LEF, Liberty, netlist,
SPEF and SDC of both levels. Neither has completed, since the top does not
reach GDS yet.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), spine and bank micro-architecture, floorplan, verification plan, Murphi models, review table |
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
with the committed ones, runs `signoff run --only lock,design,bench` on both
levels (with coverage and mutants at the top, whose bench tests every bank),
takes the bank through global placement with the flow's checks, runs
`signoff run --early` on the placed bank and on the top's netlist, and holds
the placed bank to the floorplan and scan targets. `.ci/run` installs what it
uses and calls it.

Other targets: `make model` (Murphi, about ten minutes, outside CI),
`make netlist-checks` (scan shift and four-state runs, about 25 minutes),
`make xcm_bank-gds`, `make xcm_bank-abstract` (the routed bank and its
views, about two hours on 6 cores), `make xcm_bank-image-final`, `make power-sources` (the top's bump sources in `signoff/xcm.power.toml`, from its power grid),
`make xcm-place`, `make cases`.
