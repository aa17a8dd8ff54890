#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lanes_bench.py    Top-level bench runs at each lane count
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

RUN_SECONDS = 300

LANES = (4, 2)

# The sign-off bench runs at the design's default of two lanes only
RUNS = [
    "+test=hold_rounds",
]

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------


def build(rtl, work, lanes, threads):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    sources = [ROOT / "tests" / "clock_switch" / "kit_cells.sv"]
    sources += [ROOT / "sim" / f"{name}.sv" for name in design["macros"]]
    sources += [rtl / pathlib.Path(name).name for name in design["files"]]
    sources += [ROOT / name for name in bench["files"]]
    folder = work / f"obj_lanes{lanes}"
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads),
        "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
        f"-DCSCHED_TB_LANES={lanes}", "--top-module", bench["top"], "-Mdir", str(folder),
    ] + [str(source) for source in sources]
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"build_lanes{lanes}.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        return None
    return folder / f"V{bench['top']}"


def simulate(images, work, index, lanes, run):
    log = work / f"run_{index:02d}_lanes{lanes}.log"
    period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    command = [str(images[lanes])] + run.split() + [f"+period_ns={period}"]
    try:
        with log.open("w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return "FAIL", "time-out", log
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if failures:
        return "FAIL", failures[0], log
    if errors:
        return "FAIL", errors[0], log
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "FAIL", "no BENCH PASS line", log
    return "PASS", "", log


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Top-level bench at each lane count")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "lanes_bench")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--lanes", type=int, action="append", help="lane count to run (repeatable)")
    parser.add_argument("--only", help="run only the runs whose plusargs contain this text")
    options = parser.parse_args()

    work = options.build.resolve()
    counts = options.lanes or list(LANES)
    runs = [(lanes, run) for lanes in counts for run in RUNS if options.only is None or options.only in run]
    if not runs:
        print("LANES BENCH FAIL: no run selected")
        return 1

    images = {}
    for lanes in counts:
        images[lanes] = build(options.rtl.resolve(), work, lanes, options.threads)
        if images[lanes] is None:
            print(f"LANES BENCH FAIL: build at LANES {lanes} failed")
            return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = list(pool.map(lambda item: simulate(images, work, item[0], *item[1]), enumerate(runs)))

    failed = []
    for (lanes, run), (status, detail, log) in zip(runs, results):
        print(f"{status:4}  lanes={lanes} {run:40}  {detail}")
        if status != "PASS":
            print(f"      log: {log}")
            failed.append(f"lanes={lanes} {run}")

    if failed:
        print(f"LANES BENCH FAIL: {len(failed)} of {len(runs)} runs failed")
        for run in failed:
            print(f"  failed: {run}")
        return 1
    print(f"LANES BENCH PASS: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
