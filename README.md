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

![Routed layout, run r20](runs/r20_routing.png)

Release 1.2 (commit 90c29cb, run r20) gives **SIGNOFF PASS** in all three
modes on one layout, with the frozen check passing against release 1.0's
pins, outline and macro placement (29 checks passed, the rest not
applicable). It mends the grant path's handling of held collectives
(CSCHED Specification, sections 4.2 and 4.4) and checks slew and
capacitance after the hold swaps of the repair stage. Run r20 built every
database from an empty build folder: `make route` at commit 3276614, then
`make signoff` at commit 90c29cb, whose stage inputs up to routing are the
same. A first sign-off of the same routed database at commit e5fbf3c failed
on hold in mode shift (-5.8 ps), which commit 2ece885 repairs by slowing
flops after routing (record `runs/r20_release_1_2.rst`). Run r21 repeated
the release as one `make signoff` from an empty build folder at commit
7bbcf0f, and every database and netlist came out byte-equal to run r20's
(record `runs/r21_release_1_2_repeat.rst`). Later commits change the
documents, the clock report and the testbenches, and no stage input.
`signoff run --release` at commit 2deb921 on run r21's build gave SIGNOFF
PASS, 30 checks with the record check and all fifteen faults, among them
the three layout faults. The open items are listed in `signoff/pending` and
under "Closed and open".

## Targets and results

Each figure names the run that made it (records in `runs/`, run r20 in
`runs/r20_release_1_2.rst`, which also sets each figure against release
1.1's run r17). Figures that rest on the macros' typical-only models are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, all three modes, one layout | SIGNOFF PASS | SIGNOFF PASS, frozen check included | r20, `make signoff` |
| Setup slack at SS, mode full | at least 0 | +0.0399 ns | r20 sign-off |
| Hold slack, worst of all modes and corners | at least 0 (aim 10 ps) | +0.0029 ns (shift, SS); +0.0117 ns at FF in every mode | r20 sign-off |
| sched_clk insertion from the mux inputs, SS / FF, routed | at most 350 ps | 280.4 / 180.5 ps full, 283.5 / 181.6 ps reduced | r20, `make clock_report` |
| sched_clk skew, SS / FF, routed | at most 80 ps | 59.0 / 33.5 ps, both modes | r20, `make clock_report` |
| Clock pin slew at TT | at most 60 ps | 51.1 ps, no pin over | r20 sign-off |
| Slew and capacitance | Liberty's limits | no miss; worst 0.259 of 0.32 ns, 15.5 of 23.04 fF | r20 sign-off (electrical) |
| Router and rule-check markers | none | 0 | r20 (detailed routing and sign-off) |
| Static IR drop per rail | 2.5% (block share 1.5%) | 0.80% VSS, 0.74% VDD (estimate) | r20 sign-off |
| Power at the workload, TT, mode full | | 93.5 mW, 68.6 mW of it in the macros (estimate) | r20 sign-off |
| Outline | die 28,742 to 28,743 um2, frozen at release 1.0 | 359.640 x 79.920 um, 28,742.4 um2 | r20 sign-off (frozen) |
| Utilization, floorplan / routed | 53% at the floorplan (RTL freeze) | 54.51% / 57.96% on the frozen outline (listed) | r20, `make utilization` |
| Cell area, placed cells | | 12,620 um2, 102,838 cells | r20 |
| Cells at synthesis | about 91,000 (corrected from the estimate of 50,000) | 94,659 | r20 |
| SLVT share | at most 35% | 16.32% | r20, `make slvt_share` |
| Grants per 1,000 cycles, workload | 1,000 | 1,000 | r20, bench |
| Sample to grant minus refresh cycles (v - c, Specification 7.1) | at most 11 | 15 - 8 = 7 | r20, bench |
| Coverage, mutants, gate-level bench, equivalence, LVS, DRC | the specification's | passed | r20 sign-off |
| Timed rate switch, sched_clk phases | none shorter than the shorter settled source phase at the same pin (Specification, section 9.3) | no runt at SS or FF; settled full-rate duty 50.3 to 51.4% | r20, `make clock_switch_sdf` |
| Liberty views, max and min, against the block's timing | within 5 ps | within 0.01 ps | r20, `make check_liberty` |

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
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the model's self-test, the RTL clock switch bench, the scheduler unit testbench, the top-level bench's hold runs at LANES 4 and 2, the flow through global placement, `signoff run --early` on the placed database, `make faults`, and `scripts/check_floorplan.py` |
| `make synth` ... `make finish` | the flow stages (synth, floorplan, global_place, place, tree, cts, grt, route, repair, finish); each reruns only when the content of its inputs changed |
| `make repair_swaps` | the swap step of the repair stage alone on the routed database, without a stamp (used by the layout fault `hold_swap_weakest`) |
| `make views` | the hand-off folder `build/flow/handoff`: GDS, LEF, netlist, SPEF per corner, a standalone SDC and a max and a min Liberty model per mode and corner, and a manifest that names the commit and the run given as `RUN=name` (default `unrecorded`) |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, the whole sign-off run (`--record`, which writes `runs/signoff.csv`), and the project's own checks below |
| `make scan_shift`, `make four_state`, `make clock_switch_netlist` | netlist simulations in Icarus with zero delay: scan shift through all 8 chains, four-state reset, and the rate switch |
| `make clock_switch_sdf` | the rate switch in Icarus with SDF of the routed layout at SS and FF |
| `make check_liberty` | each max and min Liberty model against the block's own timing, within 5 ps |
| `make clock_report`, `make utilization`, `make slvt_share` | sched_clk insertion, skew, trunk column arrivals, sinks on branch nets and shortest phases per mode and corner, utilization and outline, SLVT share |
| `make clock_whatif` | the clock report with trunk and macro clock buffers swapped in memory (what-ifs for the duty cycle, not layouts) |
| `make pictures` | pictures of the placement and the final layout coloured by unit, of all routing and of the clock nets |
| `make scheduler_bench` | the scheduler unit testbench, 91 runs at LANES 4 and 2 |
| `make lanes_bench` | the top-level bench's hold runs (`+test=hold_rounds`) built at LANES 4 and 2 |
| `make clock_switch`, `make model` | the RTL clock switch bench, the reference model's self-test |
| `make faults` | `signoff run --only faults`: eleven deliberate bugs in the DRR rounds and two in the counters, each of which a bench must catch, in fourteen entries since `held_keeps_round` is tried at both benches (the three layout faults run only with `--release`) |

The test command that CI runs is `make ci` (through `.ci/run`). At commit 1a915aa it passed on a fresh clone with an empty HOME in 17.2 minutes. Most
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
| `tests/` | bench vectors (`cases/`), the RTL clock switch bench, the scheduler unit testbench, the top-level bench at other lane counts (`lanes/`), the netlist simulations and the deliberate-bug faults (`faults/`) |
| `constraints/` | SDC for modes full, reduced and shift |
| `flow/` | ORFS settings and the floorplan, power grid, scan, placement, clock tree, repair after routing and views stages; `eco/` holds wire edits outside the build |
| `scripts/` | floorplan, clock, utilization, SLVT, Liberty and port budget scripts, the layer RC fit, SDF writer and pictures |
| `signoff/` | sign-off configuration, locked limits, the pending list and the frozen check's start (release 1.0's die, rows, macros and pins) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the sign-off record and the layout pictures |

## RTL freeze and late changes

The RTL was frozen at commit 0fa7a9e with the outline: a die of 359.640 x
79.920 um (28,742.4 um2) and a core of 357.480 x 77.760 um (27,797.6 um2),
sized at 4.5:1 from 53% starting utilization. Later RTL changes are late
changes on the released block. They keep release 1.0's ports, pin shapes,
pin order, outline and macro places, which the sign-off configuration's
`[frozen]` table checks against `signoff/csched_1.0_start.def` (release
1.0's die, rows, macros and pins, written by `scripts/write_frozen_start.py`
from run r13's database).

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.2 | 90c29cb | r20, r21 | Held collectives in the DRR rounds: a hold clears the deficit, a resident held at a round end is due in the new round, and a collective whose held bit clears is due in the next round (CSCHED Specification, sections 4.2.1, 4.2.2 and 4.4). The repair stage after routing checks slew and capacitance with fresh delays after each round and after the hold swaps, sends back a hold swap whose driver goes over a limit, and fails when a pin is still over one. A flop on a hold path with no data cell left to slow may take a slower flavor, and the stage fails on a hold miss. |
| 1.1 | 4b9f47b | r17, r18 | The DRR rounds (section 4.2); a flow that repeats from a clean checkout; repair of slew, capacitance and hold after routing; min Liberty models |
| 1.0 | 620753d | r13 | The first release |

Each release builds from its commit: `git checkout` it, an empty build
folder, then `make signoff RUN=name`. Release 1.0's flow has no repair after
routing, and a rebuild of it on another machine made a different layout that
failed the electrical check by 3 pins over the slew limit and 1 over its
capacitance limit, so its sign-off repeats for run r13's layout only.

The wire edits of `flow/eco/` (`route_eco.tcl` with run r11's edits in
`route_eco_r11.txt`) are not part of the build or of CI. They ran in the
repair stage at commit 620753d (release 1.0), where they found none of
their statements on run r13's layout and left them out, and no later layout
needs them.

## Closed and open

Closed in release 1.2:

- Held collectives no longer stall the DRR rounds. With four held and two
  unheld collectives the unheld ones get one turn each per round and their
  difference of grants per quantum stays within 2, whether the held ones are over the
  threshold or on an empty tree, and when their holds end (scheduler bench
  runs `starve`, top-level run `holds`, `make lanes_bench`).
- A hold clears the deficit, so the first turn after it is one quantum and
  the bound of CSCHED Specification, section 4.2.4, holds in intervals that
  begin after a hold (runs `hold_turn`, `hold_fairness`, and `holds` at
  seeds 1 to 80 at both lane counts).
- A resident released from a hold gets its first grant after the rest of
  the turn in progress and at most one further turn of each resident (runs
  `residual` and `release_wait`; 66 cycles at LANES 2, where the bench
  allows 87).
- Each of these mends is undone by a deliberate bug that a bench catches
  (`release_due_now`, `hold_keeps_deficit`, `held_keeps_round`), and two
  older faults that the mended RTL had let through (`rotation_ignores_due`,
  `newest_spent_leaves`) are caught by new order checks. `make faults`
  catches all eleven.
- Repair after routing reads slew and capacitance on fresh delays after
  every round and after the hold swaps, sends back a hold swap that puts a
  pin over a limit, and stops on any pin still over one (FLW-64) and on a
  hold miss (FLW-66). The layout fault `hold_swap_weakest` shows FLW-64 on
  run r20's routed database.
- Hold at FF: the repair stage may now slow a flop on a hold path with no
  data cell left, such as a flop that drives a context macro's `wdata_in`
  directly, and the worst hold at FF is +11.7 ps in every mode (+7.2 ps in
  release 1.1), above the aim of 10 ps.
- The release repeats from a clean checkout: run r21's databases, netlist
  and DEF are byte-equal to run r20's, and its GDS and SPEF files differ
  only in their dates.
- Checks added after the release commit: the top-level run `holds` holds
  a resident across a round end and catches `held_keeps_round`, and the
  scheduler bench checks every round end against its own bookkeeping (no
  end before a due collective's turn, none within a turn, at most one turn
  start after the last due turn) in all 91 runs, holds included.
- The top-level run `resets` ends with `rst_n` falling 0 to 16 cycles
  after the edge that takes a rejected descriptor, then 0 to 16 cycles
  after the last completion of a one-chunk collective, one reset per
  offset, and reads every counter once the drain has ended. Each must read
  0 (CSCHED Specification, section 10.1). It catches a reset left out of
  the arrival register of `DESC_REJECT_COUNT` (fault
  `reject_event_no_reset`, offset 1) or of `RETIRE_COUNT`
  (`retire_event_no_reset`, offset 11), which every run had let through.
  The CSR block's other arrival registers were probed the same way. The
  bench catches a reset left out of those of `GRANT_COUNT`,
  `TELEM_DROP_COUNT` and `CMPL_STRAY_COUNT`. Without the reset of those
  of `STATUS.DRAIN`, `STATUS.INTAKE_WAITING` and `OUTSTANDING` every run
  passes, and no output can show it: these registers load on every cycle
  outside reset, a CSR access cannot start inside reset, and an access
  captures its read data in its third stage, no earlier than the fourth
  edge after the release, by which time they have loaded three times.
  `STATUS.DRAIN`'s register also selects the stray count, whose arrival
  register is still 0 on the first edge after the release.

Open, with figures in `signoff/pending` and `runs/`:

- Floorplan utilization (`floorplan_utilization`). `make utilization`
  fails: 54.51% at the floorplan against 52.0 to 54.0%, since the outline
  stays release 1.0's, sized from 53% at the RTL freeze, and the later RTL
  adds cells.
- Fairness below quantum 8 (`drr_fairness`, review R16). With more than
  four ready collectives and turns shorter than the 5 cycles in which the
  candidate path delivers a collective, residents take early turns, and
  the difference of grants per quantum grows with the interval (59.2%
  against 61.5% for a quantum-8 collective among five of quantum 1,
  section 7.2). Within the conditions of section 4.2.4 every run stays
  within 2.
- A held collective outside the grant path (`displaced_wait`, review R14
  in part) misses the sample-to-grant limit of section 7.1 and is bounded
  by 2R + 19 plus the turns ahead of it instead (section 4.4), because five
  selects cannot watch the costs of collectives outside the path.
- Two mutant survivors that no legal input reaches (`mutant_survivors`):
  the CSR capture follows an address that the bridge holds for the whole
  access, and the merge cache's refusal count feeds a claim that never
  acts.
- Hold in mode shift: the worst sign-off hold is +2.9 ps at SS, on the
  input path from `apb_pstrb[3]` to the bridge's strobe flop, short of the
  aim of 10 ps (run r20). The APB flops are clocked about 117 ps after the
  CSR flops in shift, and the flow repairs hold only down to a margin of
  12 ps in its own timing, which read +9.33 ps here.
- Clock skew: the tree builder left one register on a branch net of the
  tree, 15.3 ps ahead of the next sink, and with it the skew at SS is
  59.0 ps against the limit of 80 ps (43.8 ps without it, run r20). The
  tree stage does not yet move such a register onto a leaf net. A trial to
  global route that does (run r22) took the skew there from 55.9 to 34.9
  ps; it needs a full layout run before it enters the flow.
- Size: 94,659 cells at synthesis against the requirements' estimate of
  50,000.
- Weaknesses of the checks: the round and order checks of the scheduler
  bench leave out a collective whose round they cannot tell from the costs
  and held bits (164 cases over the 91 runs, 38 of them in one run), do not
  see a turn that meets a hold before its first grant, and no run has a
  hold during a `grant_ready` stall; the top-level part that catches `held_keeps_round` has one hold and release,
  and catches it only while the round boundary falls after slot 0 as the
  load order gives it; `hold_swap_weakest` weakens every instance of a
  master, since no single weakened cell reaches a limit on this layout; and
  the send-back of a hold swap found nothing to send back on this layout,
  so it has run only on a small test design.
