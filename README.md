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

![Placement, run r04](runs/r04_placed.png)

The block is **not signed off**. The frozen RTL is in detailed routing (run
r08), and the whole sign-off run has not been made yet. See "Closed and open"
below.

## Targets and results

Each figure names the run that made it (records in `runs/`). Figures that rest
on the macros' typical-only models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at SS, mode full, placed (5% OCV, 80 ps skew as uncertainty) | within 5% of 1.25 ns (-0.062 ns) | -0.006 ns (TNS -0.073 ns) | r08, commit 0abd037 |
| Setup and hold at global route, SS and FF, flow's two-corner repair | no violation | setup +0.04 ps, hold +15.0 ps | r08 |
| Global route overflow | none | 0 (33.8% of the tracks) | r08 |
| sched_clk insertion from the mux inputs, global-route estimate | at most 350 ps | full 332.2 / 198.1 ps, reduced 328.6 / 196.3 ps (SS / FF) | r08, `scripts/clock_report.py` |
| sched_clk skew, global-route estimate | at most 80 ps | 42.6 ps (SS), 32.4 ps (FF) | r08 |
| Utilization at floorplan | 53% | 52.90% (55.30% after global route) | r08, `scripts/utilization.py` |
| Outline | 4.5:1 | die 359.640 x 79.920 um, frozen | r08 |
| SLVT share | at most 35% of cells | 13.85% of 96,914 cells (global route) | r08, `scripts/slvt_share.py` |
| Cells, synthesis | about 50,000 (100,000 planned in the limits) | 90,879 | r08 |
| Grants per 1,000 cycles, workload | 1,000 | 1,000 | bench |
| Sample to grant minus refresh cycles | at most 11 | 15 - 8 = 7 | bench |
| Coverage, lines and branches | 90% | 100% and 99.7% | signoff coverage, commit 6de0000 |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90.0% (3 survivors, listed) | signoff mutants, commit 6de0000 |
| Shortest sched_clk phase, netlist switch simulation | at least 625 ps | 625 ps (placed netlist of the trial RTL) | `make clock_switch_netlist` |
| Scan shift through all 8 chains | every chain | 8 of 8 (placed netlist of the trial RTL) | `make scan_shift` |
| No unknown control output after reset, four-state | none | none at either rate (placed netlist of the trial RTL) | `make four_state` |
| Detailed routing, DRC, LVS, extracted timing, IR drop, power | sign-off | in progress (run r08) | |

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
synthesis through scan insertion, placement, the designed clock tree and
global routing; the clock, utilization, SLVT and floorplan scripts; the
netlist simulations; the views stage.

Open, with figures in `signoff/pending` and `runs/`:

- The routed layout of the frozen RTL (run r08) is in detailed routing. The
  trial netlist stopped in detailed routing because the macro pins were off
  the M4 tracks (run r07); the floorplan now places them on track.
- Size: 90,879 cells at synthesis against the estimate of about 50,000.
- DRR fairness with more than four ready collectives, and a displaced
  collective's wait for pick's pointer (review R13, R14 and R16).
- Three mutants survive; two change nothing seen at the ports and one changes
  an order the specification leaves free.
