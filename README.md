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
of rows 0 and 1. `doc/images/xcm_place.png` shows the placed top of run 017
and `doc/images/xcm_bank_final.png` the routed bank partition of run 016.

## Status

The design is **not signed off**. The bank partition `xcm_bank` is routed to
GDS with its abstract and timing views and passes its full sign-off run. The
top level reaches GDS within the flow's own stages (run 020, commit
a8f2bfa), but with its detailed route bounded at three passes and 69,310
router violations left, since its global route still overflows. On that GDS
`make signoff` ran both levels' sign-off with `--record`: the bank passes,
and the top passes 20 checks, among them crossings, IR drop (1.39% on VDD,
1.56% on VSS) and port buffers, which failed on the first GDS of run 018.
Routing, DRC, LVS, slack, clock slew and electrical stay open at the top.
`make handoff` collected the views of both levels. Since then the flow's
placement has changed once more (change C5, commit 71944fd): row 0's upper
pins are reached from channel 0/1 and the row channels' cells are padded,
which brought the first global route's overflow from 2,092 to 472 in a
trial but put setup at global route at -1,161.8 ps. C5 has not been routed
yet.
Figures come from the runs named in each row (records in `runs/`, commits in
`runs/runs.csv`); bench, coverage and mutant figures are those of the top's
`signoff run --only lock,design,bench,coverage,mutants` in `make ci`,
which passed in a clean clone at commit b30e39c (about 10 minutes on 6
cores; later commits change only this README).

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
passed it again (26 checks, at commit a8f2bfa) and recorded the same
figures.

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
| top placed worst slack, SS | no worse than -50 ps | +16.1 ps; -23.5 ps with change C5 (trial N) | run 020, `make xcm-place` |
| top after the clock tree, SS setup and FF hold | met | setup -4.8 ps, hold +8.9 ps (placement parasitics), not met | run 020, `make xcm-cts` |
| top after global route, SS setup and FF hold | met | setup -408.1 ps, hold -15.5 ps (global-route parasitics), not met; -1,161.8 ps and -34.3 ps with change C5 (trial N) | run 020, `make xcm-groute` |
| top GDS, SS setup and FF hold on extracted parasitics | met | setup -253.0 ps, hold -13.7 ps (sign-off slack), not met | run 020, top sign-off |
| top routing, DRC, LVS | no violation | 69,310 router violations after three passes, 527 shorts (sign-off lvs); sign-off drc fails 17 of 20 rule items, not met | run 020, top sign-off |
| partition utilization | 53% at first placement | 52.8% placed, 56.4% after the tree and repair | run 016 |
| die | about 315 x 462 um | 326.5 x 486.3 um | run 018, `make xcm-floorplan` |
| top global route | no overflow in strip and channels | 2,092 after 20 rounds, at the strip's foot and in channel 0/1, not met; 472 with change C5 (trial N), in channel 0/1 beside the strip | run 020, `make xcm-groute` |
| SLVT share | at most 28% of cells | 6.79% in the routed bank, 5.92% at the top (6.65% over both levels) | run 020, `metrics.py` |
| clock skew across both levels | at most 100 ps | 126.1 ps at SS and 141.1 ps at FF, flat on extracted parasitics, not met (response station R0's clock leaf wires detour around channel 0/1) | run 020, `clock_skew.py` |
| clock insertion | at most 600 ps | 647.7 ps at SS at an R0 register, flat on extracted parasitics, not met; bank clock pins 331.4 ps at SS from the tree | run 020, `clock_skew.py` |
| static IR drop | 1% partition, 2% top | bank: sign-off ir passes; top: 1.39% VDD, 1.56% VSS | bank sign-off; run 020 top sign-off |

The spine is about twice its 15,000-cell estimate: the two reorder buffers
take about 10,800 cells each, because all eight banks can answer one port in
the same cycle. The function was kept as the plan gives it. The die is wider
than the plan's first 315 um because the bank's outline came out at
155.7 um from 53% utilization of the measured cells, and taller because the
band was raised to 45 um for the measured spine.

What was done in run 020 (record in `runs/`; run 019 brought the reset,
mesh and port-buffer fixes, run 018 made the first GDS):

- The top ran from synthesis to GDS and views in the flow's stages, the
  detailed route bounded at three passes (`ROUTE_ITERATIONS`, 100,056,
  71,100 and 69,310 violations, 1 h 39 min on 8 threads).
- `make signoff SIGNOFF_FLAGS=--record` ran both levels' sign-off; the
  figures of both are in `runs/signoff.csv`. Its last step, the project's
  netlist and layout checks, was run by hand on the same databases, since
  the run's clone reused run 016's bank through make's `-o` flags, which a
  recursive make does not inherit. `make handoff` completed.
- Placement trials at the first global route: padding the row channels'
  cells spread the repeaters that legalization had piled against the
  strip's shoulders (844 instead of 2,092), and reaching row 0's upper pins
  from channel 0/1 cleared the strip's foot (472). Both are now the flow's
  placement (change C5), with setup at global route at -1,161.8 ps.

Open, each with its figure in `signoff/pending`:

- Top global route: 2,092 of overflow in run 020, 472 with change C5 (trial
  N), left in channel 0/1 beside the strip's shoulders. C5's timing at
  global route (-1,161.8 ps) comes from lane nets whose drivers the padding
  moved up to 57 um from the strip and whose global routes run long on M2
  and M3 (with the padding halved, trial P: 1,411 overflow and
  -1,724.5 ps).
- Top detailed route: it does not converge on any global route so far, so
  routing, DRC and LVS fail on run 020's GDS (69,310 router violations,
  527 shorts). Most of its violations (37,275 of the 39,770 in its report)
  lie in the band under and beside the strip, where global placement packs
  the spine's logic at 55 to 75% of the area around the ports and leaves
  the band's outer 60 um on either side almost empty. With C5 the first
  detailed pass left about as many (98,789 against 100,056).
- Top timing on run 020's GDS: setup -253.0 ps at SS (lanes from S0 to
  row 3), hold -13.7 ps at FF, 953 pins over the slew limit at SS, clock
  slew 257 ps at TT on R0's registers.
- Flat checks on run 020's GDS: flat timing fails (setup -250.2 ps, hold
  -93.0 ps at FF, R0 clocked 133 ps after the banks); the 1,650 nets that
  cross a bank's edge are annotated only in part (OpenSTA does not join the
  top's SPEF to each bank's). Skew 126.1 ps at SS and 141.1 ps at FF, and
  insertion 647.7 ps, over 100 and 600 ps. SLVT share passes. Scan shift
  (19 chains, 37,262 flops at the top) and the four-state checks pass on
  run 020's netlists of both levels.
- `make signoff` has not run from a clean checkout; run 020 reused run
  016's bank.
- Not checked by any test: the timeout lateness under a steady stream of
  ARM or DISARM events to one bank, for which the interface specification
  gives a measured figure, not a bound.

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
