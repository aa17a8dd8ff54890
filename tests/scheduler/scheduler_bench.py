#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scheduler_bench.py    Build and run the scheduler unit testbench
# ----------------------------------------------------------------------------

import argparse
import pathlib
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
        "test=residual",
        "test=mix count=5 quantum=1",
        "test=mix count=5 quantum=8",
        "test=mix count=5 quantum=1 last=8",
        "test=mix count=6 quantum=1 last=8",
        "test=mix count=7 quantum=1",
        "test=holds count=6",
        "test=holds count=12",
        "test=seven_held",
        "test=empty",
        "test=backpressure",
        "test=reload",
        "test=drain",
        "test=late",
    ]
    for count in (8, 40, 256):
        for seed in (1, 2, 3):
            runs.append(f"test=stress count={count} verilator+seed+{seed}")
    return runs


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------


def build(rtl, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    sources = [HERE / "scheduler_tb.sv"]
    sources += [rtl / name for name in RTL_FILES]
    sources += [ROOT / "sim" / "fakeregfile_64x64.sv"]
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "scheduler_tb", "-Mdir", str(work / "obj"),
    ] + [str(source) for source in sources]
    log = work / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        return None
    return work / "obj" / "Vscheduler_tb"


def simulate(image, work, index, arguments):
    log = work / f"run_{index:02d}.log"
    command = [str(image)] + ["+" + argument for argument in arguments.split()]
    try:
        with log.open("w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return "FAIL", "time-out", log
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    figures = [line for line in lines if line.startswith("FIGURE ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    if len(verdict) != 1:
        return "FAIL", "no verdict line", log
    status = verdict[0].split()[0]
    detail = errors[0] if errors else (figures[0] if figures else "")
    return status, detail, log


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Scheduler unit testbench")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scheduler_bench")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--only", help="run only the runs whose arguments contain this text")
    options = parser.parse_args()

    image = build(options.rtl.resolve(), options.build.resolve(), options.threads)
    if image is None:
        print("SCHEDULER BENCH FAIL: build failed")
        return 1

    runs = [run for run in run_list() if options.only is None or options.only in run]
    if not runs:
        print("SCHEDULER BENCH FAIL: no run selected")
        return 1

    failures = 0
    for index, arguments in enumerate(runs):
        status, detail, log = simulate(image, options.build.resolve(), index, arguments)
        if status != "PASS":
            failures += 1
        print(f"{status:4}  {arguments:48}  {detail}")
        if status != "PASS":
            print(f"      log: {log}")

    if failures:
        print(f"SCHEDULER BENCH FAIL: {failures} of {len(runs)} runs failed")
        return 1
    print(f"SCHEDULER BENCH PASS: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
