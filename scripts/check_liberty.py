#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py    Liberty views against the block's own timing
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

from flow_settings import ROOT, fail, resolve

DESIGN = "csched"
MODES = ("full", "reduced", "shift")
CORNERS = ("slow", "fast")
FLOW_SETTINGS = ("SLOW_LIB_FILES", "FAST_LIB_FILES")
ANALYSES = {"max": "", "min": "_min"}
TOLERANCE_PS = 5.0
SDC_SLACK_PS = 1.0


class CheckError(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise CheckError(f"{os.path.basename(path)}: expected '{token}', found '{found}'")
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            words = []
            while tokens[position] != ";":
                words.append(unquote(tokens[position]))
                position += 1
            position += 1
            parent.attributes[name] = " ".join(words)
            return
        expect("(")
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(arguments)

    top = Group("file", [])
    try:
        while position < len(tokens):
            statement(top)
    except IndexError:
        raise CheckError(f"{os.path.basename(path)} ends inside a group")
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{os.path.basename(path)} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


# A table of a timing group as a function of the load in fF, or a constant
def table_function(library, table):
    values = numbers(table.complex.get("values", [[]])[0])
    template = table.name()
    if template == "scalar":
        if len(values) != 1:
            raise CheckError(f"scalar table with {len(values)} values")
        return lambda load: values[0]
    templates = {group.name(): group for group in library.groups if group.kind == "lu_table_template"}
    if template not in templates:
        raise CheckError(f"no template {template}")
    variable = templates[template].attributes.get("variable_1", "")
    if variable != "total_output_net_capacitance" or "variable_2" in templates[template].attributes:
        raise CheckError(f"template {template} on {variable} is not read by this check")
    index_source = table if "index_1" in table.complex else templates[template]
    index = numbers(index_source.complex["index_1"][0])
    if len(index) != len(values) or len(index) < 2:
        raise CheckError(f"table on {template} has {len(index)} indices and {len(values)} values")

    def interpolate(load):
        segment = 0
        while segment < len(index) - 2 and load > index[segment + 1]:
            segment += 1
        low, high = index[segment], index[segment + 1]
        return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)
    return interpolate


# {pin: [(related pin, timing type, {rise: f, fall: f})]} and {pin: capacitance}
def liberty_arcs(path):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{os.path.basename(path)} time unit is {library.attributes.get('time_unit')}, not 1ps")
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if [word.strip() for word in load_unit] != ["1", "fF"]:
        raise CheckError(f"{os.path.basename(path)} load unit is {load_unit}, not 1 fF")
    cells = [cell for cell in library.groups if cell.kind == "cell" and cell.name() == DESIGN]
    if len(cells) != 1:
        raise CheckError(f"{os.path.basename(path)} has no cell {DESIGN}")
    arcs = {}
    capacitances = {}
    for pin in cells[0].walk("pin"):
        found = arcs.setdefault(pin.name(), [])
        capacitances[pin.name()] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            tables = {}
            for group in timing.groups:
                for transition in ("rise", "fall"):
                    if group.kind in (f"{transition}_constraint", f"cell_{transition}"):
                        try:
                            tables[transition] = table_function(library, group)
                        except CheckError as error:
                            raise CheckError(f"{os.path.basename(path)} pin {pin.name()} {kind}: {error}")
            found.append((timing.attributes.get("related_pin", ""), kind, tables))
    return arcs, capacitances


# ============================================================================
# Own timing
# ============================================================================

def run_session(environment, libraries, database, spef, sdc, stem, paths):
    table = stem + ".tsv"
    for stale in (table, stem + ".log"):
        if os.path.exists(stale):
            os.remove(stale)
    session = dict(environment, CHECK_LIBRARIES=libraries, CHECK_ODB=database, CHECK_SPEF=spef,
                   CHECK_SDC=sdc, CHECK_TABLE=table, CHECK_PATHS="1" if paths else "0")
    with open(stem + ".log", "w") as log:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                              os.path.join(ROOT, "scripts", "check_liberty.tcl")],
                             env=session, stdout=log, stderr=subprocess.STDOUT, cwd=os.path.dirname(stem))
    if run.returncode or not os.path.exists(table):
        with open(stem + ".log") as log:
            reasons = re.findall(r"^(?:FAIL |\[ERROR |Error: )(.*)$", log.read(), re.MULTILINE)
        raise CheckError(f"{os.path.basename(sdc)}: {reasons[-1] if reasons else 'session ended without a table'}")
    return read_table(table)


# The mode SDC with every input driven by the transition that its driving
# cell gives, as in the model, which has no drivers
def transition_sdc(mode_sdc, slews, path):
    groups = {}
    for (port, side, transition), slew in sorted(slews.items()):
        groups.setdefault((transition, side, f"{slew:.1f}"), []).append("{" + port + "}")
    if not groups:
        raise CheckError(f"no input transitions for {os.path.basename(mode_sdc)}")
    lines = [f"set_input_transition -{transition} -{side} {value} [get_ports {{{' '.join(ports)}}}]"
             for (transition, side, value), ports in sorted(groups.items())]
    with open(mode_sdc) as handle:
        text = handle.read()
    text, count = re.subn(r"^[ \t]*set_driving_cell\s.*$", lambda match: "\n".join(lines), text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"{os.path.basename(mode_sdc)} has {count} set_driving_cell commands, not one")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def cannot_read(path):
    raise CheckError(f"cannot read {path}")


def give_up(message):
    raise CheckError(message)


def read_table(path):
    timing = {"clock": {}, "clock_port": {}, "slew": {}, "load": {}, "slack": {}, "input": [], "output": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                timing["clock"][fields[1]] = (float(fields[2]), fields[3] == "1", fields[4])
            elif kind == "clock_port":
                timing["clock_port"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "slack":
                if re.fullmatch(r"-?\d+(\.\d*)?(e[-+]?\d+)?", fields[4]) and abs(float(fields[4])) < 1e6:
                    timing["slack"][(fields[1], fields[2], fields[3])] = float(fields[4])
            elif kind == "slew":
                timing["slew"][(fields[1], fields[2], fields[3])] = float(fields[4])
            elif kind == "load":
                timing["load"][fields[1]] = float(fields[2])
            elif kind == "input":
                port, transition, role, endpoint, clock = fields[1:6]
                slack, arrival, start, margin, latency = map(float, fields[6:11])
                timing["input"].append(dict(port=port, transition=transition, role=role, endpoint=endpoint,
                                            clock=clock, slack=slack, arrival=arrival, start=start,
                                            margin=margin, latency=latency))
            elif kind == "output":
                port, transition, role, startpoint, clock = fields[1:6]
                slack, arrival, start = map(float, fields[6:9])
                timing["output"].append(dict(port=port, transition=transition, role=role, startpoint=startpoint,
                                             clock=clock, slack=slack, arrival=arrival, start=start))
    return timing


# The port a clock enters by. A generated clock takes the one source clock of
# its period, which holds in every mode of this block.
def clock_roots(timing):
    roots = {}
    for name, (period, generated, ports) in timing["clock"].items():
        if not generated and ports:
            roots[name] = ports.split(",")[0]
    for name, (period, generated, ports) in timing["clock"].items():
        if generated:
            masters = [roots[other] for other, (other_period, other_generated, _) in timing["clock"].items()
                       if not other_generated and other in roots and abs(other_period - period) < 0.01]
            if len(masters) != 1:
                raise CheckError(f"generated clock {name} has {len(masters)} source clocks of its period")
            roots[name] = masters[0]
    return roots


# ============================================================================
# Comparison
# ============================================================================

# The max model's clock-to-output is the latest arrival and the min model's
# the earliest. Both hold the same setup and hold arcs.
def compare(arcs, capacitances, timing, tolerance, analysis):
    roots = clock_roots(timing)
    arrivals = timing["clock_port"]
    rows = []
    problems = []
    bounded = set()

    # Setup and hold requirements at the pins, from the port's own arrival
    # and its clock's arrival at the clock port
    required = {}
    for end in timing["input"]:
        if end["role"] == "bound":
            bounded.add(end["port"])
            continue
        if end["role"] not in ("setup", "hold"):
            problems.append(f"{end['port']} {end['transition']}: {end['role']} check at {end['endpoint']} "
                            "is not compared")
            continue
        root = roots.get(end["clock"])
        if root is None:
            problems.append(f"{end['port']}: clock {end['clock']} enters by no port")
            continue
        early, late = arrivals[root][1], arrivals[root][2]
        path = end["arrival"] - end["start"]
        if end["role"] == "setup":
            value = path + end["margin"] - (end["latency"] - early)
        else:
            value = end["latency"] - late + end["margin"] - path
        key = (end["port"], root, end["role"], end["transition"])
        if key not in required or value > required[key][0]:
            required[key] = (value, end["endpoint"])

    # Clock to output, latest and earliest
    delays = {}
    for end in timing["output"]:
        if end["role"] not in ("output_setup", "output_hold"):
            if end["role"] == "bound":
                bounded.add(end["port"])
                continue
            problems.append(f"{end['port']} {end['transition']}: {end['role']} is not compared")
            continue
        root = roots.get(end["clock"])
        if root is None:
            problems.append(f"{end['port']}: clock {end['clock']} enters by no port")
            continue
        late = end["role"] == "output_setup"
        value = end["arrival"] - arrivals[root][2 if late else 1]
        key = (end["port"], root, "max" if late else "min", end["transition"])
        if key not in delays or (value > delays[key][0] if late else value < delays[key][0]):
            delays[key] = (value, end["startpoint"])

    # Liberty against the requirements
    seen = set()
    for pin, timings in sorted(arcs.items()):
        for related, kind, tables in timings:
            if kind in ("setup_rising", "hold_rising"):
                role = kind.split("_")[0]
                for transition, function in sorted(tables.items()):
                    key = (pin, related, role, transition)
                    seen.add(key)
                    if key not in required:
                        if pin in bounded:
                            continue
                        problems.append(f"{pin} {role} {transition} to {related}: Liberty arc without a path")
                        continue
                    value, endpoint = required[key]
                    rows.append((role, pin, transition, related, function(0.0), value, endpoint))
            elif kind == "rising_edge":
                if pin not in timing["load"]:
                    problems.append(f"{pin}: clock-to-output arc on a port that is no output")
                    continue
                for transition, function in sorted(tables.items()):
                    key = (pin, related, analysis, transition)
                    seen.add(key)
                    if key not in delays:
                        problems.append(f"{pin} {transition} from {related}: Liberty arc without a path")
                        continue
                    # OpenSTA counts the output pin's own capacitance into its load
                    value, startpoint = delays[key]
                    load = timing["load"][pin] + capacitances[pin]
                    rows.append(("output", pin, transition, related, function(load), value, startpoint))
            else:
                problems.append(f"{pin}: timing type {kind} is not compared")
    for key in sorted(set(required) | {key for key in delays if key[2] == analysis}):
        if key not in seen:
            problems.append(f"{key[0]} {key[2]} {key[3]} to {key[1]}: timed, but the Liberty has no arc")

    worst = {}
    for role, pin, transition, related, liberty, own, _ in rows:
        difference = liberty - own
        if abs(difference) > abs(worst.get(role, (0.0,))[0]):
            worst[role] = (difference, pin, transition)
        if abs(difference) > tolerance:
            problems.append(f"{pin} {role} {transition} to {related}: Liberty {liberty:.2f} ps, "
                            f"own timing {own:.2f} ps, {difference:+.2f} ps")

    # Earliest clock to output against the max model's table, which is what a
    # top without the min model would use for hold
    early_gap = None
    if analysis == "max":
        early_gap = 0.0
        for role, pin, transition, related, liberty, own, _ in rows:
            if role == "output" and (pin, related, "min", transition) in delays:
                early_gap = max(early_gap, liberty - delays[(pin, related, "min", transition)][0])
    return rows, worst, problems, sorted(bounded), early_gap


# The hand-off SDC times every port as the mode SDC does, less the
# reconvergence credit of the reference register, so it may only be tighter
def compare_sdc(mode_timing, standalone_timing):
    mode_slack = mode_timing["slack"]
    standalone_slack = standalone_timing["slack"]
    problems = []
    for key in sorted(set(mode_slack) ^ set(standalone_slack)):
        problems.append(f"{key[0]} {key[1]} {key[2]}: constrained by one SDC only")
    shifts = []
    for key in sorted(set(mode_slack) & set(standalone_slack)):
        shift = standalone_slack[key] - mode_slack[key]
        shifts.append(shift)
        if shift > SDC_SLACK_PS:
            problems.append(f"{key[0]} {key[1]} {key[2]}: hand-off SDC slack {standalone_slack[key]:.2f} ps, "
                            f"mode SDC {mode_slack[key]:.2f} ps")
    if not shifts:
        problems.append("no port slack to compare")
    return (min(shifts), max(shifts)) if shifts else (0.0, 0.0), problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--work", required=True, help="folder for sessions and reports")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--liberty", action="append", default=[], metavar="MODE_CORNER[_min]=FILE",
                        help="a Liberty file other than the hand-off folder's")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="a hand-off SDC other than the hand-off folder's")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    database = os.path.abspath(arguments.odb)
    work = os.path.abspath(arguments.work)
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    if set(modes) - set(MODES) or set(corners) - set(CORNERS):
        fail(f"modes are {', '.join(MODES)} and corners {', '.join(CORNERS)}")
    if not os.path.isfile(database):
        fail(f"cannot read {database}")
    os.makedirs(work, exist_ok=True)

    models = {f"{mode}_{corner}{suffix}": os.path.join(views, f"{DESIGN}_{mode}_{corner}{suffix}.lib")
              for mode in modes for corner in corners for suffix in ANALYSES.values()}
    handoff_sdcs = {f"{mode}_{corner}": os.path.join(views, f"{DESIGN}_{mode}_{corner}.sdc")
                    for mode in modes for corner in corners}
    for option, files in (("--liberty", models), ("--sdc", handoff_sdcs)):
        for item in getattr(arguments, option[2:]):
            name, _, path = item.partition("=")
            if name not in files or not path:
                fail(f"{option} {item} is not MODE_CORNER=FILE for a checked mode and corner")
            files[name] = os.path.abspath(path)

    settings = resolve(FLOW_SETTINGS)
    environment = dict(os.environ, **settings)

    # One corner per session, since with several loaded a fast view gets the
    # slow clock-to-output. The mode and hand-off SDCs give the port slack; the
    # paths for the Liberty are timed in a third session, once the mode SDC's
    # drivers have given their transitions.
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for mode in modes:
            for corner in corners:
                spef = os.path.join(views, f"{DESIGN}_{corner}.spef")
                for kind, sdc in (("mode", os.path.join(ROOT, "constraints", f"{DESIGN}_{mode}.sdc")),
                                  ("handoff", handoff_sdcs[f"{mode}_{corner}"])):
                    missing = [path for path in (spef, sdc) if not os.path.isfile(path)]
                    if missing:
                        sessions[(mode, corner, kind)] = pool.submit(cannot_read, missing[0])
                        continue
                    sessions[(mode, corner, kind)] = pool.submit(
                        run_session, environment, settings[f"{corner.upper()}_LIB_FILES"], database, spef, sdc,
                        os.path.join(work, f"{mode}_{corner}_{kind}"), False)
        concurrent.futures.wait(list(sessions.values()))
        for mode in modes:
            for corner in corners:
                try:
                    slews = sessions[(mode, corner, "mode")].result()["slew"]
                    sdc = transition_sdc(os.path.join(ROOT, "constraints", f"{DESIGN}_{mode}.sdc"), slews,
                                         os.path.join(work, f"{mode}_{corner}_pins.sdc"))
                except CheckError as error:
                    sessions[(mode, corner, "pins")] = pool.submit(give_up, str(error))
                    continue
                sessions[(mode, corner, "pins")] = pool.submit(
                    run_session, environment, settings[f"{corner.upper()}_LIB_FILES"], database,
                    os.path.join(views, f"{DESIGN}_{corner}.spef"), sdc,
                    os.path.join(work, f"{mode}_{corner}_pins"), True)

    results = []
    for mode in modes:
        for corner in corners:
            for analysis, suffix in ANALYSES.items():
                name = f"{mode}_{corner}{suffix}"
                report = [f"{os.path.basename(models[name])} against own timing of {os.path.basename(database)}, "
                          f"mode {mode}, corner {corner}, {analysis} model, tolerance {TOLERANCE_PS:.0f} ps",
                          f"Own timing: {DESIGN}_{mode}.sdc with each input driven by the transition of its "
                          "driving cell, as in the model", ""]
                shift = None
                try:
                    if not os.path.isfile(models[name]):
                        raise CheckError(f"cannot read {models[name]}")
                    arcs, capacitances = liberty_arcs(models[name])
                    rows, worst, problems, bounded, early_gap = compare(
                        arcs, capacitances, sessions[(mode, corner, "pins")].result(), TOLERANCE_PS, analysis)
                    if analysis == "max":
                        shift, sdc_problems = compare_sdc(sessions[(mode, corner, "mode")].result(),
                                                          sessions[(mode, corner, "handoff")].result())
                        problems += sdc_problems
                except CheckError as error:
                    results.append((mode, corner, analysis, {}, 0, None, None, [str(error)]))
                    with open(os.path.join(work, f"{name}.rpt"), "w") as handle:
                        handle.write("\n".join(report + [f"FAIL {error}"]) + "\n")
                    continue
                report.append(f"{'kind':<7} {'pin':<18} {'edge':<5} {'clock':<12} {'Liberty ps':>11} {'own ps':>9} "
                              f"{'diff ps':>8}  register")
                for role, pin, transition, related, liberty, own, register in sorted(
                        rows, key=lambda row: -abs(row[4] - row[5])):
                    report.append(f"{role:<7} {pin:<18} {transition:<5} {related:<12} {liberty:>11.2f} {own:>9.2f} "
                                  f"{liberty - own:>+8.2f}  {register}")
                report += ["", f"bounded, not compared: {' '.join(bounded) or 'none'}"]
                if early_gap is not None:
                    report.append(f"earliest clock to output is up to {early_gap:.1f} ps below this table")
                if shift:
                    report.append(f"hand-off SDC slack against the mode SDC: {shift[0]:+.2f} to {shift[1]:+.2f} ps")
                report += [""] + ([f"FAIL {problem}" for problem in problems] or ["PASS"])
                with open(os.path.join(work, f"{name}.rpt"), "w") as handle:
                    handle.write("\n".join(report) + "\n")
                results.append((mode, corner, analysis, worst, len(rows), early_gap, shift, problems))

    # Summary

    print(f"Liberty views against own timing on {os.path.basename(database)}, tolerance {TOLERANCE_PS:.0f} ps")
    print()
    print(f"{'mode':<8} {'corner':<6} {'model':<5} {'arcs':>5} {'setup ps':>9} {'hold ps':>8} {'output ps':>10} "
          f"{'early gap':>10} {'SDC shift ps':>14}  verdict")
    for mode, corner, analysis, worst, count, early_gap, shift, problems in results:
        figures = [f"{worst[role][0]:+.2f}" if role in worst else "-" for role in ("setup", "hold", "output")]
        gap = f"{early_gap:.1f}" if early_gap is not None else "-"
        span = f"{shift[0]:+.1f}..{shift[1]:+.1f}" if shift else "-"
        print(f"{mode:<8} {corner:<6} {analysis:<5} {count:>5} {figures[0]:>9} {figures[1]:>8} {figures[2]:>10} "
              f"{gap:>10} {span:>14}  {'PASS' if not problems else 'FAIL'}")
    for mode, corner, analysis, _, _, _, _, problems in results:
        for problem in problems[:10]:
            print(f"FAIL {mode} {corner} {analysis}: {problem}")
        if len(problems) > 10:
            report = os.path.join(work, f"{mode}_{corner}{ANALYSES[analysis]}.rpt")
            print(f"FAIL {mode} {corner} {analysis}: {len(problems) - 10} more in {report}")
    passed = (len(results) == len(modes) * len(corners) * len(ANALYSES)
              and not any(result[7] for result in results))
    print()
    print(f"liberty check {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)

if __name__ == "__main__":
    main()
