#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_early_shift.py    Deliberate test bug in a min timing model
# ----------------------------------------------------------------------------

# Moves the early rising clock-to-output of one pin 10 ps later, which the
# Liberty check must report against the block's own timing.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", help="min Liberty model, changed in place")
parser.add_argument("--pin", default="apb_pready")
parser.add_argument("--shift", type=float, default=10.0, help="ps")
arguments = parser.parse_args()

with open(arguments.model) as handle:
    lines = handle.read().split("\n")

pin = ""
kind = ""
table = ""
moved = 0
for number, line in enumerate(lines):
    if found := re.match(r'\s*pin\("([^"]+)"\)', line):
        pin, kind = found.group(1), ""
    elif found := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
        kind = found.group(1)
    elif found := re.match(r"\s*(\w+)\(\w*\)\s*\{", line):
        table = found.group(1)
    elif (found := re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)) and \
            (pin, kind, table) == (arguments.pin, "rising_edge", "cell_rise"):
        values = ",".join(f"{float(value) + arguments.shift:.5f}" for value in found.group(2).split(","))
        lines[number] = found.group(1) + values + found.group(3)
        moved += 1

if moved != 1:
    print(f"FAIL {arguments.model} has {moved} rising clock-to-output tables on pin {arguments.pin}, not one")
    sys.exit(1)
with open(arguments.model, "w") as handle:
    handle.write("\n".join(lines))
print(f"{arguments.pin} rising clock-to-output moved {arguments.shift:+.1f} ps in {arguments.model}")
