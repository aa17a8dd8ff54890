# ----------------------------------------------------------------------------
# netlist_sim.py    Netlist preparation, queries and simulator runs
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

DEFAULT_NETLIST = ROOT / "build" / "flow" / "results" / "asap7" / "csched" / "base" / "6_final.v"
DEFAULT_WORK = ROOT / "build" / "netsim"

KIT_CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MODEL_FILES = [
    HERE / "netlist_cells.sv",
    ROOT / "sim" / "fakeregfile_64x64.sv",
    ROOT / "sim" / "fakeram7_256x34.sv",
]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "rd_out", "rdata_out"}


class CheckError(Exception):
    pass


def argument_parser(work_name):
    options = argparse.ArgumentParser()
    options.add_argument("netlist", nargs="?", type=pathlib.Path, default=DEFAULT_NETLIST)
    options.add_argument("--work", type=pathlib.Path, default=DEFAULT_WORK / work_name)
    return options


# ============================================================================
# Netlist copy
# ============================================================================


# The kit's models exist in the R flavour only. The L and SL cells have the
# same function, so the copy renames every cell to its R twin.
def prepare(netlist, work):
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} not found")
    missing = [str(path) for path in [KIT_CELLS / name for name in KIT_FILES] + MODEL_FILES if not path.is_file()]
    if missing:
        raise CheckError(f"cell models not found: {' '.join(missing)}")

    work.mkdir(parents=True, exist_ok=True)
    text = netlist.read_text()
    text = re.sub(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)", r"\1R\2", text, flags=re.MULTILINE)
    copy = work / "csched_netlist.v"
    copy.write_text("`timescale 1ps/1ps\n" + text)
    return copy


def sources(netlist_copy):
    return [str(path) for path in MODEL_FILES] + [str(KIT_CELLS / name) for name in KIT_FILES] + [str(netlist_copy)]


# ============================================================================
# Netlist queries
# ============================================================================


def plain(name):
    return name.strip().lstrip("\\").strip()


def base_master(master):
    return re.sub(r"_ASAP7_75t_(?:L|R|SL)$", "", master)


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.loads = {}
        text = path.read_text()
        body = text[text.index(");") + 2:]
        instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
        pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
        for statement in body.split(";"):
            match = instance_pattern.match(statement)
            if not match or match.group(1) in ("input", "output", "wire", "inout"):
                continue
            master = match.group(1)
            name = plain(match.group(2))
            pins = {}
            for pin, expression in pin_pattern.findall(match.group(3)):
                nets = [plain(bit) for bit in expression.strip().strip("{}").split(",") if bit.strip()]
                pins[pin] = nets
                if pin not in OUTPUT_PINS:
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))
            self.instances[name] = (master, pins)

    def master(self, name):
        return base_master(self.instances[name][0])

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None

    def sinks(self, net):
        return self.loads.get(net, [])

    # Nets reachable from a net through buffers and inverters, with the
    # number of inversions on the way
    def buffered_nets(self, net, parity=0):
        found = {}
        pending = [(net, parity)]
        while pending:
            net, parity = pending.pop()
            if net is None or net in found:
                continue
            found[net] = parity
            for name, pin in self.sinks(net):
                master = self.master(name)
                if pin == "A" and master.startswith(("BUF", "HB")):
                    pending.append((self.net(name, "Y"), parity))
                elif pin == "A" and master.startswith("INV"):
                    pending.append((self.net(name, "Y"), parity ^ 1))
        return found


# ============================================================================
# Clocking unit
# ============================================================================


# The root of sched_clk is the output of the test mux, the first cell behind
# the rate OR that is not a buffer
def sched_root(netlist):
    muxes = set()
    for net in netlist.buffered_nets("u_clocking.rate_clock"):
        for name, _ in netlist.sinks(net):
            if not netlist.master(name).startswith(("BUF", "HB", "INV")):
                muxes.add(name)
    if len(muxes) != 1:
        raise CheckError(f"u_clocking.rate_clock reaches {len(muxes)} cells other than buffers, expected the test mux")
    test_mux = muxes.pop()
    return test_mux, netlist.net(test_mux, "Y")


# Flops of the rate mux, which has no reset. The reset synchronizers are left
# out, since the resets must clear them.
def mux_flops(netlist):
    flops = []
    for name, (master, _) in netlist.instances.items():
        if name.startswith("u_clocking.") and "reset_sync" not in name and \
           base_master(master).startswith(("DFF", "SDF")):
            flops.append(name)
    if not flops:
        raise CheckError("no flops of the rate mux found in u_clocking")
    return sorted(flops)


def gate_enables(netlist):
    gates = sorted(name for name in netlist.instances
                   if name.startswith("u_clocking.") and netlist.master(name).startswith("ICG"))
    if len(gates) != 2:
        raise CheckError(f"{len(gates)} clock gates found in u_clocking, expected 2")
    return [netlist.net(gate, "ENA") for gate in gates]


def escaped(name):
    return f"dut.\\{name} "


# Hierarchical names that the functional testbenches take from the netlist
def write_query(netlist, work):
    test_mux, root = sched_root(netlist)
    flops = mux_flops(netlist)
    enables = gate_enables(netlist)
    lines = [
        f"wire sched_clock   = {escaped(root)};",
        f"wire gate_enable_0 = {escaped(enables[0])};",
        f"wire gate_enable_1 = {escaped(enables[1])};",
        "",
        "task automatic preset_mux_flops;",
    ]
    lines += [f"  {escaped(flop)}.state = 1'b0;" for flop in flops]
    lines += ["endtask", ""]
    (work / "netlist_query.svh").write_text("\n".join(lines))
    return test_mux, root, flops


# ============================================================================
# Simulator runs
# ============================================================================


def run(command, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT)
    except FileNotFoundError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = "\n".join(pathlib.Path(log).read_text().splitlines()[-10:])
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}\n{tail}")


def compile_bench(bench, top, netlist_copy, work):
    image = work / f"{top}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-I", work, "-I", HERE, "-o", image, "-s", top, bench]
    run(command + sources(netlist_copy), work / "compile.log")
    return image


def simulate(image, plusargs, log):
    run(["vvp", "-n", image] + [f"+{argument}" for argument in plusargs], log)


class Stopwatch:
    def __init__(self):
        self.start = time.monotonic()

    def __str__(self):
        return f"{time.monotonic() - self.start:.0f} s"
