#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py    Unknown outputs after reset in Icarus
# ----------------------------------------------------------------------------

import pathlib
import sys

import netlist_sim
from netlist_sim import CheckError

RATES = {0: "full", 1: "reduced"}
CHUNKS = 6


def read_log(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or not lines[-1].startswith("END"):
        raise CheckError(f"{path}: run did not finish")
    fields = lines[-1].split()
    summary = dict(zip(fields[2::2], (int(value) for value in fields[3::2])))
    problems = [line for line in lines if line.startswith(("X ", "ERROR "))]
    return summary, problems


def main():
    arguments = netlist_sim.argument_parser("four_state").parse_args()
    work = arguments.work.resolve()
    clock = netlist_sim.Stopwatch()

    copy = netlist_sim.prepare(arguments.netlist, work)
    netlist = netlist_sim.Netlist(copy)
    test_mux, root, flops = netlist_sim.write_query(netlist, work)
    print(f"sched_clk root {root} (test mux {test_mux})")
    print(f"rate mux flops preset to 0: {len(flops)}")
    for flop in flops:
        print(f"  {flop}")

    here = pathlib.Path(__file__).resolve().parent
    image = netlist_sim.compile_bench(here / "four_state_tb.sv", "four_state_tb", copy, work)

    failed = False
    print(f"{'rate':<8} {'checks':>7} {'unknown':>8} {'errors':>7} {'grants':>7}  result")
    for rate, name in RATES.items():
        log = work / f"four_state_{name}.log"
        log.unlink(missing_ok=True)
        netlist_sim.simulate(image, [f"rate={rate}", f"log={log}"], work / f"vvp_{name}.log")
        summary, problems = read_log(log)
        good = not problems and summary["unknowns"] == 0 and summary["errors"] == 0 and \
            summary["grants"] >= CHUNKS and summary["checks"] > 0
        failed |= not good
        print(f"{name:<8} {summary['checks']:>7} {summary['unknowns']:>8} {summary['errors']:>7} "
              f"{summary['grants']:>7}  {'pass' if good else 'FAIL'}")
        for problem in problems[:10]:
            print(f"  {problem}")

    print(f"run time {clock}")
    print("four-state: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four-state: FAIL\n  {error}")
        sys.exit(1)
