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
top level's only GDS is still a first, dirty one (run 018): run 017's global
route taken through a detailed route bounded at three passes outside the
flow's stages, with 73,591 router violations, on which the whole `signoff
run signoff/xcm.toml` failed nine checks (commit 19ebd96). Run 019 (commit
3bf7d38) takes the top through the flow's own stages with the answers to
that run's failures: a reset synchronizer that gives its domain the second
flop alone, a denser M8/M9 mesh, port buffers and a detailed route bounded
at five passes. Its detailed route had passed its fourth pass (32,584
violations against 73,591) and was in its fifth when this commit landed, so
it has no GDS or sign-off run yet, and those changes are not yet confirmed
by the command. The flow's placement has since changed again (commit
52f9681): with the strip's shoulders kept clear and the timeout unit
started in the band, the first global route of that commit's whole flow
overflowed by 2,092 instead of run 019's 2,867 (1,210 in a trial on run
018's flow).
Figures come from the runs named in each row (records in `runs/`, commits in
`runs/runs.csv`); bench, coverage and mutant figures are those of the top's
`signoff run --only lock,design,bench,coverage,mutants` in `make ci`, which
passed in a clean clone at commit fc650fc (about 10 minutes on 7 cores;
the later commits change only this README).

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
database, GDS and Liberty views are the same.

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
| top placed worst slack, SS | no worse than -50 ps | -2.9 ps | run 019, `make xcm-place` |
| top after the clock tree, SS setup and FF hold | met | setup -4.4 ps, hold +8.9 ps (placement parasitics), not met; +0.8 ps and +9.8 ps in trial K2 | run 019, `make xcm-cts` |
| top after global route, SS setup and FF hold | met | setup -284.3 ps, hold -73.0 ps (global-route parasitics), not met | run 019, `make xcm-groute` |
| top, first GDS, SS setup and FF hold on extracted parasitics | met | setup -644.0 ps, hold -13.5 ps (sign-off slack), not met | run 018, first GDS |
| top routing, DRC, LVS | no violation | 73,591 router violations, 499 shorts (sign-off lvs); sign-off drc fails 18 of 21 rule items; run 019's route: 32,584 after four of its five passes | run 018, first GDS; run 019 |
| partition utilization | 53% at first placement | 52.8% placed, 56.4% after the tree and repair | run 016 |
| die | about 315 x 462 um | 326.5 x 486.3 um | run 018, `make xcm-floorplan` |
| top global route | no overflow in strip and channels | 2,867 after 20 rounds, at the strip's foot and its crossing with channel 0/1, not met; 2,092 with the flow's placement since 52f9681 (trial L), 1,210 in trial K2 on run 018's flow | run 019, `make xcm-groute` |
| SLVT share | at most 28% of cells | 4.3% in the routed bank, 6.8% at the top's first GDS (6.8% over both levels) | run 016; run 018, `make metrics-top` |
| clock skew across both levels | at most 100 ps | 101.5 ps at SS, flat on the first GDS's extracted parasitics, not met; 54.6 ps by the tree report of the new floorplan | run 018, `make clock-skew`; run 018 CTS report |
| clock insertion | at most 600 ps | 623.5 ps at SS at a timeout-unit register, flat on the first GDS, not met; bank pins 331 ps at SS on the new floorplan | run 018, `make clock-skew` |
| static IR drop | 1% partition, 2% top | bank: sign-off ir passes; top: 3.96% VDD, 3.12% VSS on the first GDS, not met; the denser mesh of run 019 not yet measured | bank sign-off; run 018 top sign-off |

The spine is about twice its 15,000-cell estimate: the two reorder buffers
take about 10,800 cells each, because all eight banks can answer one port in
the same cycle. The function was kept as the plan gives it. The die is wider
than the plan's first 315 um because the bank's outline came out at
155.7 um from 53% utilization of the measured cells, and taller because the
band was raised to 45 um for the measured spine.

What was done in run 019 (record in `runs/`; run 018 made the first GDS and
its sign-off run, run 017 gave the 45 um band and the bank's abstract open
on M6):

- The top runs from synthesis through detailed route in the flow's own
  stages, the route bounded at five passes (`ROUTE_ITERATIONS`). Its
  violations fell to 84,694, 50,958, 49,341 and 32,584 over the first four
  passes.
- Reset synchronizers give their domain the second flop alone in functional
  mode; the bench and the four-state harness start their reset pins high
  and drop them before the first clock edge. All twelve bench runs pass.
- M8 and M9 straps 2.0 um wide (the deck's widest) every 8 um per net pair,
  so that each bump pad covers two straps of its net; `signoff/xcm.power.toml`
  regenerated with 180 source points.
- `buffer_ports` in the top's place stage (sign-off's `port_buffers`).
- Placement trials at the strip's foot, judged at the first global route:
  closing the strip and 15 um of the row channels beside it at every
  legalization cleared the foot but piled the displaced cells up in
  channel 0/1 (3,236); starting the timeout unit in the band eased
  channel 0/1 but crowded the foot (3,506); both together overflowed by
  1,210, and are now the flow's placement. That trial ran on run 018's
  flow and has not been routed.

Open, each with its figure in `signoff/pending`:

- Top global route: 2,867 of overflow in run 019, 2,092 with the K2
  placement on the current flow (trial L), 1,210 in trial K2, at
  the strip's foot and where the strip crosses channel 0/1. At its end
  setup is -284.3 ps at SS (lanes to row 3) and hold -73.0 ps at FF on the
  global route's parasitics; the worst hold comes from a clock leaf net
  that the router detours (103.6 ps of wire, 312 ps slew), which the
  repair on placement parasitics does not see. K2's worst setup (-500.5 ps)
  runs from response station R0, which the shoulders push away from the
  strip, to the reorder buffer.
- Top detailed route: it does not converge on any global route so far.
- The first GDS's sign-off failures (routing, LVS, DRC, slack, electrical,
  clocks, crossings, IR, record) stay listed with run 018's figures, with a
  note where run 019 has changed the design and the change awaits a
  sign-off run.
- Flat checks on the first GDS (`make layout-checks`, run 018): flat timing
  fails with the sign-off figures; the 1,656 nets that cross a bank's edge
  are annotated only in part (OpenSTA does not join the top's SPEF to each
  bank's), which the script counts apart from real gaps (none). Skew
  101.5 ps and insertion 623.5 ps, over 100 and 600 ps. SLVT share and
  clock slew pass. Scan shift (19 chains, 37,262 flops) and the four-state
  check pass on the first GDS's netlist; neither has run on run 019.
- Not checked by any test: the timeout lateness under a steady stream of
  ARM or DISARM events to one bank, for which the interface specification
  gives a measured figure, not a bound.

`make signoff` builds both levels to GDS, runs the command on each and the
project's own checks; `make handoff` collects GDS, LEF, Liberty, netlist,
SPEF and SDC of both levels. Neither has completed, since the top does not
reach GDS within the flow's stages yet.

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
