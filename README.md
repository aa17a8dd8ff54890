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

![Routed layout, run r17](runs/r17_routing.png)

Release 1.1 (commit 4b9f47b, runs r17 and r18) gives **SIGNOFF PASS** in all
three modes on one layout, with the frozen check passing against release
1.0's pins, outline and macro placement (29 checks passed, the rest not
applicable). Both runs started as `make signoff` in fresh clones with empty
build folders at commit 1da2730 and built byte-equal routed databases. Both
then stopped in the repair stage on a fault of its timing update (section
"Release 1.1"), and after the fix in commit 4b9f47b each finished from its
routed database. A third clean run at 4b9f47b (r19) gave the same databases
through the clock tree and was stopped in detailed routing for lack of time,
so a single `make signoff` from an empty build folder at the release commit
has not yet run to its end. Release 1.0 (commit 620753d, run r13) stays
buildable from its commit. The open items are listed in `signoff/pending`
and under "Closed and open".

## Targets and results

Each figure names the run that made it (records in `runs/`). Run r17 is
release 1.1: `make signoff RUN=r17` from a clean checkout with an empty
build folder at commit 1da2730 through detailed routing, and the later stages
at commit 4b9f47b, 8 threads (`runs/r17_release_1_1.rst`, which also sets
each figure against release 1.0's run r13). Figures that rest on the macros'
typical-only models are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, all three modes, one layout | SIGNOFF PASS | SIGNOFF PASS, frozen check included | r17 and r18, `make signoff` |
| Setup slack at SS, mode full | at least 0 | +0.0174 ns | r17 sign-off |
| Hold slack, worst of all modes and corners | at least 0 (aim 10 ps) | +0.0072 ns (FF) | r17 sign-off |
| sched_clk insertion from the mux inputs, SS / FF, routed | at most 350 ps | 270.6 / 176.0 ps full, 283.5 / 181.3 ps reduced | r17, `make clock_report` |
| sched_clk skew, SS / FF, routed | at most 80 ps | 32.2 / 25.5 ps, both modes | r17, `make clock_report` |
| Clock pin slew at TT | at most 60 ps | 45.3 ps, no pin over | r17 sign-off |
| Slew and capacitance | Liberty's limits | no miss; worst 0.283 of 0.32 ns, 16 of 23.04 fF | r17 sign-off (electrical) |
| Router and rule-check markers | none | 0 | r17 (detailed routing and sign-off) |
| Static IR drop per rail | 2.5% (block share 1.5%) | 0.80% VSS, 0.74% VDD (estimate) | r17 sign-off |
| Power at the workload, TT, mode full | | 93.4 mW, 68.6 mW of it in the macros (estimate) | r17 sign-off |
| Outline | die 28,742 to 28,743 um2, frozen at release 1.0 | 359.640 x 79.920 um, 28,742.4 um2 | r17 sign-off (frozen) |
| Utilization, floorplan / routed | 53% at the floorplan (RTL freeze) | 54.18% / 57.75% on the frozen outline (listed) | r17, `make utilization` |
| Cell area, placed cells | | 12,561 um2, 101,884 cells | r17 |
| Cells at synthesis | about 91,000 (corrected from the estimate of 50,000) | 93,422 | r17 |
| SLVT share | at most 35% | 16.95% | r17, `make slvt_share` |
| Grants per 1,000 cycles, workload | 1,000 | 1,000 | r17, bench |
| Sample to grant minus refresh cycles (v - c, Specification 7.1) | at most 11 | 15 - 8 = 7 | bench at commit 3276614 |
| Coverage, mutants, gate-level bench, equivalence, LVS, DRC | the specification's | passed | r17 sign-off |
| Timed rate switch, sched_clk phases | none shorter than the shorter settled source phase at the same pin (Specification, section 9.3) | no runt at SS or FF; settled full-rate duty 50.4 to 51.4% | r17, `make clock_switch_sdf` |
| Liberty views, max and min, against the block's timing | within 5 ps | within 0.01 ps | r17, `make check_liberty` |

### Port budgets

The worst slack per interface over SS, TT and FF, from the sign-off timing of
run r13 (`scripts/port_budgets.py`), in ns, setup then hold:

| Interface | full | reduced | shift |
|---|---|---|---|
| telemetry in | 0.381 / 0.032 | 0.811 / 0.032 | 4.352 / 0.019 |
| completions in | 0.428 / 0.029 | 0.858 / 0.029 | 4.399 / 0.016 |
| grants in | 0.185 / 0.042 | 0.575 / 0.042 | 4.294 / 0.029 |
| grants out | 0.489 / 0.041 | 0.879 / 0.041 | 4.539 / 0.041 |
| descriptors in | 0.108 / 0.032 | 0.428 / 0.032 | 4.269 / 0.019 |
| descriptors out | 0.337 / 0.073 | 0.657 / 0.073 | 4.516 / 0.073 |
| APB in | 4.341 / 0.011 | 4.341 / 0.011 | 4.352 / 0.007 |
| APB out | 4.532 / 0.044 | 4.532 / 0.044 | 4.512 / 0.022 |
| scan data in | 0.349 / 0.030 | 0.704 / 0.030 | 4.445 / 0.017 |
| scan data out | constant | constant | 4.435 / 0.066 |
| test controls in (scan_en, test_mode) | constant | constant | constant |
| asynchronous in (rate_sel, rst_n, presetn) | 1.077 / no check | 1.077 / no check | 1.184 / 0.027 |

## Using it

The project needs the machine's `signoff` command (the sign-off checker),
ORFS at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus and Python 3.
Only `signoff`'s SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the model's self-test, the RTL clock switch bench, the flow through global placement, `signoff run --early` on the placed database, `make faults`, and `scripts/check_floorplan.py` |
| `make synth` ... `make finish` | the flow stages (synth, floorplan, global_place, place, tree, cts, grt, route, repair, finish); each reruns only when the content of its inputs changed |
| `make views` | the hand-off folder `build/flow/handoff`: GDS, LEF, netlist, SPEF per corner, a standalone SDC and a max and a min Liberty model per mode and corner, and a manifest that names the commit and the run given as `RUN=name` (default `unrecorded`) |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, the whole sign-off run (`--record`, which writes `runs/signoff.csv`), and the project's own checks below |
| `make scan_shift`, `make four_state`, `make clock_switch_netlist` | netlist simulations in Icarus with zero delay: scan shift through all 8 chains, four-state reset, and the rate switch |
| `make clock_switch_sdf` | the rate switch in Icarus with SDF of the routed layout at SS and FF |
| `make check_liberty` | each max and min Liberty model against the block's own timing, within 5 ps |
| `make clock_report`, `make utilization`, `make slvt_share` | sched_clk insertion, skew and shortest phases per mode and corner, utilization and outline, SLVT share |
| `make clock_whatif` | the clock report with trunk and macro clock buffers swapped in memory (what-ifs for the duty cycle, not layouts) |
| `make pictures` | pictures of the placement and the final layout coloured by unit, of all routing and of the clock nets |
| `make scheduler_bench`, `make clock_switch`, `make model` | the scheduler unit testbench (71 runs at LANES 4 and 2; `residual` at both and `holds` at seeds 9 and 18 fail, listed), the RTL clock switch bench, the reference model's self-test |
| `make faults` | `signoff run --only faults`: eight deliberate bugs in the DRR rounds, each of which a bench must catch (the two layout faults run only with `--release`) |

The test command that CI runs is `make ci` (through `.ci/run`). At commit
cb13aaf it passed on a fresh clone with an empty HOME in 14.7 minutes on an
otherwise idle machine (9.4 minutes at 3a0db1f, before the faults were
added). Most
of the time goes to synthesis, global placement and the mutants.

The design is one flat level, so flat timing across a hierarchy does not
apply and no script checks it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `csched` |
| `sim/` | simulation models of the two macros |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, also the generator of `tests/cases/` |
| `tests/` | bench vectors (`cases/`), the RTL clock switch bench, the scheduler unit testbench, the netlist simulations and the deliberate-bug faults (`faults/`) |
| `constraints/` | SDC for modes full, reduced and shift |
| `flow/` | ORFS settings and the floorplan, power grid, scan, placement, clock tree, repair after routing with its wire edits, and views stages |
| `scripts/` | floorplan, clock, utilization, SLVT, Liberty and port budget scripts, the layer RC fit, SDF writer and pictures |
| `signoff/` | sign-off configuration, locked limits, the pending list and the frozen check's start (release 1.0's die, rows, macros and pins) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the sign-off record and the layout pictures |

## RTL freeze

The RTL is frozen at commit 0fa7a9e. The outline frozen with it is a die of
359.640 x 79.920 um (28,742.4 um2) and a core of 357.480 x 77.760 um
(27,797.6 um2), sized at 4.5:1 from 53% starting utilization. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
and CI runs coverage as well.

Release 1.1 changes the RTL of the grant path as a late change on the
released block (commit 7d47112, DRR rounds, CSCHED Specification, section
4.2), for review R13, R16 and, in part, R14. The top stays as released: the
sign-off configuration's `[frozen]` table checks the ports, pin shapes, pin
order, outline and macro places against release 1.0's final database (run
r13), whose die, rows, macros and pins are `signoff/csched_1.0_start.def`
(written by `scripts/write_frozen_start.py`). The floorplan, power grid and
clock tree plan are the flow's as in release 1.0.

## Release 1.1

Release 1.1 is commit 4b9f47b (later commits change only records and
documents, no stage input). It keeps release 1.0's ports, pin shapes, pin
order, outline and macro placement (the `[frozen]` table of the sign-off
configuration checks them against `signoff/csched_1.0_start.def`, written
from run r13's database by `scripts/write_frozen_start.py`), and changes:

- The DRR rounds (CSCHED Specification, section 4.2): a round bit per
  collective, due collectives picked first, and the longest-resident spent
  collective displaced. The fairness bound of section 4.2.4 holds in every
  run within its conditions. Three cases fail and are listed (section
  "Closed and open").
- A sign-off that repeats. The mirroring step after detailed placement,
  the first step whose result differed between clean runs (r13 to r15),
  is left out. The repair before routing keeps 30% slew and capacitance
  margins, which cover the largest ratio of extracted to estimated slew
  measured on run r15, and repeats the slew repair after the global route
  step's own repair. After routing, the extracted database gets a faster
  flavor or a larger drive for every pin over its limits, and slower flavors
  on hold paths under 12 ps (`runs/r15x_repeat_and_repair_trials.rst`).
- A min Liberty model per mode and corner for a top's hold, and the Liberty
  check on the early arcs too. The timed rate switch is judged against its
  sources' settled phases (specification, section 9.3).

Runs r17 and r18 started as `make signoff` at commit 1da2730 in fresh clones
with empty build folders, 8 threads, side by side, with r18 held for 20 min
at the start of global routing and for 13 min at the start of detailed
routing until r17's had ended, since two detailed routes do not
fit in this machine's memory. Every database from synthesis to detailed
routing was byte-equal between them, except the global route database, whose
DEF and route guides were equal. Both stopped in the repair stage with
FLW-62: after six buffer swaps for hold, the incremental timing read setup at
-281 ps, where delays computed afresh read +17.42 ps. Commit 4b9f47b
recomputes delays after each round of swaps. Each clone was brought to it and
`make signoff` was started again, which reran repair, finish, the views, the
sign-off run and the own checks on the routed database. Both gave SIGNOFF
PASS with the frozen check passing, and their final databases and netlists
are byte-equal (the GDS files differ only in their record dates). The own
checks all pass but `make utilization`, which fails because the 1.1 netlist
fills the frozen outline to 54.18% at the floorplan (listed). `signoff run
signoff/csched.toml --release` on run r17's checkout and build folder at
4b9f47b gave SIGNOFF PASS (30 passed, the record check and all ten faults
included, of which the two layout faults, `clock_switch_runt` and
`liberty_early_shift`, ran for the first time; lock, antenna, rebuilt and
levels not applicable in the clone). Records: `runs/r17_release_1_1.rst` (with the table of 1.1
against 1.0) and `runs/r18_release_1_1_repeat.rst`; pictures
`runs/r17_routing.png` and `runs/r17_clock_tree.png`.

Run r19 was `make signoff` from an empty build folder at commit 4b9f47b. Its
databases equalled r17's and r18's through the clock tree, and it was stopped
in detailed routing, because it could not end within the session and its
detailed route would have shared memory with two sign-off runs. A `make
signoff` that runs from an empty build folder to its end at the release
commit is therefore still to be done (`runs/r19_clean_stopped.rst`).

The hand-off folder (`make views`), its manifest, the Liberty check, the
clock report and the integration notes are rebuilt on run r17's layout.

Release 1.0 stays buildable from its commit: `git checkout 620753d`, an
empty build folder, then `make signoff RUN=name`. On this machine that gave
run r13's final database byte for byte three times (runs r13, r14, r15). A
rebuild elsewhere may mirror cells differently after placement and give
another layout, which can fail the electrical check as the open item below
shows; release 1.0's flow has none of the repairs above.

## Release 1.0 run r13

Run r13 (`make signoff RUN=r13`) started in a fresh clone at commit 620753d
with an empty build folder, 8 threads, and nothing else large beside it. It
ran every stage, the views, the whole sign-off run and the project's own
checks in 2 h 51 min and gave SIGNOFF PASS. Detailed routing ended with no
marker after 7 iterations (58 min, peak 31.6 GB), and the sign-off rule check
found none either. The record is `runs/r13_clean_signoff.rst`.

The clean run before it (run r12 at 4863bb4) showed that a rebuild is not the
layout of the run before: the mirroring step after detailed placement flipped
two cells differently from run r11, and from the clock tree on the layouts
differ. Run r11b had needed a wire edit written for r11's routing, which would
have stopped r12's repair stage. Since commit 620753d the wire edits of
`flow/route_eco.txt` apply only to the layout they were written for and stand
aside on any other (r13 logs that they were left out). Since release 1.0 the
file lists no edit and keeps only the mechanism. Runs r11 and r11b are
recorded in `runs/r11_clean_signoff.rst`.

The project's own checks on run r13's layout:

| Check | Result |
|---|---|
| `make scan_shift` (zero delay) | PASS, 8 chains of 1,201 and 1,200 flops |
| `make four_state` | PASS |
| `make clock_switch_netlist` (zero delay) | PASS, shortest phase 625 ps |
| `make clock_switch_sdf` (SDF at SS and FF) | FAIL under the former 625 ps bound (`runs/r13_clock_switch_sdf.txt`); PASS under the present criterion on run r15's layout |
| `make check_liberty` | PASS, within 0.01 ps |
| `make clock_report` | PASS |
| `make utilization`, `make slvt_share` | PASS |

## Release 1.0

Release 1.0 is commit 620753d, whose `make signoff RUN=r13` from a clean
checkout with an empty build folder is run r13: SIGNOFF PASS, with the
figures in the tables above. `signoff run signoff/csched.toml --release` on
the same checkout and build folder gave SIGNOFF PASS (28 passed, the record
check included; lock, frozen, antenna, rebuilt, levels and faults not
applicable). An earlier version of this README named commit 51d5180 (run
r11b) as release 1.0; that run reused run r11's build folder up to routing
and needed a wire edit for r11's layout, so the release moved to the first
run that built everything from a clean checkout. The open items below are
the project's own and go with the release: the timed rate switch misses the
625 ps phase limit, and review R13, R14 and R16 and three mutant survivors
stay listed. Commits after 620753d change records, documents and the
pending list, add what-ifs to `make clock_whatif`, and move the placement
and final-layout pictures out of the place and finish stages into
`make pictures` (commit 9ee7558), and add the bench run `retire` (commit
b7d739e). Runs r14 (commit 9e12a35) and r15 (commit 8c1a92b, after the
picture change) rebuilt run r13's final database byte for byte from clean
checkouts. The bench change came after run r15 and touches no stage input,
and its function checks passed at commit b7d739e.

Open item of release 1.0: a clean `make signoff` of commit 96151f5, from a
fresh clone with an empty build folder at the default 8 threads on another
machine of the same kind (3 h 05 min), gave SIGNOFF FAIL, with the
electrical check failed in all three modes:

```
fail slew/full/SS: 3 pins over; worst _120373_/A2 0.3288 ns (at most 0.32),
     group[7].u_port_group.mask[13]$_SDFFE_PP0P_/SI 0.3236 ns (at most 0.32)
fail capacitance/full/FF: 1 pins over; worst _137060_/Y 23.16 fF (at most 23.04)
(the same in reduced and shift)
SIGNOFF FAIL csched (not signed off): 26 passed; failed: electrical
```

Every other check passed there (setup +0.045 ns, hold +0.0060 ns, insertion
271.8 / 177.7 ps, skew 31.2 / 28.8 ps, utilization 55.94% routed, SLVT
14.81%), and the own checks gave what this README states, the timed switch
failing as listed. Its layout was not run r13's: after the clock tree it had
29 setup buffers against 35 and 3,995 hold buffers against 4,011, after
routing a worst slack of +45.17 / +5.97 ps against +40.08 / +3.20 ps, and
39,255 markers in the first detailed-routing iteration against 39,331. So a
clean run gives SIGNOFF PASS on run r13's layout but not on every layout the
flow can make. The flow closes slew and capacitance with no margin after
routing, since its repair there makes threshold-voltage swaps for setup
only.

## Closed and open

Closed: the specification, interface and review table; the RTL at full size;
the reference model, the top-level testbench (twelve runs, `fairness`
included) and the scheduler unit testbench (71 runs); the three SDC files;
the flow from a clean checkout through scan insertion, placement, the
designed clock tree, global and detailed routing, repair after routing, and
GDS; the whole sign-off run with SIGNOFF PASS in all three modes on one
layout for release 1.0 (run r13) and for release 1.1 (runs r17 and r18, the
frozen check included). Release 1.1 repeats: two clean runs built the same
databases to detailed routing and, after the repair fix, the same final
database. Slew and capacitance now close with margin (worst 0.283 of 0.32 ns
and 16 of 23.04 fF in run r17, against 0.3288 ns and 23.16 fF in the failing
run of release 1.0). The hand-off folder with max and min Liberty models,
the Liberty check, the clock report and the integration notes are built on
run r17's layout.

The timed rate switch simulation (`make clock_switch_sdf`) judges the mux
as a glitch-free mux is judged. During and after a switch, no phase at the
mux output or at a sampled clock pin may be shorter than the shorter of the
two sources' settled phases of that level at the same pin (CSCHED
Specification, section 9.3). The former bound of 625 ps held only with no
duty-cycle distortion on the clock path. Under it, run r15 gave a shortest
full-rate low phase of 621 ps at SS and 622 ps at FF at the mux output, and
609 to 618 ps at the leaves, with or without a switch; three what-if
approaches on the routed layouts (runs r11w and r13w) left 621.7 ps at best.
On run r17's layout the new criterion passes at both corners, with state
kept and no timing-check violation. The settled full-rate duty cycle is 50.4
to 51.4%, and the reduced-rate one 50.1 to 50.7% (`runs/r17_clock_switch_sdf.txt`). A netlist whose full
request ignores the reduced enable (fault `clock_switch_runt`) shows four
low phases of 56 to 68 ps at every probe and fails.

Open, with figures in `signoff/pending` and `runs/`:

- No `make signoff` has yet run from an empty build folder to its end at
  the release commit 4b9f47b. Runs r17 and r18 were clean to detailed
  routing at 1da2730 and finished at 4b9f47b from their routed databases
  after the repair stage's timing fault, and run r19, clean at 4b9f47b, was
  stopped in detailed routing for lack of time.
- Floorplan utilization (`floorplan_utilization`). `make utilization` fails:
  54.18% at the floorplan against 52.0 to 54.0%, since the outline stays
  release 1.0's, which was sized from 53% at the RTL freeze (52.90% in run
  r13), and the DRR rounds add 2.8% of cells. Routed utilization is 57.75%
  with setup and the electrical limits met (run r17).

- A clean `make signoff` of commit 96151f5 on another machine of the same
  kind gave SIGNOFF FAIL: 3 pins over the 0.32 ns slew limit at SS (worst
  `_120373_/A2`, 0.3288 ns) and 1 pin over its capacitance limit at FF
  (`_137060_/Y`, 23.16 against 23.04 fF), in all three modes, on a layout
  that differs from run r13's from the clock tree on (section "Release
  1.0"). Release 1.0's sign-off therefore repeats for run r13's layout only.

- Fairness below quantum 8 (`drr_fairness`, review R16). With more than
  four ready collectives and turns shorter than the 5 cycles in which the
  candidate path delivers a collective, residents take early turns to keep
  one grant per cycle, and the DRR difference grows with the interval: a
  quantum-8 collective among five of quantum 1 gets 59.2% against 61.5%
  (scheduler unit bench, run `mix`; CSCHED Specification, section 7.2).
  Within the conditions of section 4.2.4 every run stays within the bound
  of 2.
- Fairness after a hold (`hold_fairness`, review R16). A turn cut by a hold
  keeps its deficit, so the first turn after the hold runs past the quantum,
  and in intervals that begin there the difference of grants per quantum
  reaches 3.0 and 3.75 against the bound of 2 (scheduler bench run `holds`
  with six collectives at seeds 9 and 18, both kept as failing runs; 26 of
  seeds 1 to 80 fail). CSCHED Specification, section 4.2.4, states the bound
  without excluding these intervals.
- Holds (`displaced_wait`, review R14). A held collective outside the path
  misses the sample-to-grant bound of section 7.1 and is bounded by 2R + 19
  instead (section 4.4; 18 cycles against 15 at R = 4), and the scheduler
  bench run `residual` fails at LANES 4 and 2: a resident takes two turns
  ahead of a collective released from a hold, where section 4.4 counts each
  resident before its slot once. The cause is the one-bit round of a
  resident that is held and due when the round flag flips: the bit then
  names the next round. Moving such residents to the new round at the round
  end passed `residual` at both lane counts in a trial, but the run `holds`
  then failed at its default seed, so the change is not in release 1.1.
  R13 is closed (a displaced collective
  waits at most 2 picks of each other collective; 93 picks in `newcomers`,
  237 before). R17 is unchanged.
- Two mutant survivors that no legal input reaches (`mutant_survivors`). One
  stuck access step in the CSR block makes its capture follow an address
  that the bridge holds for the whole access. The other stops the merge
  cache's refusal count, which feeds a claim that never acts, since a
  waiting entry is read within eight cycles.
- Hold margin. The worst sign-off hold is +7.2 ps at FF in every mode in
  release 1.1 (run r17, 3,790 hold buffers), against +5.7 ps in release 1.0
  (run r13). That leaves 1.2 to 3.2 ps beyond the 4 to 6 ps by which a flat
  check at a top has read worse than the block alone. 10 ps at sign-off is the aim of
  release 1.1 and is missed. The worst path is a flop that drives a context
  macro's `wdata_in` pin directly, where repair after routing has no data
  cell to slow. Sign-off hold at FF
  lies 9 to 12 ps below the flow's global-route figure on the macro
  write-data paths, and raising the flow's hold margin is costly: 20 ps took
  7,243 hold buffers at the tree stage of run r16 against 4,011 at 15 ps
  (run r13), and 25 ps had taken over 5,709 when its trial was stopped
  (`runs/r15x_repeat_and_repair_trials.rst`). The flow keeps 15 ps and gives
  slower flavors to data cells on hold paths under 12 ps after routing,
  which raised the flow's worst extracted hold on r15's layout from 3.20 to
  7.73 ps. Paths with no cell to slow (flop to macro pin) stay below 10 ps.
  At 20 ps, run r16 reached +11.8 ps at sign-off in every mode and corner,
  so 10 ps costs about 3,200 hold buffers in this flow.
- Size: 93,422 cells at synthesis with the DRR rounds (90,867 before),
  against the requirements' estimate of 50,000.
