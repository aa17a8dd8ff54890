#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_switch_runt.py    Deliberate test bug: full request ignores reduced enable
# ----------------------------------------------------------------------------

# The gate that forms u_clocking.full_wanted loses its reduced_enable input,
# which is tied low instead. The full gate then opens while the reduced gate
# still runs, and the rate OR merges both clocks into runts.

import argparse
import pathlib
import re
import sys

NETLIST = pathlib.Path("build/flow/results/asap7/csched/base/6_final.v")
WANTED = r"\u_clocking.full_wanted "
ENABLE = r"\u_clocking.reduced_enable "


def main():
    options = argparse.ArgumentParser()
    options.add_argument("netlist", nargs="?", type=pathlib.Path, default=NETLIST)
    arguments = options.parse_args()
    text = arguments.netlist.read_text()
    statements = text.split(";")

    ties = [re.search(r"\.L\((\w+)\)", statement) for statement in statements
            if re.match(r"\s*TIELO\w*\s", statement)]
    ties = [match.group(1) for match in ties if match]
    drivers = [index for index, statement in enumerate(statements)
               if re.search(r"\.Y\(" + re.escape(WANTED) + r"\)", statement)]
    if not ties or len(drivers) != 1:
        sys.exit(f"{arguments.netlist}: {len(ties)} TIELO nets and {len(drivers)} drivers of {WANTED.strip()}")

    statement = statements[drivers[0]]
    damaged, count = re.subn(r"\((" + re.escape(ENABLE) + r")\)", f"({ties[0]})", statement)
    if count != 1:
        sys.exit(f"{arguments.netlist}: the driver of {WANTED.strip()} does not read {ENABLE.strip()}")
    statements[drivers[0]] = damaged
    arguments.netlist.write_text(";".join(statements))
    print(f"{arguments.netlist}: {WANTED.strip()} no longer waits for {ENABLE.strip()}, tied to {ties[0]}")
    print(damaged.strip())


if __name__ == "__main__":
    main()
