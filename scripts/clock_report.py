#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report.py    sched_clk reports in both modes at both corners
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

from flow_settings import ROOT, fail, resolve

MODES = ("full", "reduced")
CORNERS = ("slow", "fast")
FLOW_SETTINGS = ("SLOW_LIB_FILES", "FAST_LIB_FILES", "PLATFORM_DIR")
THREADS = 3
RESULT = re.compile(r"^RESULT (\w+) (\w+) insertion ([-\d.]+) skew ([-\d.]+) "
                    r"sinks (\d+) unreached (\d+) (PASS|FAIL)$", re.MULTILINE)
PHASES = re.compile(r"^PHASES (\w+) (\w+) high ([-\d.]+) low ([-\d.]+)$", re.MULTILINE)


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
parser.add_argument("--out", required=True, help="combined report")
parser.add_argument("--swap", action="append", default=[], metavar="PATTERN=MASTER",
                    help="what-if: time with the masters of matching instances swapped in memory")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    fail(f"cannot read {arguments.database}")
spefs = {}
for item in arguments.spef:
    corner, _, path = item.partition("=")
    if corner not in CORNERS or not path:
        fail(f"--spef {item} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
    spefs[corner] = os.path.abspath(path)
swaps = []
for item in arguments.swap:
    pattern, _, master = item.partition("=")
    if not pattern or not master:
        fail(f"--swap {item} is not PATTERN=MASTER")
    swaps += [pattern, master]

# ============================================================================
# Sessions
# ============================================================================

# One corner and one mode per session, because a generated clock's latency
# mixes the corners when several are loaded
environment = dict(os.environ, **resolve(FLOW_SETTINGS))
work = os.path.splitext(os.path.abspath(arguments.out))[0]
os.makedirs(work, exist_ok=True)

rows = []
tables = []
for mode in MODES:
    for corner in CORNERS:
        stem = os.path.join(work, f"{mode}_{corner}")
        for stale in (stem + ".rpt", stem + ".log"):
            if os.path.exists(stale):
                os.remove(stale)
        session = dict(environment, CLOCK_MODE=mode, CLOCK_CORNER=corner,
                       CLOCK_ODB=os.path.abspath(arguments.database),
                       CLOCK_SPEF=spefs.get(corner, ""), CLOCK_REPORT=stem + ".rpt",
                       CLOCK_SWAPS=" ".join(swaps))
        with open(stem + ".log", "w") as log:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                                  os.path.join(ROOT, "scripts", "clock_report.tcl")],
                                 env=session, stdout=log, stderr=subprocess.STDOUT, cwd=work)
        with open(stem + ".log") as log:
            output = log.read()
        found = [match for match in RESULT.finditer(output) if match.group(1, 2) == (mode, corner)]
        phases = [match for match in PHASES.finditer(output) if match.group(1, 2) == (mode, corner)]
        if len(found) != 1 or len(phases) != 1 or not os.path.exists(stem + ".rpt"):
            reason = re.findall(r"^(?:FAIL |\[ERROR )(.*)$", output, re.MULTILINE)
            rows.append((mode, corner, "-", "-", "-", "-", "-", "FAIL", reason[-1] if reason else "no result"))
            continue
        insertion, skew, sinks, unreached, verdict = found[0].group(3, 4, 5, 6, 7)
        high, low = phases[0].group(3, 4)
        if verdict == "PASS" and run.returncode:
            verdict = "FAIL"
        rows.append((mode, corner, insertion, skew, high, low, sinks, verdict, f"{unreached} unreached"))
        with open(stem + ".rpt") as table:
            tables.append(table.read())

# ============================================================================
# Summary
# ============================================================================

lines = [f"sched_clk from the mux inputs, {os.path.basename(arguments.database)}, "
         "limits 350 ps insertion and 80 ps skew"]
if swaps:
    lines.append("WHAT-IF, not a layout: masters swapped in memory, "
                 + ", ".join(f"{p} to {m}" for p, m in zip(swaps[::2], swaps[1::2])))
lines += ["The shortest high and low phases at the sinks are static timing figures for",
          "information; the timed rate switch simulation judges the phase requirement.", ""]
lines.append(f"{'mode':<8} {'corner':<6} {'insertion ps':>12} {'skew ps':>9} {'high ps':>8} {'low ps':>7} "
             f"{'sinks':>6}  {'verdict':<7} note")
for mode, corner, insertion, skew, high, low, sinks, verdict, note in rows:
    lines.append(f"{mode:<8} {corner:<6} {insertion:>12} {skew:>9} {high:>8} {low:>7} {sinks:>6}  {verdict:<7} {note}")
passed = len(rows) == len(MODES) * len(CORNERS) and all(row[7] == "PASS" for row in rows)
lines += ["", f"clock report {'PASS' if passed else 'FAIL'}"]
summary = "\n".join(lines)
print(summary)

with open(arguments.out, "w") as report:
    report.write(summary + "\n\n" + "\n\n".join(tables) + "\n")
sys.exit(0 if passed else 1)
