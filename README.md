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

![Routed layout, run r11](runs/r11_routing.png)

The sign-off run gives **SIGNOFF PASS** in all three modes on one layout (run
r11b, 27 checks passed, the rest not applicable, section "Runs r11 and
r11b"). One requirement is still missed, and the project's own check of it
fails: the timed rate switch. Every full-rate low phase of `sched_clk` is
shorter than the required 625 ps (609 ps at SS), because the clock path falls
slower than it rises. This miss and the other open items are listed in
`signoff/pending` and under "Closed and open".

## Targets and results

Each figure names the run that made it (records in `runs/`). Run r11 is
`make signoff` from a clean checkout with an empty build folder, all stages
at commit 7e8b54f and the views and sign-off run at 8b63821 (pending list
only). Run r11b is r11 with the wire edits of commit 51d5180 on the routed
database, from the repair stage on, in a clone with a copy of r11's build
folder. Figures that rest on the macros' typical-only models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, all three modes, one layout | SIGNOFF PASS | SIGNOFF PASS | r11b, `make signoff` |
| Setup slack at SS, mode full | at least 0 | +0.051 ns | r11b sign-off |
| Hold slack, worst of all modes and corners | at least 0 | +0.0065 ns | r11b sign-off |
| sched_clk insertion from the mux inputs, SS / FF, routed | at most 350 ps | 278.0 / 179.9 ps full, 270.0 / 176.1 ps reduced | r11b, `make clock_report` |
| sched_clk skew, SS / FF, routed | at most 80 ps | 29.7 / 26.8 ps, both modes | r11b, `make clock_report` |
| Clock pin slew at TT | at most 60 ps | 52.0 ps, no pin over | r11b sign-off |
| Slew and capacitance | Liberty's limits | no miss | r11b sign-off (electrical) |
| Router markers | none | 0 after detailed routing; 5 in sign-off's rule check on one M4 spot, 0 after the wire edits | r11, r11b |
| Static IR drop per rail | 2.5% (block share 1.5%) | 0.80% VSS, 0.74% VDD (estimate) | r11b sign-off |
| Power at the workload, TT, mode full | | 92.8 mW, 68.6 mW of it in the macros (estimate) | r11b sign-off |
| Outline | die 28,742 to 28,743 um2 | 359.640 x 79.920 um, 28,742.4 um2 | r11b sign-off |
| Utilization, floorplan / routed | 53% at the floorplan | 52.90% / 55.94% | r11b, `make utilization` |
| Cell area, placed cells | | 12,059 um2, 98,311 cells | r11b |
| Cells at synthesis | about 91,000 (corrected from the estimate of 50,000) | 90,867 | r11 |
| SLVT share | at most 35% | 14.85% | r11b, `make slvt_share` |
| Grants per 1,000 cycles, workload | 1,000 | 1,000 | r11b, bench |
| Sample to grant minus refresh cycles | at most 11 | 15 - 8 = 7 | r11b, bench |
| Coverage, mutants, gate-level bench, equivalence, LVS, DRC | the specification's | passed | r11b sign-off |
| Timed rate switch, shortest sched_clk phase | at least 625 ps | 609 ps at SS, 616 ps at FF (every full-rate low phase) | r11b, `make clock_switch_sdf`, open |
| Liberty views against the block's timing | within 5 ps | within 0.01 ps | r11b, `make check_liberty` |

### Port budgets

The worst slack per interface over SS, TT and FF, from the sign-off timing of
run r11b (`scripts/port_budgets.py`), in ns, setup then hold:

| Interface | full | reduced | shift |
|---|---|---|---|
| telemetry in | 0.379 / 0.032 | 0.809 / 0.032 | 4.350 / 0.020 |
| completions in | 0.435 / 0.028 | 0.865 / 0.028 | 4.406 / 0.016 |
| grants in | 0.187 / 0.043 | 0.577 / 0.043 | 4.296 / 0.030 |
| grants out | 0.488 / 0.041 | 0.878 / 0.041 | 4.538 / 0.041 |
| descriptors in | 0.114 / 0.026 | 0.434 / 0.026 | 4.275 / 0.014 |
| descriptors out | 0.332 / 0.075 | 0.652 / 0.075 | 4.512 / 0.076 |
| APB in | 4.340 / 0.017 | 4.340 / 0.017 | 4.357 / 0.025 |
| APB out | 4.531 / 0.042 | 4.531 / 0.042 | 4.505 / 0.024 |
| scan data in | 0.351 / 0.027 | 0.706 / 0.027 | 4.447 / 0.015 |
| scan data out | constant | constant | 4.430 / 0.066 |
| test controls in (scan_en, test_mode) | constant | constant | constant |
| asynchronous in (rate_sel, rst_n, presetn) | 1.062 / no check | 1.062 / no check | 1.172 / 0.022 |

## Using it

The project needs the machine's `signoff` command (the sign-off checker),
ORFS at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus and Python 3.
Only `signoff`'s SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the model's self-test, the RTL clock switch bench, the flow through global placement, `signoff run --early` on the placed database, and `scripts/check_floorplan.py` |
| `make synth` ... `make finish` | the flow stages (synth, floorplan, global_place, place, tree, cts, grt, route, repair, finish); each reruns only when the content of its inputs changed |
| `make views` | the hand-off folder `build/flow/handoff`: GDS, LEF, netlist, SPEF per corner, a standalone SDC and a Liberty model per mode and corner, and a manifest that names the commit and the run given as `RUN=name` (default `unrecorded`) |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, the whole sign-off run (`--record`, which writes `runs/signoff.csv`), and the project's own checks below |
| `make scan_shift`, `make four_state`, `make clock_switch_netlist` | netlist simulations in Icarus with zero delay: scan shift through all 8 chains, four-state reset, and the rate switch |
| `make clock_switch_sdf` | the rate switch in Icarus with SDF of the routed layout at SS and FF |
| `make check_liberty` | each Liberty model against the block's own timing, within 5 ps |
| `make clock_report`, `make utilization`, `make slvt_share` | sched_clk insertion, skew and shortest phases per mode and corner, utilization and outline, SLVT share |
| `make clock_whatif` | the clock report with trunk and macro clock buffers swapped in memory (what-ifs for the duty cycle, not layouts) |
| `make route_pictures` | pictures of all routing and of the clock nets |
| `make scheduler_bench`, `make clock_switch`, `make model` | the scheduler unit testbench, the RTL clock switch bench, the reference model's self-test |

The test command that CI runs is `make ci` (through `.ci/run`). At commit
e6d05c0 it passed on a fresh clone with an empty HOME in 10.5 minutes, against
22 minutes on the machine of earlier runs. Most of the time goes to synthesis,
global placement and the mutants.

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
| `flow/` | ORFS settings and the floorplan, power grid, scan, placement, clock tree, repair after routing with its wire edits, and views stages |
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

## Runs r11 and r11b

Run r11 (`make signoff RUN=r11`, clean checkout, 8 threads) gave SIGNOFF FAIL
with one failed check, routing. The sign-off rule check found 5 M4 markers at
one spot, which the router's last iteration had not counted: a min-area patch
of one net within end-of-line spacing of another net's via landing. Every
other check passed, among them slack and clocks, which had failed in run r10.
Run r11b added a scripted wire edit in the repair stage (`flow/route_eco.txt`,
commit 51d5180). The edit moves the second net's drop to M4 by one M5 track.
Repair, finish, views, the sign-off run and the project's own checks then ran
again and gave SIGNOFF PASS. The record is `runs/r11_clean_signoff.rst`.

The project's own checks on run r11b's layout:

| Check | Result |
|---|---|
| `make scan_shift` (zero delay) | PASS, 8 chains of 1,201 and 1,200 flops |
| `make four_state` | PASS |
| `make clock_switch_netlist` (zero delay) | PASS, shortest phase 625 ps |
| `make clock_switch_sdf` (SDF at SS and FF) | FAIL, listed miss `switch_phase` |
| `make check_liberty` | PASS, within 0.01 ps |
| `make clock_report` | PASS |
| `make utilization`, `make slvt_share` | PASS |

## Release 1.0

Release 1.0 is commit 51d5180, whose `make signoff RUN=r11b` is run r11b:
SIGNOFF PASS, with the figures in the table above. `signoff run
signoff/csched.toml --release` on the same checkout and build folder also gave
SIGNOFF PASS (28 passed, the record check included; lock, frozen, antenna,
rebuilt, levels and faults not applicable). Run r11b reused run r11's build
folder up to detailed routing. Run r11 built that folder from a fresh clone at
7e8b54f, and its stage inputs equal 51d5180's up to routing. The open items
below are the project's own and go with the release: the timed rate switch
misses the 625 ps phase limit, and review R13, R14 and R16 and three mutant
survivors stay listed. Commits after 51d5180 change only records, documents
and the pending list.

## Closed and open

Closed: the specification, interface and review table; the RTL at full size,
frozen; the reference model, the top-level testbench (ten runs) and the
scheduler unit testbench (49 runs); the three SDC files; the flow from a clean
checkout through scan insertion, placement, the designed clock tree, global and
detailed routing, repair and wire edits after routing, and GDS; the whole
sign-off run with SIGNOFF PASS in all three modes on one layout (run r11b).
Since run r08: setup went from -0.087 to +0.051 ns, and shift hold from -0.225
to +0.0065 ns worst of all. Clock pin slew at TT went from 98 to 52.0 ps.
Router and rule-check markers went from 19 to 0. The hand-off folder, the
Liberty check, the clock report and the integration notes are built on the
signed-off layout.

Open, with figures in `signoff/pending` and `runs/`:

- The timed rate switch simulation (`make clock_switch_sdf`, run r11b's
  layout) keeps state and shows no timing-check violation. Every full-rate low
  phase is 609 to 620 ps at SS and 616 to 623 ps at FF, against 625 ps,
  because the clock path falls slower than it rises. The switch itself makes
  no phase shorter than the settled ones. With an ideal 50% `clk_full`, the
  625 ps criterion leaves no allowance for duty-cycle distortion in the clock
  path. Meeting it needs a tree with balanced rise and fall, which has not been
  tried.
- Review R13, R14 and R16 (displaced wait up to 255 picks, 237 measured;
  fairness with five to seven ready collectives) and three mutant survivors.
  Two of the survivors change nothing seen at the ports, and one changes an
  order that the specification leaves free.
- Repair after routing makes threshold-voltage swaps and listed wire edits
  only. Repair with new cells needs an incremental detailed route, which reran
  its first iteration over the whole block (run r09).
- The wire edits are written for the routed layout of commit 7e8b54f's stages
  at 8 threads. If that layout changes, the edit stage stops, and the edits
  have to be written again from the sign-off rule check.
- `flow/image.py` and `scripts/route_image.py` repeat about 20 lines of die
  outline drawing. They are not merged, because `flow/image.py` is an input of
  the place and finish stages.
