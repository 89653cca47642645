# coriander-xcm

coriander-xcm is the exchange context manager of an NVMe-over-TCP/RDMA
offload chip. It keeps the contexts of up to 8,192 exchanges in a d-left hash
table of two subtables (eight bank partitions, 56 SRAMs) and runs a two-level
timer wheel in the same SRAMs. The TCP and RDMA engines each send one event
per cycle; every event is answered in order on its engine's response port,
and expired timers leave on the timeout port. ASAP7, 1.0 GHz at SS, one top
level `xcm` with eight copies of the hardened partition `xcm_bank`.

![Top level of run 030, trial N4](doc/images/xcm_final.png)

The top level of run 030's trial N4 after its detailed route: the eight
bank partitions in two columns about the spine strip, the spine's logic in
the 45 um band along the south edge, and the crossbar's M7 wires (pink)
over the banks. `doc/images/xcm_bank_final.png` shows the routed bank
partition of run 034, which run 036 rebuilt unchanged and signed off on the present RTL.

## Status

The design is **not signed off**. The RTL of both levels changed for review
rows D6 and D7 (design review, section Defects found after the mends): the
banks share one time and each bank refuses an ARM whose deadline would
reach a timeout that can still leave in the other subtable, and the bank's
list manager goes ahead of the queue head with a faster access engine, so
that a fully armed table sustains the required rate.

On this RTL the bank is signed off. Run 036
(`runs/036-second-register-for-the-shared-time.rst`) rebuilt it from an
empty build directory with run 034's figures, and `signoff run
signoff/xcm_bank.toml` on commit 7199b59 gave SIGNOFF PASS with 28 checks:
setup +3.9 ps at SS, hold +7.2 ps at FF, 29 of 30 mutants and 18 of 20
control mutants. Review row S5 is repaired in the RTL (commit 0d7571c): the
spine registers each bank's live deadline twice, first on the way from the
bank, so the other subtable's figures reach an ARM six edges after the
bank's state, as the interface specification now states, and the bench pins
those six edges. The top has not been laid out or signed off on this RTL.
Run 036's trial T2 ended its global route at -456.8 ps, on row-0 and row-1
east banks' outputs into near registers that it had left in the band, and
on the lanes into rows 2 and 3. Run 037
(`runs/037-near-registers-of-every-row.rst`) rebuilt the bank with the same
figures and boxed the near registers of every row halfway to the band
(commit d133fce, trial T4a): the top places at -5.1 ps and ends its clock
tree at -22.4 ps of setup at SS (the tick gate into `u_bank_w2`), hold
-6.8 ps at FF; its global route was not run to its end. The routed top's latest figures
are run 032's, on the RTL before rows D6 and D7
(`runs/032-top-on-the-signed-off-bank.rst`): 46 router shorts on M6, setup
-208.1 ps at SS and hold -22.1 ps at FF by the flow's extraction. Rows that
name an earlier run come from it, and release 1.1 (commit c60179d, run 027)
is the last release. Each run's record is in `runs/`, stage figures in
`runs/runs.csv` and sign-off figures in `runs/signoff.csv`. The bench and
model figures come from `tb/run.sh` on the present RTL. `make ci` passed
whole in a clean clone of commit d7989c0 (mutants at the top 29 of 30 and
19 of 20, survivors 30 and 96 as before). Later commits change the placement
stage (`place.tcl` and the top's `PLACE_BOXES`, commits 08ada1e and
d133fce), records and documents.

| target | limit | measured | from |
|---|---|---|---|
| sustained throughput, uniform keys, cascades running | at least 1.5 events/cycle | 1.819 with none of 2,800 records armed at the start; 1.617 on 6,000 records all armed | bench `test=workload`, `test=armedload` |
| peak throughput | at least 2.0 events/cycle | 2.000 | bench `test=peak` |
| uncontended latency, worst bank | at most 13 cycles | 9 cycles on every bank (table in the verification plan) | bench `test=latency` |
| bank latency spread | 0 cycles | 0 | bench `test=latency` |
| lookup behind an insert on its bucket | at most 20 cycles | 17 cycles | bench `test=latency` |
| line and branch coverage | at least 90% | lines 100% (1,332 of 1,332), branches 99.8% (525 of 526: the reset synchronizer's `scan_mode` branch) | signoff coverage at the top, clean clone of commit ec75be3 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 30, argued in the verification plan, and 96, the give-way check over the job queue's last entry, which no run reaches) | signoff mutants at the top, clean clone of commit ec75be3 |
| bank cells | about 22,000 (queue depth set to 12) | 21,967 at first placement | run 033 |
| spine cells | about 15,000 | 30,174 at synthesis, not met | run 031 |
| bank, routed, SS setup and FF hold on extracted parasitics | met | setup +3.9 ps at SS, hold +7.2 ps at FF in sign-off (the flow's extraction +20.6 and +7.2 ps), both modes | run 036 sign-off (run 034 the same) |
| bank routing, DRC, LVS, slew | no violation | 0 router violations after the ECO; sign-off routing, drc, lvs and electrical pass | run 036 sign-off (run 034 the same) |
| top placed worst slack, SS | no worse than -50 ps | -5.1 ps | run 037, trial T4a (6 threads, commit d133fce) |
| top after the clock tree, SS setup and FF hold | met | setup -22.4 ps (the tick gate's hold register in `u_timebase` into `u_bank_w2`), TNS -74.0 ps, hold -6.8 ps (the RDMA reorder buffer's head), not met; with only rows 2 and 3 boxed -74.7 ps and -5.6 ps (run 036, trial T3b) | run 037, trial T4a (6 threads, commit d133fce) |
| top after global route, SS setup and FF hold | met | setup -39.5 ps (the lanes from S0 to row 3), TNS -164.9 ps, hold -22.6 ps at FF (scan inputs of the RDMA ingress), not met; not yet measured on the present RTL | run 031 (3 threads; run 030's trial N4: -38.7 ps, TNS -322.4 ps, hold -8.6 ps, 7 threads) |
| top GDS, setup at SS and hold at FF on extracted parasitics | met | setup -142.7 ps (197 of 13,930 endpoints: a bank output and the lanes detoured over the banks, R0's answer status), hold -15.9 ps, not met; not yet measured on the mended RTL | run 030, trial N4 sign-off |
| top routing, DRC, LVS | no violation | 19 router violations after 24 passes, all on M6; sign-off reads 21 on M6, LVS 2 shorts to the supplies, DRC passes; not met; not yet routed on the mended RTL | run 030, trial N4 |
| top global route | no overflow in strip and channels | 526 at the first global route (M6 237, M7 230), at the channel 0/1 crossing (x 120 to 200 um, y 140 to 180 um), not met (run 031: 479 on the RTL before row D6) | run 036, trial T2 (6 threads) |
| partition utilization | 53% at first placement | 53.48% at first placement, 57.08% after global route (the flow's stage metrics) | run 033 |
| die | 159,000 um2 (outline at RTL freeze) | 326.54 x 486.27 um, 158,786 um2 | run 027, sign-off goals |
| SLVT share | at most 28% of cells | 6.64% in the routed bank, 5.96% at the top, 6.53% over both levels | run 027, `metrics.py` |
| clock skew across both levels | at most 100 ps | 51.3 ps at SS by the tree stage's own estimate after the tree (spine registers 503.6 to 554.9 ps, banks' about 515.4 ps); 107.9 ps flat on extracted parasitics in run 030's trial N4, not met there | run 031 tree stage; run 030, trial N4, `clock_skew.py` |
| clock insertion | at most 600 ps, 30 ps kept | 554.9 ps at SS at the latest spine register by the tree stage's estimate; 595.9 ps flat in run 030's trial N4, without the 30 ps | run 031 tree stage; run 030, trial N4, `clock_skew.py` |
| clock slew at the top | at most 60 ps | 70.24 ps at TT, 28 pins over, not met; the buffer move of commit 7348e54 is not yet routed | run 030, trial N4 sign-off |
| static IR drop | 1% partition, 2% top | both pass in sign-off; bank 0.89% and top 1.54% on VSS (6.3 and 10.8 mV) | run 027 sign-off |
| band density, worst 24 um tile | at most the routed bank's (8,908 signal pins, 59.6% cell area) | 7,775 pins, 53.5%, met | run 027, `band_density.py` |
| flat timing, joined parasitics | met at SS and FF | setup -217.0 ps at SS (the lanes into `u_bank_w1`), hold -15.9 ps at FF, not met | run 030, trial N4, `flat_timing.py` |
| partition port budgets, all eight instances | 650 ps outside (func), 2,000 ps (shift) | 284 pins over at SS on all eight instances (worst `u_bank_w3/lane_b_arg[12]`, 866.8 ps), none at FF, 32 scan pins in shift, not met | run 030, trial N4, `port_budgets.py` |
| timeout lateness | a bound | 280 + 48n cycles after the deadline's tick at any rate of timer jobs; met in every bound run | bench `test=tmobound`, `tmoload`, `tmoflood`, `tmohold`, `tmostarve`, `tmocascade`, `workload` |

The RTL of both levels was frozen at commit 5fe888e. It has changed since
for the timeout unit's head register (commit 2251245), the reset
synchronizers' output in functional mode (3bf7d38), the bank's list manager
(change C8, review rows T1 to T11), review row T10's simulation-only check
(6a0ff31) and the five defects D1 to D5 (96fb946, with the bank's
`exp_left` constraint in 996b429), each with its reason in the design review
or the run records.

The spine is about twice its 15,000-cell estimate: the two reorder buffers
take about 10,800 cells each, because all eight banks can answer one port in
the same cycle. The function was kept as the plan gives it. The die is wider
than the plan's first 315 um because the bank's outline came out at
155.7 um from 53% utilization of the measured cells, and taller because the
band was raised to 45 um for the measured spine.

Open, each with its figure in `signoff/pending`:

- The top on the present RTL: run 037 took it through placement and the
  clock tree only (trial T4a, commit d133fce: -5.1 ps placed, -22.4 ps and
  hold -6.8 ps at FF after the tree); its global route stopped in the first
  route's rip-up rounds. Run 036's trial T2 ended its global route at
  -456.8 ps with the near registers of rows 0 and 1 left in the band. Run
  034, on the RTL before row S5,
  reached the end of its global route at -296.8 ps of setup at SS (the
  lanes from S0 into the row-3 banks, and the bank outputs into
  `u_timebase`'s registers at -239.4 ps), hold -27.5 ps at FF and an
  overflow of 532 at the channel 0/1 crossing; T2's first global route
  overflowed by 526 at the same crossing. So items of the layout of the mends stay
  unchecked at the top: the register fields inside their 1 ns bound, the
  reset synchronizers' outputs, the reset-pin outputs and `scan_en` into
  the clock gates in shift mode. The routed top's latest figures are run
  032's (RTL before rows D6 and D7): 46 router shorts on M6 over
  `u_bank_e0` and `u_bank_e1`, setup -208.1 ps at SS (the lanes from S0
  into the row-3 banks, detoured at the channel 0/1 crossing, and R0's
  answer status into the TCP reorder buffer), hold -22.1 ps at FF and 131
  slew pins. The top's sign-off, flat timing, the port budgets and the
  clock script were last run on run 030's trial N4.
- Bank mutants: the bank's sign-off of run 036 caught 29 of 30 mutants and
  18 of 20 control mutants. The verification plan argues survivors 29, 102
  and 103.
- The ARM limit is tested at ages of 1 to 40 ticks, from about 16,330 to
  16,400 and at 16,384 to 25,000 ticks (`test=tmoage`), across subtables,
  behind one lagging bank of the other subtable with no timeout waiting
  (`test=tmolag`) and by the next waiting timeout after a transfer
  (`test=tmonext`, and `tmotwin` with two timeouts of one deadline). Not
  tested in the bench: two lagging banks with different backlogs, a DELETE of a record due but not yet expired (the
  ports cannot time it), and an ARM in the other subtable after its old
  timeout has left while a younger one waits (run once outside the bench).
  ARMs of the other subtable pin the cycle at which its figures change after
  a transfer and after the tick of age 16,367, so the copy of the RTL with
  five edges through the spine fails `tmonext`, `tmotwin`, `tmomove` and
  `tmoage`, and so does one whose bank stops counting a transferred timeout
  a cycle late.
- The 20-cycle bound for a lookup behind an insert on its bucket holds only
  while the insert's banks have no list-manager work (review row S1): during
  a cascade the review measured up to 26 cycles. No run checks that case.
- An expiry's give-way check over the last entry of the four-entry job
  queue is not reached by any run: `tmoclaim` (in `test=timers`) stops at
  four re-arms ahead of the DISARM, since behind five the DISARM is applied
  after its deadline's tick there.
- The testbench counts the timeout bound's n over the 24 ticks up to the
  deadline in every run but `test=tmolong` (review row T8), the reorder
  buffer's commit order (review row R10), and the spine's size.
- The `eco` stage stays off at the top (ECO = 0), since its detailed route
  takes the whole top again (run 029).
- The Murphi pipeline model follows the list manager of row D7 state by
  state and passes `make model` (735,525 states in 235 of its 300 seconds
  on one core, with the turn credit held at 1 to stay inside them). With
  two ops it cannot show starvation, and with the head op held in ACCESS
  the lock that a pass takes before its grant changes no run, though the
  bank micro-architecture (section Locks) still gives it as the reason.
- No `--release` sign-off has been run.
- No locked limit was found to misstate the requirements.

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
with the committed ones, runs the bench runs beyond sign-off's twelve
(`make bench-extra`: `test=reorder`, the timeout runs `tmobound`,
`tmoload`, `tmoflood`, `tmowindow`, `tmohold`, `tmostarve`, `tmocascade`,
`tmofar`, `tmoguard`, `tmolong`, `tmorearm`, `tmomove`, `tmoage`, `tmolag` and `tmonext`, `regskew`,
`resetedge` and `armedload`), runs `signoff run --only lock,design,bench` on both
levels (with coverage and mutants at the top, whose bench tests every bank),
takes the bank through global placement with the flow's checks, runs
`signoff run --early` on the placed bank and on the top's netlist, and holds
the placed bank to the floorplan and scan targets, and checks with
`make reset-reach` that no reset pin reaches an endpoint outside a reset
synchronizer in the top's netlist. `.ci/run` installs what it
uses and calls it.

Other targets: `make model` (Murphi, about ten minutes, outside CI),
`make netlist-checks` (scan shift and four-state runs, about 25 minutes),
`make xcm_bank-gds`, `make xcm_bank-abstract` (the routed bank and its
views, about two hours on 6 cores), `make xcm_bank-image-final`, `make power-sources` (the top's bump sources in `signoff/xcm.power.toml`, from its power grid),
`make xcm-place`, `make cases`, `make layout-checks` (flat timing on the
joined SPEF, port budgets, skew and insertion, cell metrics and band density
of the final layouts), `make handoff` (views, pin order, flat timing reports,
port budget tables and an index in `build/handoff`).
