#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_budgets.py    Worst port slack per interface from sign-off
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import os
import sys

# ============================================================================
# Interfaces
# ============================================================================

# Every port that is not a clock must fall in exactly one interface. The
# asynchronous pins are bounded from the pin and have their hold check cut.
INTERFACES = [
    ("telemetry", ["telem_*"], ("max", "min")),
    ("completions", ["cmpl*"], ("max", "min")),
    ("grants", ["grant_*"], ("max", "min")),
    ("descriptors", ["desc_*"], ("max", "min")),
    ("apb", ["apb_*"], ("max", "min")),
    ("scan data", ["scan_in*", "scan_out*"], ("max", "min")),
    ("test controls", ["scan_en", "test_mode"], ("max", "min")),
    ("asynchronous", ["rst_n", "presetn", "rate_sel"], ("max",)),
]

# Sign-off keeps the worst path of each endpoint only. In shift the bridge
# registers hold their value through their own enable loop, and that loop is
# the worst hold path at every one of their D pins, so no APB input path is
# kept. The cell then says so instead of failing.
MASKED = {
    ("apb", "in", "shift", "min"): "every APB input endpoint has a worse hold path from its own register",
}

CLOCK_PORTS = ["clk_full", "clk_reduced", "pclk", "scan_clk"]

SIDES = {"max": "setup", "min": "hold"}

# Record kinds that sta.tsv holds besides those read here
OTHER_KINDS = {
    "sdc", "call", "cell", "cell_arc", "width", "clock", "derived", "loaded", "nearest", "origin",
    "reference", "worst", "register", "sink", "macro_pin", "pad", "diode", "warning", "included",
    "unannotated", "no_view", "pin_latency",
}


class InputError(Exception):
    pass


def interface_of(port):
    found = [name for name, patterns, _ in INTERFACES if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
    if len(found) != 1:
        raise InputError(f"port {port} matches {len(found)} interfaces")
    return found[0]


# ============================================================================
# Sign-off folder
# ============================================================================

def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    try:
        items = report["checks"]["slack"]["items"]
        figures = report["checks"]["slack"]["figures"]
    except (KeyError, TypeError):
        raise InputError(f"{path} has no slack check")
    runs = []
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) == 3 and parts[0] == "setup" and (parts[1], parts[2]) not in runs:
            runs.append((parts[1], parts[2]))
    if not runs:
        raise InputError(f"{path} lists no setup/MODE/CORNER item")
    return runs, figures


def parse_float(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite slack")
    return value


def read_facts(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    ports = {}
    slacks = []
    worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if ended:
                raise InputError(f"{where}: data after the end record")
            if not line.endswith("\n"):
                raise InputError(f"{where}: line is cut short")
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "bidirect", "tristate") \
                        or any(flag not in ("0", "1") for flag in fields[3:6]):
                    raise InputError(f"{where}: cannot parse port record")
                ports[fields[1]] = {
                    "direction": fields[2],
                    "constant": fields[4] == "1",
                    "clock": fields[5] == "1",
                    "connected": len(fields) > 6,
                }
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1"):
                    raise InputError(f"{where}: cannot parse slack record")
                slacks.append((fields[1], parse_float(fields[4], where), fields[5], fields[6], fields[3] == "1"))
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in SIDES:
                    raise InputError(f"{where}: cannot parse worst record")
                worst[fields[1]] = parse_float(fields[2], where)
            elif kind == "end":
                ended = True
            elif kind not in OTHER_KINDS:
                raise InputError(f"{where}: unknown record '{kind}'")
    if not ended:
        raise InputError(f"{path} has no end record, so it was cut short")
    if not ports:
        raise InputError(f"{path} has no port records")
    if not slacks:
        raise InputError(f"{path} has no slack records")
    return ports, slacks, worst


# ============================================================================
# Worst slack per interface
# ============================================================================

def interface_slacks(ports, slacks):
    groups = {}
    for port, facts in ports.items():
        if facts["clock"] or any(fnmatch.fnmatchcase(port, p) for p in CLOCK_PORTS):
            continue
        direction = "in" if facts["direction"] == "input" else "out"
        groups.setdefault((interface_of(port), direction), []).append(port)

    worst = {}
    timed = {}
    for side, slack, endpoint, startpoint, endpoint_is_port in slacks:
        for port, is_end in ((startpoint, False), (endpoint, True)):
            if port not in ports or (is_end and not endpoint_is_port):
                continue
            if ports[port]["clock"]:
                continue
            direction = "in" if ports[port]["direction"] == "input" else "out"
            key = (interface_of(port), direction)
            timed.setdefault(key, set()).add(port)
            if key + (side,) not in worst or slack < worst[key + (side,)][0]:
                worst[key + (side,)] = (slack, port)
    return groups, worst, timed


def run_table(folder, runs, figures):
    cells = {}
    rows = set()
    for mode, corner in runs:
        path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        ports, slacks, worst_lines = read_facts(path)

        # The records must hold the worst slack that the report published
        for side, word in SIDES.items():
            records = [s[1] for s in slacks if s[0] == side]
            if not records:
                raise InputError(f"{path} has no {word} slack records")
            if side not in worst_lines or abs(worst_lines[side] - min(records)) > 1e-6:
                raise InputError(f"{path}: the worst {word} record differs from its worst line")
            figure = figures.get(f"{word}_slack_{mode}_{corner}_ns")
            if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
                raise InputError(f"report.json has no figure {word}_slack_{mode}_{corner}_ns")
            if abs(figure["value"] - min(records)) > 1e-6:
                raise InputError(f"{path}: worst {word} slack {min(records)} differs from the report's {figure['value']}")

        groups, worst, timed = interface_slacks(ports, slacks)
        for key, members in groups.items():
            rows.add(key + (mode,))
            live = [p for p in members if ports[p]["connected"] and not ports[p]["constant"]]
            checks = next(c for name, _, c in INTERFACES if name == key[0])
            for side in SIDES:
                if key + (side,) in worst:
                    cells[key + (mode, corner, side)] = worst[key + (side,)]
                elif not live:
                    cells[key + (mode, corner, side)] = "constant"
                elif side not in checks:
                    cells[key + (mode, corner, side)] = "no check"
                elif key + (mode, side) in MASKED:
                    cells[key + (mode, corner, side)] = "masked"
                    cells.setdefault("masked", set()).add(key + (mode, side))
                else:
                    raise InputError(f"{mode}/{corner}: {key[0]} {key[1]}puts have {len(live)} live ports"
                                     f" and no {SIDES[side]} path")
            cells[key + (mode, corner, "ports")] = (len(timed.get(key, ())), len(members))
    return rows, cells


# ============================================================================
# Output
# ============================================================================

def cell_text(value):
    if isinstance(value, str):
        return value
    return f"{value[0]:.3f}"


def table(runs, rows, cells):
    modes = []
    corners = []
    for mode, corner in runs:
        if mode not in modes:
            modes.append(mode)
        if corner not in corners:
            corners.append(corner)
    order = [name for name, _, _ in INTERFACES]
    header = ["Interface", "Mode", "Ports timed"]
    for corner in corners:
        header += [f"{corner} setup", f"{corner} hold"]
    body = []
    for interface, direction, mode in sorted(rows, key=lambda r: (order.index(r[0]), r[1], modes.index(r[2]))):
        key = (interface, direction, mode)
        counts = [cells[key + (c, "ports")] for c in corners if key + (c, "ports") in cells]
        timed = max(n for n, _ in counts)
        line = [f"{interface} {direction}", mode, f"{timed}/{counts[0][1]}"]
        for corner in corners:
            for side in SIDES:
                line.append(cell_text(cells[key + (corner, side)]) if key + (corner, side) in cells else "not run")
        body.append(line)
    return header, body


def markdown(header, body):
    widths = [max(len(r[i]) for r in [header] + body) for i in range(len(header))]
    lines = ["| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |"]
    lines.append("|" + "|".join(":" + "-" * (w + 1) if i < 2 else "-" * (w + 1) + ":" for i, w in enumerate(widths)) + "|")
    for row in body:
        lines.append("| " + " | ".join(c.ljust(w) if i < 2 else c.rjust(w) for i, (c, w) in enumerate(zip(row, widths))) + " |")
    return "\n".join(lines)


def restructured(header, body, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst port slack per interface, mode and corner (ns).")
    parser.add_argument("folder", help="sign-off output folder, holding report.json and timing/")
    parser.add_argument("--format", choices=("md", "rst"), default="rst")
    args = parser.parse_args()
    try:
        runs, figures = read_report(args.folder)
        rows, cells = run_table(args.folder, runs, figures)
    except InputError as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        return 1
    header, body = table(runs, rows, cells)
    if args.format == "md":
        print(markdown(header, body))
    else:
        print(restructured(header, body, "Worst port slack (ns) per interface"))
    for interface, direction, mode, side in sorted(cells.get("masked", ())):
        print(f"\nmasked: {interface} {direction}puts, {mode} {SIDES[side]}: {MASKED[(interface, direction, mode, side)]}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
