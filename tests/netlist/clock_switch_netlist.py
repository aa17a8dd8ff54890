#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_switch_netlist.py    Rate switching and sched_clk phases on the netlist
# ----------------------------------------------------------------------------

import pathlib
import sys

import netlist_sim
from netlist_sim import CheckError

MIN_PHASE_PS = 625
PERIOD_PS = {"0": 1250, "1": 2000}
SETTLED_PERIODS = 8
STEPS = 7
REVERSALS = 2


def read_log(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or not lines[-1].startswith("END"):
        raise CheckError(f"{path}: run did not finish")
    log = {"E": [], "SETTLED": [], "ERROR": [], "REVERSE": []}
    for line in lines:
        fields = line.split()
        if fields[0] in log:
            log[fields[0]].append(fields[1:])
    return log


# ============================================================================
# Checks
# ============================================================================


# Every phase between two edges of the root, from power-up on
def check_phases(edges):
    errors = []
    phases = {"1": [], "0": []}
    for time, value in edges:
        if value not in ("0", "1"):
            errors.append(f"sched_clk is {value} at {time} ps")
    for (begin, value), (end, _) in zip(edges[1:], edges[2:]):
        if value in phases:
            phases[value].append(end - begin)
            if end - begin < MIN_PHASE_PS:
                errors.append(f"{'high' if value == '1' else 'low'} phase of {end - begin} ps at {begin} ps")
    return errors, min(phases["1"], default=None), min(phases["0"], default=None)


def check_rates(edges, settled):
    errors = []
    rises = [time for time, value in edges if value == "1"]
    rows = []
    for time, rate, step in settled:
        before = [rise for rise in rises if rise <= time][-(SETTLED_PERIODS + 1):]
        periods = sorted({b - a for a, b in zip(before, before[1:])})
        rows.append((step, rate, periods))
        if periods != [PERIOD_PS[rate]]:
            errors.append(f"{step}: sched_clk periods {periods} ps, expected {PERIOD_PS[rate]} ps")
    return errors, rows


# ============================================================================
# Main
# ============================================================================


def main():
    arguments = netlist_sim.argument_parser("clock_switch_netlist").parse_args()
    work = arguments.work.resolve()
    clock = netlist_sim.Stopwatch()

    copy = netlist_sim.prepare(arguments.netlist, work)
    netlist = netlist_sim.Netlist(copy)
    test_mux, root, flops = netlist_sim.write_query(netlist, work)
    print(f"sched_clk root {root} (test mux {test_mux}), {len(flops)} rate mux flops preset to 0")

    here = pathlib.Path(__file__).resolve().parent
    image = netlist_sim.compile_bench(here / "clock_switch_netlist_tb.sv", "clock_switch_netlist_tb", copy, work)
    log_path = work / "clock_switch_netlist.log"
    log_path.unlink(missing_ok=True)
    netlist_sim.simulate(image, [f"log={log_path}"], work / "vvp.log")
    log = read_log(log_path)

    edges = [(int(time), value) for time, value in log["E"]]
    settled = [(int(time), rate, step) for time, rate, step in log["SETTLED"]]
    errors = [" ".join(fields) for fields in log["ERROR"]]

    phase_errors, high, low = check_phases(edges)
    rate_errors, rows = check_rates(edges, settled)
    errors += phase_errors + rate_errors
    if len(rows) != STEPS or len(log["REVERSE"]) != REVERSALS:
        errors.append(f"{len(rows)} of {STEPS} switch steps and {len(log['REVERSE'])} of {REVERSALS} reversals ran")

    print(f"{'step':<28} {'rate':<8} {'period (ps)':>12}")
    for step, rate, periods in rows:
        print(f"{step:<28} {'reduced' if rate == '1' else 'full':<8} {','.join(map(str, periods)):>12}")
    print(f"switch reversed at {', '.join(fields[0] + ' ps' for fields in log['REVERSE'])}")
    print(f"{len(edges)} sched_clk edges, minimum high phase {high} ps, minimum low phase {low} ps, "
          f"limit {MIN_PHASE_PS} ps")
    print(f"run time {clock}")
    for error in errors[:20]:
        print(f"  {error}")
    print("clock switch netlist: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"clock switch netlist: FAIL\n  {error}")
        sys.exit(1)
