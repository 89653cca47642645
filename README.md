# coriander-xcm

coriander-xcm is the exchange context manager of an NVMe-over-TCP/RDMA
offload chip. It keeps the contexts of up to 8,192 exchanges in a d-left hash
table of two subtables (eight bank partitions, 56 SRAMs) and runs a two-level
timer wheel in the same SRAMs. The TCP and RDMA engines each send one event
per cycle; every event is answered in order on its engine's response port,
and expired timers leave on the timeout port. ASAP7, 1.0 GHz at SS, one top
level `xcm` with eight copies of the hardened partition `xcm_bank`.

![Top level after placement](doc/images/xcm_place.png)

The top level after placement: the eight bank partitions in two columns about
the spine strip, the spine's logic in the south band.

## Status

The design is **not signed off**. The RTL of both levels, the reference model,
the testbench, the Murphi models, the constraints of both modes and the flow
through placement are in. Clock trees, routing, GDS and the full sign-off run
are not done yet. Figures below come from commit @COMMIT@ unless a row names
another run.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput, uniform keys, cascades running | at least 1.5 events/cycle | @SUSTAINED@ | bench `test=workload` |
| peak throughput | at least 2.0 events/cycle | 2.000 | bench `test=peak` |
| uncontended latency, worst bank | at most 13 cycles | @LATENCY@ | bench `test=latency` |
| bank latency spread | 0 cycles | 0 | bench `test=latency` |
| lookup behind an insert on its bucket | at most 20 cycles | @CONTENDED@ | bench `test=latency` |
| line and branch coverage | at least 90% | @COVERAGE@ | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 | @MUTANTS@ | signoff mutants |
| bank cells | about 22,000 (queue depth set to 12) | @BANKCELLS@ | flow synthesis, run 010 |
| spine cells | about 15,000 | @SPINECELLS@ (not met) | flow synthesis |
| bank placed worst slack, SS | no worse than -50 ps | @BANKWNS@ | `make xcm_bank-place` |
| top placed worst slack, SS | no worse than -50 ps | @TOPWNS@ | `make xcm-place` |
| partition utilization | 53% at first placement | @BANKUTIL@ | `make xcm_bank-place` |
| die | about 315 x 462 um | @DIE@ | `make xcm-floorplan` |
| setup and hold with OCV, SS and FF | met | not run | needs routing |
| SLVT share | at most 28% of cells | @SLVT@ at synthesis | flow synthesis |
| core skew, insertion delay | 100 ps, 600 ps | not run | needs clock trees |
| static IR drop | 1% partition, 2% top | not run | needs routing |

What is open stands in `signoff/pending` with its figure, and `runs/` keeps
the record of each run that decided something.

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
`make xcm_bank-place`, `make xcm_bank-abstract`, `make xcm-place`,
`make cases`.
