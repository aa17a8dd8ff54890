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

The block is **not signed off**. The flow ends at detailed placement, and no
clock tree, routing or GDS exists yet. See "Closed and open" below.

## Targets and results

Each figure names the run that made it (records in `runs/`). Figures that rest
on the macros' typical-only models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at SS, mode full, placed (5% OCV, 80 ps skew as uncertainty) | within 5% of 1.25 ns (-0.062 ns) | -0.025 ns (TNS -0.199 ns) | r04, commit 3e6b50d |
| Grants per 1,000 cycles, workload | 1,000 | 1,000 | bench, commit ea904f9 |
| Sample to grant minus refresh cycles | at most 11 | 15 - 8 = 7 | bench |
| Refresh cycles (16/LANES) | | 8 | bench |
| Coverage, lines and branches | 90% | 100% and 98.7% | signoff coverage, commit da1588f |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 70.0% (10 survivors, listed) | signoff mutants, commit ea904f9 |
| Cells, synthesis | about 50,000 (100,000 planned in the limits) | 88,613 | r04, commit 3e6b50d |
| Cells, placed (taps excluded) | about 50,000 | 90,884 | r04 |
| Utilization at floorplan | 53% | 53.04% (55% after placement repair) | r04 |
| Outline | 4.5:1 | die 357.21 x 79.38 um (core 355.05 x 77.22 um) | r04 |
| Shortest sched_clk phase, RTL switch bench | at least 625 ps | 625 ps | clock switch bench, 100 seeds |
| Hold at SS and FF, three modes | no violation | not run (no clock tree) | |
| sched_clk insertion from mux inputs | at most 350 ps | not run (no clock tree) | |
| sched_clk skew | at most 80 ps | not run (no clock tree) | |
| Static IR drop | 2.5% per rail | not run (no routed grid analysis) | |
| SLVT share | at most 35% of cells | 19.7% (placed) | r04 |

## Using it

The project needs the machine's `signoff` command (the sign-off checker),
ORFS at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus and Python 3.
Only `signoff`'s SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants`, the RTL clock switch bench, the flow through global placement, `signoff run --early` on the placed database, and `scripts/check_floorplan.py` |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow stages; each reruns only when the content of its inputs changed |
| `make signoff` | the whole sign-off run; it fails today because the flow stops at placement |
| `python3 model/csched_model.py --self-test` | the reference model's own checks |

The test command that CI runs is `make ci` (through `.ci/run`). It takes about
35 minutes on 15 cores, mostly synthesis and global placement.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `csched` |
| `sim/` | simulation models of the two macros |
| `tb/` | self-checking top-level testbench (ten runs) |
| `model/` | Python reference model, also the generator of `tests/cases/` |
| `tests/` | bench vectors (`cases/`) and the RTL clock switch bench |
| `constraints/` | SDC for modes full, reduced and shift |
| `flow/` | ORFS configuration and the floorplan, power grid, scan and placement stages |
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## RTL freeze

The RTL is frozen at commit 0fa7a9e. The outline frozen with it is a die of
359.640 x 79.920 um (28,742.4 um2) and a core of 357.480 x 77.760 um
(27,797.6 um2), sized at 4.5:1 from 53% starting utilization. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
and CI runs coverage as well.

## Closed and open

Closed: the specification, interface and review table; the RTL at full size
(64 ports, 16 trees, 256 collectives, 1,024 tags, 12 macros, LANES = 2); the
reference model and the testbench, whose ten runs pass on the RTL with 1,000
grants per 1,000 cycles; the three SDC files, clean in `signoff run --early` in
all modes; the flow through detailed placement, with placed WNS at SS in mode
full of -0.025 ns, within 5% of the period.

Open, with figures in `signoff/pending` and `runs/`:

- Ten mutants survive (two of them in the merge cache's new refusal count and
  the load wait count); each needs a better test.
- Size: 88,613 cells at synthesis against the estimate of about 50,000. Five
  tree selects and the tracker's tag search are most of the excess.
- DRR fairness with more than four ready collectives, and a displaced
  collective's wait for pick's pointer (review R13, R14 and R16).
- Clock tree, routing, GDS, hand-off views, the netlist clock switch
  simulation, the scan shift simulation, the four-state simulation and the
  whole sign-off run. None of these has been run.
- The design is one flat level, so flat timing across a hierarchy does not
  apply.
