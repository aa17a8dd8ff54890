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

![Routed layout, run r08](runs/r08_routed.png)

The block is **not signed off**. The whole sign-off run on the routed layout
of the frozen RTL (run r08) ended in SIGNOFF FAIL. Thirteen of its failures
were pending rows written before the layout existed, since removed, and the
five checks that miss stand in `signoff/pending` with their figures. See
"Closed and open" below.

## Targets and results

Each figure names the run that made it (records in `runs/`). Figures that rest
on the macros' typical-only models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, all three modes, one layout | SIGNOFF PASS | SIGNOFF FAIL; open after the pending rows were brought up to date: routing, drc, electrical, slack, clocks | r08, `signoff run` |
| Setup slack at SS, modes full / reduced / shift | at least 0 | -0.087 ns (624 endpoints) / +0.401 ns / +0.413 ns | r08 |
| Hold slack, worst corner, modes full / reduced / shift | at least 0 | -0.0003 ns (1 endpoint, FF) / -0.0003 ns / -0.225 ns | r08 |
| sched_clk insertion from the mux inputs, SS / FF | at most 350 ps | full 325.9 / 202.1 ps, reduced 323.5 / 200.9 ps | r08, `make clock_report` |
| sched_clk skew, SS / FF | at most 80 ps | 48.5 / 39.0 ps in both modes | r08, `make clock_report` |
| Clock pin slew at TT | at most 60 ps | 98 ps at 168 of 9,621 pins | r08, `signoff run` |
| Slew and capacitance | Liberty's limits | 292 pins over 0.32 ns slew, 1 over capacitance | r08 |
| Router markers, DRC markers | none | 6 and 13, all on the double-width trunk | r08 |
| LVS, antennas, power grid, macros, placement | clean | clean | r08 |
| Static IR drop per rail | 2.5% | 0.80% (estimate) | r08 |
| Power at the workload, TT | | 91.7 mW (estimate, 68.6 mW in the macro models) | r08 |
| Utilization at floorplan | 53% | 52.90% (55.3% routed) | r08, `make utilization` |
| Outline | 4.5:1 | die 359.640 x 79.920 um, frozen | r08 |
| SLVT share | at most 35% of cells | 13.85% of 96,914 cells | r08, `make slvt_share` |
| Cells, synthesis / placed | about 50,000 (100,000 planned in the limits) | 90,867 / 96,914 | r08 |
| Grants per 1,000 cycles, workload | 1,000 | 1,000 | r08, bench |
| Sample to grant minus refresh cycles | at most 11 | 15 - 8 = 7 | r08, bench |
| Coverage, lines and branches | 90% | 100% and 99.7% | r08, `signoff run` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0% (3 survivors, listed) | r08, `signoff run` |
| Bench on the synthesized and final netlists | pass | 20 of 20 | r08, `signoff run` |
| Shortest sched_clk phase, netlist switch simulation | at least 625 ps | 625 ps, state kept | r08, `make clock_switch_netlist` |
| Scan shift through all 8 chains, final netlist | every chain | 8 of 8 | r08, `make scan_shift` |
| No unknown control output after reset, four-state, final netlist | none | none at either rate | r08, `make four_state` |

## Using it

The project needs the machine's `signoff` command (the sign-off checker),
ORFS at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus and Python 3.
Only `signoff`'s SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the model's self-test, the RTL clock switch bench, the flow through global placement, `signoff run --early` on the placed database, and `scripts/check_floorplan.py` |
| `make synth` ... `make finish` | the flow stages (synth, floorplan, global_place, place, tree, cts, grt, route, finish); each reruns only when the content of its inputs changed |
| `make views` | the hand-off views: GDS, LEF, netlist, SPEF, the three SDCs and a Liberty model per functional mode and corner |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, the whole sign-off run, and the project's own checks below |
| `make scan_shift`, `make four_state`, `make clock_switch_netlist` | netlist simulations in Icarus: scan shift through all 8 chains, four-state reset, and the rate switch |
| `make clock_report`, `make utilization`, `make slvt_share` | sched_clk insertion and skew per mode and corner, utilization and outline, SLVT share |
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
| `scripts/` | floorplan, clock, utilization and SLVT checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the sign-off record and the layout pictures |

## RTL freeze

The RTL is frozen at commit 0fa7a9e. The outline frozen with it is a die of
359.640 x 79.920 um (28,742.4 um2) and a core of 357.480 x 77.760 um
(27,797.6 um2), sized at 4.5:1 from 53% starting utilization. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
and CI runs coverage as well.

## Closed and open

Closed: the specification, interface and review table; the RTL at full size,
frozen; the reference model, the top-level testbench (ten runs) and the
scheduler unit testbench (49 runs); the three SDC files; the flow from
synthesis through scan insertion, placement, the designed clock tree, global
and detailed routing to GDS and the hand-off views; one whole sign-off run on
the routed layout in all three modes; the project's own scripts (scan shift,
four-state, clock switch netlist simulation, clock report, utilization, SLVT
share), each passing on the final layout.

Open, with figures in `signoff/pending` and `runs/`:

- Setup at SS in mode full (-87 ps on 624 endpoints) and 292 slew misses: the
  flow repairs at global route only, and detailed routing added load. A repair
  stage after detailed routing is the next step.
- Hold in mode shift (-225 ps) on the APB request crossing and the
  `apb_prdata` outputs, which are same-clock paths only in shift mode.
- Clock pin slew at TT (98 ps against 60 ps) from leaf clusters of 40 sinks,
  and the mux's own flops on the source clocks without a buffer.
- 6 router and 13 DRC markers on the double-width trunk. The trunk now takes
  double spacing only (commit e8e614c); this is not yet routed. A metal-only
  repair of the trunk (`flow/eco.tcl`) was started on the routed database and
  ended by the memory limit, so it is not judged.
- The trial netlist was not routed: detailed routing stopped on off-track
  macro pins (run r07), which the floorplan now avoids.
- Size: 90,867 cells at synthesis against the estimate of about 50,000.
- DRR fairness with more than four ready collectives, and a displaced
  collective's wait for pick's pointer (review R13, R14 and R16).
- Three mutants survive; two change nothing seen at the ports and one changes
  an order the specification leaves free.
