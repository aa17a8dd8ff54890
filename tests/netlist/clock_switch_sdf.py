#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_switch_sdf.py    Rate switching on the netlist with layout delays
# ----------------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import math
import pathlib
import re
import sys

import clock_switch_netlist
import netlist_sim
from netlist_sim import CheckError

HERE = pathlib.Path(__file__).resolve().parent

# Late delays at SS, early delays at FF
CORNERS = {"slow": "max", "fast": "min"}
THREADS = 2
REPORTS_PER_CHECK = 10
GROUP_SIZE = 64

# The specification lets the mux settle within 16 cycles of each source
# after power-up, and the slower source has a 2 ns period
POWER_UP_PS = 16 * 2000

# Icarus rounds every delay to whole ps
ROUNDING_PS = 1

TIMED_CELLS = HERE / "netlist_cells_timed.sv"
MACRO_MODELS = [netlist_sim.ROOT / "sim" / "fakeregfile_64x64.sv", netlist_sim.ROOT / "sim" / "fakeram7_256x34.sv"]
MACRO_ROWS = {"fakeregfile_64x64": (64, 64), "fakeram7_256x34": (256, 34)}

# Cells without timing arcs, which the SDF leaves out
ARC_FREE = ("TIEHI", "TIELO", "TAPCELL", "FILLER", "DECAP")
CLOCK_CELLS = ("BUF", "HB", "INV", "CKINV")

# First stages of the bit synchronizers sample an asynchronous input, so
# their setup and hold windows are left unchecked. The widths still are.
SYNC_FIRST_STAGE = re.compile(r"sync\.(?:u_sync\.)?stage\[0\]\$")

LEAF_GROUPS = ("group[0].", "group[7].", "u_scheduler.", "u_tracker.")

# ============================================================================
# Netlist copy
# ============================================================================

STATEMENT = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATIONS = ("input", "output", "inout", "wire")


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins
        self.path = None
        self.parameters = []
        self.wires = {}

    def net(self, pin):
        elements = dict(self.pins).get(pin, [])
        return elements[0] if len(elements) == 1 else None


def element_key(text):
    text = text.strip()
    return "\\" + netlist_sim.plain(text) if text.startswith("\\") else text


def inner_name(key):
    if key.startswith("\\"):
        return key + " "
    return f"\\{key} " if "[" in key else key


def outer_name(key):
    return key + " " if key.startswith("\\") else key


# The flat netlist becomes a top level of groups, each a module of up to
# GROUP_SIZE cells with its own SDF file. Icarus finds an SDF instance by a
# linear search of its scope, which over the 97,000 cells and nets of one
# flat scope takes hours.
class GroupedNetlist:
    def __init__(self, copy):
        text = copy.read_text()
        start = text.index("module ")
        header_end = text.index(");", start) + 2
        self.preamble = text[:header_end]
        self.declarations = []
        self.instances = {}
        for piece in text[header_end:].split(";"):
            statement = piece.strip()
            if statement.startswith("endmodule"):
                break
            if not statement:
                continue

            # An escaped name ends at white space, so a declaration keeps its
            # space before the semicolon
            if statement.split()[0] in DECLARATIONS:
                self.declarations.append(piece.lstrip() + ";")
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise CheckError(f"{copy}: cannot read statement {statement[:80]}")
            pins = []
            for pin, expression in CONNECTION.findall(match.group(3)):
                expression = expression.strip()
                if expression.startswith("{"):
                    elements = [element_key(part) for part in expression.strip("{}").split(",") if part.strip()]
                else:
                    elements = [element_key(expression)] if expression else []
                pins.append((pin, elements))
            name = netlist_sim.plain(match.group(2))
            self.instances[name] = Instance(match.group(1), name, pins)
        self.groups = []
        self.widths = {}
        names = Names()
        for index, name in enumerate(self.instances):
            group = index // GROUP_SIZE
            if group == len(self.groups):
                self.groups.append([])
            self.groups[group].append(name)
            self.instances[name].path = f"g{group}.{names.get(name)}"
        self.names_by_path = {instance.path: name for name, instance in self.instances.items()}

    def path(self, name):
        return self.instances[name].path

    def write(self, copy):
        lines = [self.preamble] + [f" {declaration}" for declaration in self.declarations]
        modules = []
        for group, members in enumerate(self.groups):
            ports = {}
            body = []
            wires = []
            for name in members:
                instance = self.instances[name]

                # A net is an output of the group where one of its cells drives it
                for pin, elements in instance.pins:
                    for key in elements:
                        output = pin in netlist_sim.OUTPUT_PINS
                        ports[key] = ports.get(key, False) or output

                # A pin with an INTERCONNECT delay connects through a wire cell
                connections = []
                for pin, elements in instance.pins:
                    texts = []
                    for position, key in enumerate(elements):
                        bit = len(elements) - 1 - position if len(elements) > 1 else None
                        wire = instance.wires.get((pin, bit))
                        if not wire:
                            texts.append(inner_name(key))
                        elif pin in netlist_sim.OUTPUT_PINS:
                            wires.append((wire, f"{wire}_a", inner_name(key), f"{wire}_a"))
                            texts.append(f"{wire}_a")
                        else:
                            wires.append((wire, inner_name(key), f"{wire}_y", f"{wire}_y"))
                            texts.append(f"{wire}_y")
                    if len(texts) > 1:
                        connections.append(f".{pin}({{{', '.join(texts)}}})")
                    else:
                        connections.append(f".{pin}({''.join(texts)})")
                override = f"#({', '.join(instance.parameters)}) " if instance.parameters else ""
                local = instance.path.split(".", 1)[1]
                body.append(f"  {instance.master} {override}{local} ({', '.join(connections)});")
            inner = [inner_name(key) for key in ports]
            if len(set(inner)) != len(inner):
                raise CheckError(f"group {group}: two nets share a port name")
            module = [f"module csched_group_{group} ({', '.join(inner)});"]
            module += [f"  {'output' if output else 'input'} {inner_name(key)};" for key, output in ports.items()]
            module += [f"  wire {declared};" for _, _, _, declared in wires]
            module += body
            module += [f"  netlist_wire {wire} (.Y({output}), .A({source}));" for wire, source, output, _ in wires]
            module.append("endmodule")
            modules.append("\n".join(module))
            connections = ", ".join(f".{inner_name(key)}({outer_name(key)})" for key in ports)
            lines.append(f" csched_group_{group} g{group} ({connections});")
        for index, (key, (high, low)) in enumerate(sorted(self.widths.items())):
            lines.append(f" netlist_pulse_width #(.LIMITS(32'h{high:04X}{low:04X})) width_check_{index} "
                         f"(.clock({outer_name(key)}));")
        lines.append("endmodule")
        copy.write_text("\n".join(lines) + "\n\n" + "\n\n".join(modules) + "\n")


# Icarus splits every SDF name at its dots, escaped or not, so the flat
# instance names cannot be found. The copy uses plain identifiers.
class Names:
    def __init__(self):
        self.plain = {}
        self.taken = set()

    def get(self, name):
        if name not in self.plain:
            simple = re.sub(r"[^A-Za-z0-9_]", "_", name)
            if not re.match(r"[A-Za-z_]", simple):
                simple = "i" + simple
            candidate, count = simple, 0
            while candidate in self.taken:
                count += 1
                candidate = f"{simple}_{count}"
            self.taken.add(candidate)
            self.plain[name] = candidate
        return self.plain[name]


# The kit's models are in ns with 10 ps steps, which would round every
# annotated delay to 10 ps
def kit_copies(work):
    folder = work / "kit"
    folder.mkdir(exist_ok=True)
    copies = []
    for name in netlist_sim.KIT_FILES:
        text = (netlist_sim.KIT_CELLS / name).read_text()
        (folder / name).write_text(re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ps/1ps", text))
        copies.append(folder / name)
    return copies


def macro_cores(work):
    copies = []
    for path in MACRO_MODELS:
        if not path.is_file():
            raise CheckError(f"macro model {path} not found")
        module = path.stem
        text, count = re.subn(rf"^module {module}\b", f"module {module}_core", path.read_text(), flags=re.MULTILINE)
        if count != 1:
            raise CheckError(f"{path}: module {module} not found")
        copy = work / f"{module}_core.sv"
        copy.write_text("`timescale 1ps/1ps\n" + text)
        copies.append(copy)
    return copies


# ============================================================================
# SDF
# ============================================================================

TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
CHECK = re.compile(r"^\((SETUP|HOLD) (?:\((posedge|negedge) (\w+)\)|(\w+)(?:\[\d+\])?) "
                   r"\((posedge|negedge) (\w+)\) \(([-\d.]*):([-\d.]*):([-\d.]*)\)\)$")
WIDTH = re.compile(r"^\(WIDTH \((posedge|negedge) (\w+)\) \(([-\d.]*):([-\d.]*):([-\d.]*)\)\)$")
IOPATH = re.compile(r"^\(IOPATH (\w+) (\w+)(?:\[(\d+)\])? ((?:\([-\d.:]*\) ?)+)\)$")
INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) ((?:\([-\d.:]*\) ?)+)\)$")
PORT = re.compile(r"^((?:[^.\\]|\\.)+)\.(\w+)(?:\[(\d+)\])?$")
HEADER_KEYS = ("SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "VERSION", "DIVIDER", "VOLTAGE", "PROCESS",
               "TEMPERATURE", "TIMESCALE")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


class Sdf:
    def __init__(self, path, column):
        self.column = {"min": 0, "max": 2}[column]
        self.header = []
        self.cells = {}
        self.interconnects = []
        self.limits = {}
        self.widths = {}
        self.counts = dict.fromkeys(("cells", "interconnects", "iopaths", "conditional iopaths dropped",
                                     "bus iopaths merged", "checks", "conditional checks dropped",
                                     "conditional-only arcs folded", "periods dropped", "interconnects to output ports",
                                     "interconnects under 0.5 ps"), 0)
        self.bus_spread = 0.0
        self.problems = []
        if not path.is_file():
            raise CheckError(f"SDF {path} not found")
        self.read(path)

    def value(self, triple):
        text = triple[self.column]
        return float(text) if text else None

    def delays(self, text):
        values = []
        for triple in TRIPLE.findall(text):
            value = self.value(triple)
            values.append("()" if value is None else f"({value:.3f}:{value:.3f}:{value:.3f})")
        return " ".join(values)

    def read(self, path):
        head, *cells = path.read_text().split("\n (CELL\n")
        header = head.splitlines()
        if not header or header[0].strip() != "(DELAYFILE":
            raise CheckError(f"{path}: not an SDF file")
        settings = {}
        for line in header[1:]:
            match = re.match(r"^\s*\((\w+) (.*)\)$", line)
            if not match or match.group(1) not in HEADER_KEYS:
                raise CheckError(f"{path}: unexpected header line {line.strip()}")
            settings[match.group(1)] = match.group(2)

        # Icarus reads the values in the time unit of each module, whatever
        # the SDF says, and every model of this run is in ps
        if settings.get("TIMESCALE") != "1ps" or settings.get("DIVIDER") != ".":
            raise CheckError(f"{path}: TIMESCALE {settings.get('TIMESCALE')} and DIVIDER "
                             f"{settings.get('DIVIDER')}, expected 1ps and .")
        # Operating conditions are triples without a typical value, which
        # Icarus rejects, and they are not needed for the annotation
        self.header = [f" ({key} {settings[key]})" for key in HEADER_KEYS
                       if key in settings and key not in ("VOLTAGE", "PROCESS", "TEMPERATURE")]

        last = cells[-1].rstrip() if cells else ""
        if not last.endswith("\n)"):
            raise CheckError(f"{path}: no cells, or the file is cut short")
        cells[-1] = last[:-2]
        for body in cells:
            self.read_cell(path, body)

    def read_cell(self, path, body):
        lines = [line.strip() for line in body.splitlines() if line.strip()]
        celltype = re.match(r'^\(CELLTYPE "(\w+)"\)$', lines[0]) if lines else None
        instance = re.match(r"^\(INSTANCE ?(.*)\)$", lines[1]) if len(lines) > 1 else None
        if not celltype or not instance:
            raise CheckError(f"{path}: malformed cell {' '.join(lines[:2])}")
        master = re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", celltype.group(1))
        name = unescape(instance.group(1))
        self.counts["cells"] += 1

        entries = []
        unconditional = set()
        conditional = {}
        buses = {}
        index = 2
        while index < len(lines):
            line = lines[index]
            index += 1
            if line in ("(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")"):
                continue
            if line.startswith("(INTERCONNECT"):
                self.read_interconnect(path, line)
            elif line.startswith("(COND"):
                target = lines[index] if index < len(lines) else ""
                match = IOPATH.match(target[:-1]) if target.endswith("))") else None
                if not match:
                    raise CheckError(f"{path}: malformed {line} {target}")
                index += 1
                values = [self.value(triple) for triple in TRIPLE.findall(match.group(4))]
                conditional.setdefault((match.group(1), match.group(2)), []).append(values)
                self.counts["conditional iopaths dropped"] += 1
            elif line.startswith("(IOPATH"):
                match = IOPATH.match(line)
                if not match:
                    raise CheckError(f"{path}: malformed {line}")
                source, target, bit, delays = match.groups()
                unconditional.add((source, target))
                if bit is not None:
                    values = [self.value(triple) for triple in TRIPLE.findall(delays)]
                    buses.setdefault((source, target), []).extend(value for value in values if value is not None)
                else:
                    entries.append(f"(IOPATH {source} {target} {self.delays(delays)})")
                    self.counts["iopaths"] += 1
            elif line.startswith(("(SETUP", "(HOLD")):
                if "(COND" in line:
                    self.counts["conditional checks dropped"] += 1
                else:
                    self.read_check(path, name, master, line)
            elif line.startswith("(WIDTH"):
                match = WIDTH.match(line)
                if not match:
                    raise CheckError(f"{path}: malformed {line}")
                widths = self.widths.setdefault(name, [0.0, 0.0])
                widths[0 if match.group(1) == "posedge" else 1] = self.value(match.groups()[2:]) or 0.0
                self.counts["checks"] += 1
            elif line.startswith("(PERIOD"):
                self.counts["periods dropped"] += 1
            else:
                raise CheckError(f"{path}: unexpected line {line}")

        # A bus path gets the latest of its bits, since Icarus takes no bit
        # select in an IOPATH
        for (source, target), values in sorted(buses.items()):
            latest = max(values)
            entries.append(f"(IOPATH {source} {target} ({latest:.3f}:{latest:.3f}:{latest:.3f}))")
            self.bus_spread = max(self.bus_spread, latest - min(values))
            self.counts["bus iopaths merged"] += 1
            self.counts["iopaths"] += 1
        # An arc that has conditional delays only (XOR, XNOR) gets the largest
        # of them, as the plain arcs of the other cells do
        for (source, target), variants in sorted(conditional.items()):
            if (source, target) in unconditional:
                continue
            columns = []
            for position in range(max(len(values) for values in variants)):
                found = [values[position] for values in variants if position < len(values)
                         and values[position] is not None]
                columns.append(f"({max(found):.3f}:{max(found):.3f}:{max(found):.3f})" if found else "()")
            entries.append(f"(IOPATH {source} {target} {' '.join(columns)})")
            self.counts["conditional-only arcs folded"] += 1
            self.counts["iopaths"] += 1
        if not entries and name:
            self.problems.append(f"{name}: no delay left to annotate")
        if name:
            self.cells[name] = (master, entries)

    def read_interconnect(self, path, line):
        match = INTERCONNECT.match(line)
        if not match:
            raise CheckError(f"{path}: malformed {line}")
        self.counts["interconnects"] += 1
        values = [self.value(triple) for triple in TRIPLE.findall(match.group(3))]

        # Icarus rounds a delay to whole ps, so a wire under half a ps would
        # cost a cell and change nothing
        if all(value is None or value < 0.5 for value in values):
            self.counts["interconnects under 0.5 ps"] += 1
            return

        # A wire to an output port is placed at its driver, which drives
        # nothing else
        load = PORT.match(match.group(2)) or PORT.match(match.group(1))
        if not PORT.match(match.group(2)):
            self.counts["interconnects to output ports"] += 1
        if not load:
            raise CheckError(f"{path}: INTERCONNECT between two ports, {line}")
        bit = int(load.group(3)) if load.group(3) is not None else None
        self.interconnects.append((unescape(load.group(1)), load.group(2), bit, self.delays(match.group(3))))

    def read_check(self, path, name, master, line):
        match = CHECK.match(line)
        if not match:
            raise CheckError(f"{path}: malformed {line}")
        kind, data_edge, data_pin, bus_pin, clock_edge, clock_pin = match.groups()[:6]
        value = self.value(match.groups()[6:])
        expected = "negedge" if master.startswith("DFFL") else "posedge"
        if clock_edge != expected:
            raise CheckError(f"{name}: {kind} against {clock_edge} {clock_pin}, the model checks {expected}")
        limits = self.limits.setdefault(name, {}).setdefault(data_pin or bus_pin, {})
        for edge in [data_edge] if data_edge else ["posedge", "negedge"]:
            limits[(kind, edge)] = max(limits.get((kind, edge), -math.inf), value)
        self.counts["checks"] += 1


# ============================================================================
# Annotation
# ============================================================================


def pack_limits(limits):
    word = 0
    for key in (("SETUP", "posedge"), ("SETUP", "negedge"), ("HOLD", "posedge"), ("HOLD", "negedge")):
        word = (word << 16) | (math.ceil(limits.get(key, 0)) & 0xFFFF)
    return f"64'h{word:016X}"


def check_parameters(name, sdf):
    parameters = []
    if not SYNC_FIRST_STAGE.search(name):
        for pin, limits in sorted(sdf.limits.get(name, {}).items()):
            parameters.append(f".{re.sub(r'_IN$', '', pin.upper())}_LIMITS({pack_limits(limits)})")
    return parameters


# Joins the netlist and the SDF. Returns one SDF for each group, with names
# relative to the group, and the mismatches between netlist and SDF. Icarus
# walks every object of a scope for each SDF cell, so a single file on the
# top level, with its 97,000 nets, would again take hours.
def annotate(netlist, sdf):
    problems = list(sdf.problems)
    groups = [[] for _ in netlist.groups]
    missing = [name for name, instance in netlist.instances.items()
               if name not in sdf.cells and not netlist_sim.base_master(instance.master).startswith(ARC_FREE)]
    problems += [f"netlist instance {name} has no SDF cell" for name in missing]
    checked = excluded = 0
    for name, (master, entries) in sdf.cells.items():
        instance = netlist.instances.get(name)
        if instance is None:
            problems.append(f"SDF cell {name} is not in the netlist")
            continue
        if master != instance.master:
            problems.append(f"SDF cell {name} is a {master}, the netlist has a {instance.master}")
        instance.parameters = check_parameters(name, sdf)
        if name in sdf.widths:
            net = instance.net("CLK")
            if net is None:
                problems.append(f"{name}: WIDTH check without a CLK pin")
            else:
                widest = netlist.widths.setdefault(net, [0, 0])
                for side, value in enumerate(sdf.widths[name]):
                    widest[side] = max(widest[side], math.ceil(value))
        if name in sdf.limits:
            checked += 1
            excluded += bool(SYNC_FIRST_STAGE.search(name))
        if not entries:
            continue
        group, local = instance.path.split(".")
        groups[int(group[1:])] += [" (CELL", f'  (CELLTYPE "{master}")', f"  (INSTANCE {local})", "  (DELAY",
                                   "   (ABSOLUTE"] + [f"    {entry}" for entry in entries] + ["   )", "  )", " )"]

    wires = 0
    for load, pin, bit, delays in sdf.interconnects:
        instance = netlist.instances.get(load)
        pins = dict(instance.pins) if instance else {}
        if pin not in pins or (bit is None) != (len(pins[pin]) <= 1) or (bit is not None and bit >= len(pins[pin])):
            problems.append(f"INTERCONNECT pin {load}.{pin}{'' if bit is None else f'[{bit}]'} not in the netlist")
            continue
        group = int(instance.path.split(".")[0][1:])
        wire = f"w{wires}"
        wires += 1
        instance.wires[(pin, bit)] = wire
        groups[group] += [" (CELL", '  (CELLTYPE "netlist_wire")', f"  (INSTANCE {wire})", "  (DELAY",
                          "   (ABSOLUTE", f"    (IOPATH A Y {delays})", "   )", "  )", " )"]
    files = [["(DELAYFILE"] + sdf.header + lines + [")"] for lines in groups]
    return files, problems, checked, excluded


# ============================================================================
# Testbench includes
# ============================================================================


def clock_nets(netlist, root):
    found = set()
    pending = [root]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in netlist.sinks(net):
            if pin == "A" and netlist.master(name).startswith(CLOCK_CELLS):
                pending.append(netlist.net(name, "Y"))
    return found


def sched_leaves(netlist, root):
    nets = clock_nets(netlist, root)
    chosen = []
    for prefix in LEAF_GROUPS:
        flops = sorted(name for name, (master, _) in netlist.instances.items()
                       if name.startswith(prefix) and netlist_sim.base_master(master).startswith("SDFH")
                       and netlist.net(name, "CLK") in nets)
        if not flops:
            raise CheckError(f"no flop of {prefix.rstrip('.')} on sched_clk")
        chosen.append((flops[0], "CLK"))
    for macro, pin in (("fakeregfile_64x64", "rclk"), ("fakeram7_256x34", "clk")):
        found = sorted(name for name in netlist.instances
                       if netlist.master(name) == macro and netlist.net(name, pin) in nets)
        if not found:
            raise CheckError(f"no {macro} clock pin on sched_clk")
        chosen.append((found[-1], pin))
    return chosen


def write_includes(netlist, grouped, work):
    test_mux, root = netlist_sim.sched_root(netlist)
    flops = netlist_sim.mux_flops(netlist)
    enables = netlist_sim.gate_enables(netlist)
    lines = [
        f"wire sched_clock   = {netlist_sim.escaped(root)};",
        f"wire gate_enable_0 = {netlist_sim.escaped(enables[0])};",
        f"wire gate_enable_1 = {netlist_sim.escaped(enables[1])};",
        "",
        "task automatic preset_mux_flops;",
    ]
    lines += [f"  dut.{grouped.path(flop)}.state = 1'b0;" for flop in flops]
    lines += ["endtask", ""]
    (work / "netlist_query.svh").write_text("\n".join(lines))

    leaves = sched_leaves(netlist, root)
    macros = sorted(name for name in netlist.instances if netlist.master(name) in MACRO_ROWS)
    lines = ["task automatic annotate_groups(input string folder);"]
    lines += [f"  $sdf_annotate({{folder, \"/g{group}.sdf\"}}, dut.g{group});" for group in range(len(grouped.groups))]
    lines += ["endtask", ""]
    for index, (name, pin) in enumerate(leaves):
        lines += [f"always @(dut.{grouped.path(name)}.{pin})",
                  f"  $fdisplay(log_file, \"L {index} %0t %b\", $time, dut.{grouped.path(name)}.{pin});", ""]
    for index, name in enumerate(macros):
        rows, bits = MACRO_ROWS[netlist.master(name)]
        lines.append(f"logic [{bits - 1}:0] macro_reference_{index} [{rows}];")
    lines += ["", "task automatic take_macro_reference;"]
    for index, name in enumerate(macros):
        rows, _ = MACRO_ROWS[netlist.master(name)]
        lines += [f"  for (int row = 0; row < {rows}; row++)",
                  f"    macro_reference_{index}[row] = dut.{grouped.path(name)}.u_core.memory[row];"]
    lines += ["endtask", "", "task automatic compare_macros(input string step);"]
    for index, name in enumerate(macros):
        rows, _ = MACRO_ROWS[netlist.master(name)]
        lines += [f"  for (int row = 0; row < {rows}; row++)",
                  f"    if (dut.{grouped.path(name)}.u_core.memory[row] !== macro_reference_{index}[row])",
                  f"      bench_error($sformatf(\"%s: {name} row %0d changed\", step, row));"]
    lines += ["endtask", ""]
    (work / "sdf_probes.svh").write_text("\n".join(lines))
    return test_mux, root, leaves, macros


# ============================================================================
# Run of one corner
# ============================================================================


# A violation names the checker in the copy, which is turned back into the
# instance or clock net of the netlist
def readable(line, grouped):
    fields = line.split()
    if len(fields) < 4:
        return line
    path = re.sub(r"\.report$", "", fields[3]).split(".dut.", 1)[-1]
    width = re.fullmatch(r"width_check_(\d+)", path)
    if width:
        nets = sorted(grouped.widths)
        place = f"clock net {nets[int(width.group(1))]}" if int(width.group(1)) < len(nets) else path
    else:
        parts = path.split(".")
        name = grouped.names_by_path.get(".".join(parts[:2]), ".".join(parts[:2]))
        place = " ".join([name] + parts[2:])
    return f"{fields[2]} at {fields[1]} ps, {place}"


def read_logs(bench_log, simulator_log):
    lines = bench_log.read_text().splitlines() if bench_log.is_file() else []
    if not lines or not lines[-1].startswith("END"):
        raise CheckError(f"{bench_log}: run did not finish")
    log = {"E": [], "L": [], "R": [], "SETTLED": [], "ERROR": [], "REVERSE": []}
    for line in lines:
        fields = line.split()
        if fields[0] in log:
            log[fields[0]].append(fields[1:])

    if not simulator_log.is_file():
        raise CheckError(f"{simulator_log} not found")
    simulator = simulator_log.read_text().splitlines()
    if not any("$finish called" in line for line in simulator):
        raise CheckError(f"{simulator_log}: no $finish, the simulator log is incomplete")
    annotation = [line for line in simulator if line.startswith(("SDF ", "ERROR:", "Error:", "VPI error"))]
    violations = [line for line in simulator if line.startswith("TIMING ") and not line.startswith("TIMING total")]
    total = len(violations)
    for line in simulator:
        if line.startswith("TIMING total"):
            total += int(line.split()[-1]) - REPORTS_PER_CHECK
    return log, annotation, violations, total


RATES = {"0": "full", "1": "reduced"}
LEVELS = {"1": "high", "0": "low"}


# Stretches in which one source alone has driven the pins for a long time:
# power-up to the first switch, the last periods before each settled step,
# and the traffic after the last step
def settled_windows(settled, switches, last_edge):
    changes = [(time, value) for time, value in switches if time >= POWER_UP_PS]
    if not changes or not settled:
        return []
    first_time, first_value = changes[0]
    windows = [(POWER_UP_PS, first_time, "1" if first_value == "0" else "0")]
    for time, rate, _ in settled:
        windows.append((time - clock_switch_netlist.SETTLED_PERIODS * clock_switch_netlist.PERIOD_PS[rate], time, rate))
    last_time, last_rate, _ = settled[-1]
    if changes[-1][0] < last_time:
        windows.append((last_time, last_edge, last_rate))
    return windows


# A glitch-free mux is judged against its own sources. Every phase from the
# first switch on must be at least as long as the shorter of the two sources'
# settled phases of that level at the same pin. The clock path falls slower
# than it rises, so the specification's 625 ps is only counted here.
def check_phases(edges, settled, switches):
    errors = []
    edges = [(time, value) for time, value in edges if time >= POWER_UP_PS]
    if len(edges) < 100:
        return [f"only {len(edges)} edges logged after power-up"], None
    unknown = [time for time, value in edges if value not in ("0", "1")]
    if unknown:
        errors.append(f"sched_clk unknown {len(unknown)} times after power-up, first at {unknown[0]} ps")

    phases = [(begin, value, end - begin) for (begin, value), (end, _) in zip(edges, edges[1:])
              if value in ("0", "1")]
    windows = settled_windows(settled, switches, edges[-1][0])
    if not windows:
        return errors + ["no switch or settled step logged"], None

    # Settled phases of each source, which must be steady
    lengths = {}
    for start, stop, rate in windows:
        for begin, value, length in phases:
            if start <= begin and begin + length <= stop:
                lengths.setdefault((rate, value), []).append(length)
    if set(lengths) != {(rate, value) for rate in RATES for value in LEVELS}:
        return errors + ["a source has no settled high or low phase"], None
    for (rate, value), found in sorted(lengths.items()):
        if max(found) - min(found) > ROUNDING_PS:
            errors.append(f"settled {RATES[rate]}-rate {LEVELS[value]} phases vary from {min(found)} to "
                          f"{max(found)} ps")
    # The most common length, so that a runt in a settled stretch is still
    # measured against the clean phases
    reference = {key: collections.Counter(found).most_common(1)[0][0] for key, found in lengths.items()}
    floor = {value: min(reference["0", value], reference["1", value]) for value in LEVELS}

    first_switch = windows[0][1]
    runts = [(begin, value, length) for begin, value, length in phases
             if begin >= first_switch and length < floor[value] - ROUNDING_PS]
    for begin, value, length in runts[:3]:
        errors.append(f"{LEVELS[value]} phase of {length} ps at {begin} ps, shorter than the settled "
                      f"{floor[value]} ps")
    if len(runts) > 3:
        errors.append(f"{len(runts)} phases in all shorter than the settled ones")

    summary = {"high": min(length for _, value, length in phases if value == "1"),
               "low": min(length for _, value, length in phases if value == "0"),
               "runts": len(runts),
               "under limit": sum(length < clock_switch_netlist.MIN_PHASE_PS for _, _, length in phases)}
    for rate, name in RATES.items():
        period = clock_switch_netlist.PERIOD_PS[rate]
        summary[name] = (reference[rate, "1"], reference[rate, "0"], 100.0 * reference[rate, "1"] / period)
    return errors, summary


def run_corner(corner, sdf_path, arguments):
    clock = netlist_sim.Stopwatch()
    work = (arguments.work / corner).resolve()
    copy = netlist_sim.prepare(arguments.netlist, work)
    netlist = netlist_sim.Netlist(copy)
    grouped = GroupedNetlist(copy)
    test_mux, root, leaves, macros = write_includes(netlist, grouped, work)

    sdf = Sdf(sdf_path, CORNERS[corner])
    files, problems, checked, excluded = annotate(grouped, sdf)
    folder = work / "sdf"
    folder.mkdir(exist_ok=True)
    for stale in folder.glob("*.sdf"):
        stale.unlink()
    for group, lines in enumerate(files):
        (folder / f"g{group}.sdf").write_text("\n".join(lines) + "\n")
    grouped.write(copy)

    sources = [TIMED_CELLS] + macro_cores(work) + kit_copies(work) + [copy]
    image = work / "clock_switch_sdf_tb.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gspecify", "-DNETLIST_SDF", "-I", work, "-I", HERE,
               "-o", image, "-s", "clock_switch_netlist_tb", HERE / "clock_switch_netlist_tb.sv"]
    netlist_sim.run(command + sources, work / "compile.log")
    compile_warnings = [line for line in (work / "compile.log").read_text().splitlines() if line.strip()]

    bench_log = work / "clock_switch_sdf.log"
    simulator_log = work / "vvp.log"
    bench_log.unlink(missing_ok=True)
    simulator_log.unlink(missing_ok=True)
    netlist_sim.simulate(image, [f"log={bench_log}", f"sdf={folder}"], simulator_log)
    log, annotation, violations, total = read_logs(bench_log, simulator_log)

    # Phases at the root and at every probed leaf
    settled = [(int(time), rate, step) for time, rate, step in log["SETTLED"]]
    switches = [(int(time), value) for time, value in log["R"]]
    probes = [("mux output", [(int(time), value) for time, value in log["E"]])]
    for index, (name, pin) in enumerate(leaves):
        probes.append((f"{name}/{pin}", [(int(time), value) for probe, time, value in log["L"] if probe == str(index)]))
    phases = []
    errors = []
    for label, edges in probes:
        phase_errors, summary = check_phases(edges, settled, switches)
        rate_errors, _ = clock_switch_netlist.check_rates(edges, settled)
        errors += [f"{label}: {error}" for error in phase_errors[:5] + rate_errors[:5]]
        phases.append((label, summary, not phase_errors and not rate_errors))

    errors += [" ".join(fields) for fields in log["ERROR"]]
    errors += [f"netlist and SDF: {problem}" for problem in problems[:10]]
    errors += [f"annotation: {line}" for line in annotation[:10]]
    errors += [f"compile: {line}" for line in compile_warnings[:5]]
    errors += [f"timing check: {readable(line, grouped)}" for line in violations[:10]]
    if len(settled) != clock_switch_netlist.STEPS or len(log["REVERSE"]) != clock_switch_netlist.REVERSALS:
        errors.append(f"{len(settled)} of {clock_switch_netlist.STEPS} switch steps and {len(log['REVERSE'])} of "
                      f"{clock_switch_netlist.REVERSALS} reversals ran")

    return {"corner": corner, "sdf": sdf_path, "root": root, "test_mux": test_mux, "counts": sdf.counts,
            "bus_spread": sdf.bus_spread, "checked": checked, "excluded": excluded, "phases": phases,
            "width_nets": len(grouped.widths),
            "violations": total, "annotation": len(annotation) + len(problems) + len(compile_warnings),
            "state": "equal" if not log["ERROR"] else f"{len(log['ERROR'])} bench errors",
            "errors": errors, "time": str(clock)}


# ============================================================================
# Report
# ============================================================================


def report(results):
    lines = []
    for result in results:
        counts = result["counts"]
        lines += [
            f"corner {result['corner']}, {CORNERS[result['corner']]} delays of {result['sdf'].name}",
            f"  {counts['cells']} cells, {counts['iopaths']} IOPATHs ({counts['bus iopaths merged']} macro bus paths "
            f"merged, widest bit spread {result['bus_spread']:.1f} ps), {counts['interconnects']} interconnects "
            f"({counts['interconnects under 0.5 ps']} under 0.5 ps)",
            f"  left out: {counts['conditional iopaths dropped']} conditional IOPATHs, "
            f"{counts['conditional checks dropped']} conditional checks, {counts['periods dropped']} periods; "
            f"{counts['conditional-only arcs folded']} arcs with conditional delays only took their largest",
            f"  {result['checked']} sequential cells checked, setup and hold off at {result['excluded']} "
            f"synchronizer first stages, widths on {result['width_nets']} clock nets",
            f"  {'probe':<60} {'shortest':>17} {'full rate, settled':>22} {'reduced rate, settled':>22} "
            f"{'runts':>6} {'under':>6}  result",
            f"  {'':<60} {'high':>8} {'low':>8} {'high':>7} {'low':>7} {'duty':>6} {'high':>7} {'low':>7} "
            f"{'duty':>6} {'':>6} {'625 ps':>6}",
        ]
        for label, summary, good in result["phases"]:
            if summary is None:
                lines.append(f"  {label:<60} {'-':>8} {'-':>8} {'-':>7} {'-':>7} {'-':>6} {'-':>7} {'-':>7} "
                             f"{'-':>6} {'-':>6} {'-':>6}  FAIL")
                continue
            rates = ""
            for name in RATES.values():
                high, low, duty = summary[name]
                rates += f" {high:>7} {low:>7} {duty:>5.1f}%"
            lines.append(f"  {label:<60} {summary['high']:>8} {summary['low']:>8}{rates} {summary['runts']:>6} "
                         f"{summary['under limit']:>6}  {'pass' if good else 'FAIL'}")
        lines.append(f"  phases in ps, runts under the shorter settled phase of their level less {ROUNDING_PS} ps, "
                     f"timing-check violations {result['violations']}, annotation warnings {result['annotation']}, "
                     f"state {result['state']}, run time {result['time']}")
    return lines


def main():
    options = argparse.ArgumentParser()
    options.add_argument("netlist", nargs="?", type=pathlib.Path, default=netlist_sim.DEFAULT_NETLIST)
    options.add_argument("--sdf", action="append", default=[], metavar="CORNER=FILE", required=True)
    options.add_argument("--work", type=pathlib.Path, default=netlist_sim.DEFAULT_WORK / "clock_switch_sdf")
    options.add_argument("--table", type=pathlib.Path, help="phase table to write")
    arguments = options.parse_args()

    corners = {}
    for item in arguments.sdf:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise CheckError(f"--sdf {item} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
        corners[corner] = pathlib.Path(path).resolve()

    clock = netlist_sim.Stopwatch()
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = {corner: pool.submit(run_corner, corner, path, arguments) for corner, path in corners.items()}
    results = []
    failed = False
    for corner, future in futures.items():
        try:
            results.append(future.result())
        except CheckError as error:
            print(f"corner {corner}: FAIL\n  {error}")
            failed = True

    lines = report(results)
    print("\n".join(lines))
    for result in results:
        for error in result["errors"][:20]:
            print(f"  {result['corner']}: {error}")
        failed |= bool(result["errors"])
    if arguments.table:
        arguments.table.parent.mkdir(parents=True, exist_ok=True)
        arguments.table.write_text("\n".join(lines) + "\n")
    print(f"run time {clock}")
    failed |= not results
    print("clock switch SDF: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"clock switch SDF: FAIL\n  {error}")
        sys.exit(1)
