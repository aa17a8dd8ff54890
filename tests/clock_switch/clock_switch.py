#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_switch.py    Rate mux switching run and phase check
# ----------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

MIN_PHASE_PS = 625
PERIOD_PS = {"0": 1250, "1": 2000}
STABLE_CHECK_PS = 150000
TAIL_PS = 30000

RTL_FILES = [
    "csched_clocking.sv",
    "csched_sync.sv",
    "csched_reset_sync.sv",
    "csched_clock_gate.sv",
    "csched_clock_or.sv",
    "csched_clock_mux.sv",
]

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------


def build(rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    image = work / "clock_switch.vvp"
    sources = [HERE / "kit_cells.sv", HERE / "clock_switch_tb.sv"]
    sources += [rtl / name for name in RTL_FILES]
    command = ["iverilog", "-g2012", "-o", str(image)] + [str(s) for s in sources]
    subprocess.run(command, check=True)
    return image


def simulate(image, work, seed):
    log = work / f"seed_{seed}.log"
    command = ["vvp", "-n", str(image), f"+seed={seed}", f"+log={log}"]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return log


# ----------------------------------------------------------------------------
# Phase and rate check
# ----------------------------------------------------------------------------


def read_log(log):
    edges = []
    rates = []
    overlaps = []
    settled = None
    end = None
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[0] == "E":
            edges.append((int(fields[1]), fields[2]))
        elif fields[0] == "R":
            rates.append((int(fields[1]), fields[2]))
        elif fields[0] == "BOTH":
            overlaps.append(int(fields[1]))
        elif fields[0] == "SETTLED":
            settled = int(fields[1])
        elif fields[0] == "END":
            end = int(fields[1])
    if settled is None or end is None:
        raise ValueError(f"{log}: run did not finish")
    return edges, rates, overlaps, settled, end


def check(log):
    edges, rates, overlaps, settled, end = read_log(log)
    errors = []
    phases = {"1": [], "0": []}

    # Both gate enables high, even where the merged phases happen to be legal
    for time in overlaps:
        if time >= settled:
            errors.append(f"both gates enabled at {time} ps")

    # Every phase after the settling window
    late = [(time, value) for time, value in edges if time >= settled]
    for time, value in late:
        if value not in ("0", "1"):
            errors.append(f"sched_clk is {value} at {time} ps")
    for (start, value), (stop, _) in zip(late, late[1:]):
        if value in phases:
            phases[value].append(stop - start)
            if stop - start < MIN_PHASE_PS:
                errors.append(f"{'high' if value == '1' else 'low'} phase of {stop - start} ps at {start} ps")

    # The selected rate must be running at the end of every long stable interval
    rises = [time for time, value in late if value == "1"]
    boundaries = [time for time, _ in rates] + [end]
    longest_switch = 0
    for (start, value), stop in zip(rates, boundaries[1:]):
        if stop - start < STABLE_CHECK_PS or start < settled:
            continue
        inside = [time for time in rises if start <= time < stop]
        periods = [b - a for a, b in zip(inside, inside[1:])]
        tail = [b - a for a, b in zip(inside, inside[1:]) if a >= stop - TAIL_PS]
        if not tail or any(period != PERIOD_PS[value] for period in tail):
            errors.append(f"rate_sel {value} from {start} ps: sched_clk not at {PERIOD_PS[value]} ps period")
            continue
        first_good = len(periods)
        while first_good > 0 and periods[first_good - 1] == PERIOD_PS[value]:
            first_good -= 1
        longest_switch = max(longest_switch, inside[first_good] - start)

    minimum_high = min(phases["1"], default=None)
    minimum_low = min(phases["0"], default=None)
    return errors, minimum_high, minimum_low, longest_switch


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "clock_switch")
    parser.add_argument("--seeds", type=int, default=20)
    arguments = parser.parse_args()

    image = build(arguments.rtl.resolve(), arguments.work.resolve())

    passed = 0
    failed = 0
    overall_high = None
    overall_low = None
    overall_switch = 0
    for seed in range(1, arguments.seeds + 1):
        log = simulate(image, arguments.work.resolve(), seed)
        errors, high, low, switch = check(log)
        print(f"seed {seed:3d}  min high {high} ps  min low {low} ps  longest switch {switch / 1000:.1f} ns")
        for error in errors[:5]:
            print(f"    {error}")
        if errors:
            failed += 1
        else:
            passed += 1
        if high is not None:
            overall_high = high if overall_high is None else min(overall_high, high)
        if low is not None:
            overall_low = low if overall_low is None else min(overall_low, low)
        overall_switch = max(overall_switch, switch)

    print(f"minimum high phase {overall_high} ps, minimum low phase {overall_low} ps, limit {MIN_PHASE_PS} ps")
    print(f"longest switch {overall_switch / 1000:.1f} ns")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
