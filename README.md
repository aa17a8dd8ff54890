# CSCHED

CSCHED is the collective scheduler of a 64-port scale-up fabric switch. It
filters eight egress queue-depth samples per cycle into a 12-bit moving
average per output, turns the depth vector into a bottleneck cost for each of
16 spanning trees, and grants one 2 KB chunk per cycle to ready collectives
under deficit round-robin, each on its cheapest allowed tree, holding grants
while that cost is above a threshold. Completions retire chunks and then
collectives. The block is one flat level (`csched`) in ASAP7 with 12 SRAM
macros, and runs at 800 MHz (mode `full`) or 500 MHz (mode `reduced`) behind a
glitch-free clock mux, plus scan shift (mode `shift`), on one layout.

![Routed layout, run r10](runs/r10_routing.png)

The block is **not signed off**. Run r10, the first `make signoff` from a
clean checkout, routed clean in detailed routing and met setup in all three
modes, but its sign-off run ended in SIGNOFF FAIL. The items that still miss
stand in `signoff/pending` and in "Closed and open" below.

## Targets and results

Each figure names the run that made it (records in `runs/`). Run r10 is the
clean-checkout build (layout at commit 317a9cf, repair after routing at
d58bbea, first sign-off run r10a at a4d79bc, second r10b at 05297e6). Figures
that rest on the macros' typical-only models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, all three modes, one layout | SIGNOFF PASS | SIGNOFF FAIL (see below) | r10b, `make signoff` |
| Setup slack at SS, mode full | at least 0 | +0.039 ns | r10a |
| Hold slack, worst corner, modes full / reduced / shift | at least 0 | positive / positive / -0.085 ns (1 endpoint, `presetn` into the APB reset synchronizer) | r10a |
| sched_clk insertion from the mux inputs, SS (placement estimate) | at most 350 ps | 299.6 ps full, 309.9 ps reduced | r10 tree stage |
| sched_clk skew, SS (placement estimate) | at most 80 ps | 40.9 ps | r10 tree stage |
| Clock pin slew at TT | at most 60 ps | 75.6 ps at 121 of 9,621 pins | r10a |
| Slew and capacitance | Liberty's limits | no miss | r10a (electrical) |
| Router markers after detailed routing | none | 0 (iteration 8) | r10 |
| Static IR drop per rail | 2.5% | passed (estimate) | r10a |
| Power at the workload, TT | | 92.2 mW (estimate) | r10a |
| Outline | die 28,742 to 28,743 um2 | 359.640 x 79.920 um, 28,742.4 um2 | r10a |
| Cell area, placed cells | | 12,031 um2, 98,133 cells | r10 |
| Cells at synthesis | about 91,000 (corrected from the estimate of 50,000) | 90,867 | r10a |
| Grants per 1,000 cycles, workload | 1,000 | 1,000 | r10a, bench |
| Sample to grant minus refresh cycles | at most 11 | 15 - 8 = 7 | r10a, bench |
| Coverage, mutants, gate-level bench, equivalence | the specification's | passed | r10a |

The sign-off figures of run r10b and the project's own scripts on its layout
are in section "Run r10b" below.

### Port budgets

The worst slack per interface over SS, TT and FF, from the sign-off timing of
run r10a (`scripts/port_budgets.py`), in ns, setup then hold:

| Interface | full | reduced | shift |
|---|---|---|---|
| telemetry in | 0.351 / 0.034 | 0.781 / 0.034 | 4.331 / 0.022 |
| completions in | 0.409 / 0.029 | 0.839 / 0.029 | 4.381 / 0.018 |
| grants in | 0.164 / 0.050 | 0.554 / 0.050 | 4.270 / 0.038 |
| grants out | 0.480 / 0.046 | 0.870 / 0.046 | 4.530 / 0.046 |
| descriptors in | 0.117 / 0.025 | 0.437 / 0.025 | 4.279 / 0.014 |
| descriptors out | 0.323 / 0.081 | 0.643 / 0.081 | 4.504 / 0.081 |
| APB in | 4.340 / 0.021 | 4.340 / 0.021 | 4.365 / 0.020 |
| APB out | 4.530 / 0.042 | 4.530 / 0.042 | 4.497 / 0.028 |
| scan data in | 0.340 / 0.030 | 0.695 / 0.030 | 4.437 / 0.019 |
| scan data out | constant | constant | 4.422 / 0.063 |
| asynchronous in (rate_sel, rst_n, presetn) | 1.070 / no check | 1.070 / no check | 1.179 / -0.085 |

## Using it

The project needs the machine's `signoff` command (the sign-off checker),
ORFS at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus and Python 3.
Only `signoff`'s SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the model's self-test, the RTL clock switch bench, the flow through global placement, `signoff run --early` on the placed database, and `scripts/check_floorplan.py` |
| `make synth` ... `make finish` | the flow stages (synth, floorplan, global_place, place, tree, cts, grt, route, repair, finish); each reruns only when the content of its inputs changed |
| `make views` | the hand-off folder `build/flow/handoff`: GDS, LEF, netlist, SPEF per corner, a standalone SDC and a Liberty model per mode and corner, and a manifest |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, the whole sign-off run (`--record`, which writes `runs/signoff.csv`), and the project's own checks below |
| `make scan_shift`, `make four_state`, `make clock_switch_netlist` | netlist simulations in Icarus with zero delay: scan shift through all 8 chains, four-state reset, and the rate switch |
| `make clock_switch_sdf` | the rate switch in Icarus with SDF of the routed layout at SS and FF |
| `make check_liberty` | each Liberty model against the block's own timing, within 5 ps |
| `make clock_report`, `make utilization`, `make slvt_share` | sched_clk insertion and skew per mode and corner, utilization and outline, SLVT share |
| `make route_pictures` | pictures of all routing and of the clock nets |
| `make scheduler_bench`, `make clock_switch`, `make model` | the scheduler unit testbench, the RTL clock switch bench, the reference model's self-test |

The test command that CI runs is `make ci` (through `.ci/run`). It took 22
minutes on a fresh clone with an empty HOME, most of it synthesis, global
placement and the mutants.

The design is one flat level, so flat timing across a hierarchy does not
apply and no script checks it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `csched` |
| `sim/` | simulation models of the two macros |
| `tb/` | self-checking top-level testbench (ten runs) |
| `model/` | Python reference model, also the generator of `tests/cases/` |
| `tests/` | bench vectors (`cases/`), the RTL clock switch bench, the scheduler unit testbench and the netlist simulations |
| `constraints/` | SDC for modes full, reduced and shift |
| `flow/` | ORFS settings and the floorplan, power grid, scan, placement, clock tree and views stages |
| `scripts/` | floorplan, clock, utilization, SLVT, Liberty and port budget scripts, the layer RC fit, SDF writer and pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the sign-off record and the layout pictures |

## RTL freeze

The RTL is frozen at commit 0fa7a9e. The outline frozen with it is a die of
359.640 x 79.920 um (28,742.4 um2) and a core of 357.480 x 77.760 um
(27,797.6 um2), sized at 4.5:1 from 53% starting utilization. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
and CI runs coverage as well.

## Run r10b

SIGNOFF FAIL. Passed: lvs, drc and routing (only their stale pending rows failed, now removed), electrical, every other group. Open: slack (shift hold -84.5 ps, presetn) and clocks (TT pin slew 75.6 ps at 121 pins).

## Release 1.0

Release 1.0 is commit 05297e6, whose clean-checkout `make signoff` is run r10
(second sign-off run r10b). The block is not signed off at that commit, and
every listed miss stands below and in `signoff/pending`. `signoff run
signoff/csched.toml --release` was not run on it, since the whole run takes
about 45 minutes and the release bars fail on any open item, which run r10b
already has. Commits after 05297e6 carry the hand-off folder, the timed switch
simulation, the Liberty check and a fix of the shift-mode reset hold, none of
which has been through `make signoff`.

## Closed and open

Closed: the specification, interface and review table; the RTL at full size,
frozen; the reference model, the top-level testbench (ten runs) and the
scheduler unit testbench (49 runs); the three SDC files; the flow from a
clean checkout through scan insertion, placement, the designed clock tree,
global and detailed routing, repair after routing and GDS; setup in every mode
(+0.039 ns at SS in mode full, run r10a, from -0.087 ns in run r08), slew and
capacitance with no miss, and detailed routing with no marker (run r10).

Open, with figures in `signoff/pending` and `runs/`:

- Hold in mode shift, -84.5 ps at SS on one path from `presetn` into the APB
  reset synchronizer (run r10a). The flow never timed it. Commit 8d6bdf8 gives
  the flow this path, and it has not been run.
- Clock pin slew at TT, 75.6 ps against 60 ps at 121 of 9,621 pins (run
  r10a), after the leaf upsizing at 55 ps at SS on placement estimates. The
  target needs routed slews or a lower target.
- The timed rate switch simulation (`make clock_switch_sdf`, on run r08's
  layout) keeps state and shows no timing-check violation, but every low phase
  at full rate is 609 to 622 ps against 625 ps, because the clock path falls
  slower than it rises. The switch itself makes no phase shorter than the
  settled ones.
- Repair after routing makes threshold-voltage swaps only. Repair with new
  cells needs an incremental detailed route that reran its first iteration
  over the whole block (run r09).
- The hand-off folder and the Liberty check were built on run r08's layout by
  their own runs, not yet by `make signoff`.
- Review R13, R14 and R16 (displaced wait up to 255 picks, 237 measured;
  fairness with five to seven ready collectives) and three mutant survivors,
  two of which change nothing seen at the ports and one an order the
  specification leaves free.
