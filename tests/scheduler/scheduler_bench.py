#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scheduler_bench.py    Build and run the scheduler unit testbench
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

RTL_FILES = [
    "csched_scheduler.sv",
    "csched_desc_intake.sv",
    "csched_pick.sv",
    "csched_arbiter.sv",
    "csched_grant_loop.sv",
    "csched_grant_skid.sv",
    "csched_collective_state.sv",
    "csched_tree_select.sv",
    "csched_context_table.sv",
    "csched_ack_merge.sv",
    "csched_regfile_64x64.sv",
]

RUN_SECONDS = 600

# Refresh times of R = 4 and R = 8 cycles; a run names its lanes or takes 4
LANES = (4, 2)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def run_list():
    runs = []
    for quantum in (1, 8):
        for count in (1, 2, 4, 5, 6):
            for spread in (0, 1):
                runs.append(f"test=rate count={count} quantum={quantum} spread={spread} total=3000")
    runs += [
        "test=shares count=4 quantum=1",
        "test=shares count=4 quantum=2",
        "test=shares count=3 quantum=8",
        "test=shares count=6 quantum=8",
        "test=newcomers",
        "test=release",
        "lanes=2 test=release",
        "test=residual",
        "lanes=2 test=residual",
        "test=mix count=5 quantum=1",
        "test=mix count=5 quantum=8",
        "test=mix count=5 quantum=1 last=8",
        "test=mix count=6 quantum=1 last=8",
        "test=mix count=7 quantum=1",
        "test=holds count=6",
        "test=holds count=12",
        "test=holds count=6 verilator+seed+9",
        "test=holds count=6 verilator+seed+18",
        "test=seven_held",
        "test=empty",
        "test=backpressure",
        "test=reload",
        "test=drain",
        "test=late",
    ]
    # Fairness under the bound's conditions: equal and wide quanta of at
    # least 8 above four collectives, any quanta up to four
    for count in (5, 6, 7, 8, 16, 64, 256):
        runs.append(f"test=mix count={count} quantum=8 rounds=4")
        runs.append(f"test=mix count={count} quanta=wide rounds=3")
    runs.append("test=mix count=4 quanta=low rounds=3")
    # Quanta below 8 above four collectives, measured without a bound
    for count in (5, 16, 256):
        runs.append(f"test=mix count={count} quanta=low rounds=3")
    for count in (8, 40, 256):
        for seed in (1, 2, 3):
            runs.append(f"test=stress count={count} verilator+seed+{seed}")
    # Holds in the DRR rounds
    for lanes in ("", "lanes=2 "):
        for hold in ("threshold", "empty"):
            runs.append(f"{lanes}test=starve hold={hold}")
            runs.append(f"{lanes}test=starve hold={hold} release=1")
        runs.append(f"{lanes}test=hold_turn")
        runs.append(f"{lanes}test=hold_fairness")
        runs.append(f"{lanes}test=release_wait")
    # Rotation order and the displacement of the longest-resident spent
    # collective, above four ready collectives at quantum 1
    for lanes in ("", "lanes=2 "):
        runs.append(f"{lanes}test=rotation count=6 quantum=1 total=300")
        runs.append(f"{lanes}test=displacement count=5 quantum=1 total=900")
        runs.append(f"{lanes}test=displacement count=7 quantum=1 total=900")
    return runs


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------


def build(rtl, work, lanes, threads):
    work.mkdir(parents=True, exist_ok=True)
    sources = [HERE / "scheduler_tb.sv"]
    sources += [rtl / name for name in RTL_FILES]
    sources += [ROOT / "sim" / "fakeregfile_64x64.sv"]
    folder = work / f"obj_lanes{lanes}"
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-GLANES={lanes}",
        "--top-module", "scheduler_tb", "-Mdir", str(folder),
    ] + [str(source) for source in sources]
    log = work / f"build_lanes{lanes}.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        return None
    return folder / "Vscheduler_tb"


def simulate(images, work, index, run):
    arguments = [word for word in run.split() if not word.startswith("lanes=")]
    lanes = [int(word.split("=")[1]) for word in run.split() if word.startswith("lanes=")] or [4]
    log = work / f"run_{index:02d}.log"
    command = [str(images[lanes[0]])] + ["+" + argument for argument in arguments]
    try:
        with log.open("w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return "FAIL", "time-out", log
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    figures = [line[len("FIGURE "):] for line in lines if line.startswith("FIGURE ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    if len(verdict) != 1:
        return "FAIL", "no verdict line", log
    status = verdict[0].split()[0]

    # First line of each failed check, told apart by its text without figures
    checks = {}
    for line in errors:
        checks.setdefault(re.sub(r"-?\d+", "N", line), line)
    return status, "\n        ".join(list(checks.values()) + figures), log


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Scheduler unit testbench")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scheduler_bench")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--only", help="run only the runs whose arguments contain this text")
    parser.add_argument("--skip", action="append", default=[],
                        help="leave out the runs whose arguments contain this text (repeatable)")
    options = parser.parse_args()

    work = options.build.resolve()
    images = {}
    for lanes in LANES:
        images[lanes] = build(options.rtl.resolve(), work, lanes, options.threads)
        if images[lanes] is None:
            print(f"SCHEDULER BENCH FAIL: build at LANES {lanes} failed")
            return 1

    runs = [run for run in run_list()
            if (options.only is None or options.only in run) and not any(text in run for text in options.skip)]
    if not runs:
        print("SCHEDULER BENCH FAIL: no run selected")
        return 1

    # Each simulation is one thread
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = list(pool.map(lambda item: simulate(images, work, *item), enumerate(runs)))

    failures = 0
    failed = []
    for run, (status, detail, log) in zip(runs, results):
        print(f"{status:4}  {run:48}  {detail}")
        if status != "PASS":
            failures += 1
            print(f"      log: {log}")
            failed.append(run)

    if failures:
        print(f"SCHEDULER BENCH FAIL: {failures} of {len(runs)} runs failed")
        for run in failed:
            print(f"  failed: {run}")
        return 1
    print(f"SCHEDULER BENCH PASS: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
