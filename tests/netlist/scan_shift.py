#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import pathlib
import sys

import netlist_sim
from netlist_sim import CheckError

CHAINS = 8
EXTRA_CYCLES = 256
MINIMUM_COMPARED = 128
CHAIN_REPORT = netlist_sim.ROOT / "build" / "flow" / "reports" / "asap7" / "csched" / "base" / "scan_chains.txt"

# ============================================================================
# Chain report
# ============================================================================


def report_lengths(path):
    if not path.is_file():
        raise CheckError(f"chain report {path} not found")
    lengths = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[1] == "scan_lockup":
            continue
        chain = int(fields[0])
        lengths[chain] = lengths.get(chain, 0) + 1
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


# ============================================================================
# Chain structure
# ============================================================================


def next_stage(netlist, net, parity):
    stages = []
    for reached, reached_parity in netlist.buffered_nets(net, parity).items():
        for name, pin in netlist.sinks(reached):
            master = netlist.master(name)
            if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D") or \
               (name.startswith("scan_out_gate_") and pin == "A"):
                stages.append((name, reached_parity))
    return stages


# Follows one chain from its scan_in port to its scan_out port. Every flop
# inverts, since the SDFH cells have only QN.
def trace_chain(netlist, chain):
    net = f"scan_in[{chain}]"
    parity = 0
    flops = 0
    while True:
        stages = next_stage(netlist, net, parity)
        if len(stages) != 1:
            where = "scan_in" if flops == 0 else f"flop {flops}"
            names = " ".join(name for name, _ in stages) or "nothing"
            raise CheckError(f"chain {chain}: {where} reaches {names}")
        name, parity = stages[0]
        master = netlist.master(name)
        if master.startswith("SDFH"):
            flops += 1
            parity ^= 1
            net = netlist.net(name, "QN")
        elif master.startswith("DLL"):
            net = netlist.net(name, "Q")
        else:
            break
        if flops > len(netlist.instances):
            raise CheckError(f"chain {chain}: loop")

    if name != f"scan_out_gate_{chain}":
        raise CheckError(f"chain {chain}: ends on {name}")
    port = f"scan_out[{chain}]"
    reached = netlist.buffered_nets(netlist.net(name, "Y"), parity)
    if port not in reached:
        raise CheckError(f"chain {chain}: {name} does not reach {port}")
    return flops, reached[port]


# ============================================================================
# Shift result
# ============================================================================


def read_log(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[-1] != "END":
        raise CheckError(f"{path}: run did not finish")
    return [line.split() for line in lines[:-1]]


def bit(word, chain):
    return word[CHAINS - 1 - chain]


def inverted(value, parity):
    if value not in "01" or not parity:
        return value
    return "1" if value == "0" else "0"


# Smallest chain length that explains the whole scan_out stream
def measured_length(samples, chain, parity):
    for length in range(1, len(samples) - MINIMUM_COMPARED + 2):
        if all(inverted(bit(samples[cycle - length + 1][0], chain), parity) == bit(samples[cycle][1], chain)
               for cycle in range(length - 1, len(samples))):
            return length
    return None


# ============================================================================
# Main
# ============================================================================


def main():
    options = netlist_sim.argument_parser("scan_shift")
    options.add_argument("--chains", type=pathlib.Path, default=CHAIN_REPORT)
    arguments = options.parse_args()
    work = arguments.work.resolve()
    clock = netlist_sim.Stopwatch()

    lengths = report_lengths(arguments.chains)
    copy = netlist_sim.prepare(arguments.netlist, work)
    netlist = netlist_sim.Netlist(copy)

    structure = {}
    errors = []
    for chain in range(CHAINS):
        try:
            structure[chain] = trace_chain(netlist, chain)
        except CheckError as error:
            errors.append(str(error))

    here = pathlib.Path(__file__).resolve().parent
    image = netlist_sim.compile_bench(here / "scan_shift_tb.sv", "scan_shift_tb", copy, work)
    log = work / "scan_shift.log"
    log.unlink(missing_ok=True)
    cycles = max(lengths.values()) + EXTRA_CYCLES
    netlist_sim.simulate(image, [f"cycles={cycles}", f"log={log}"], work / "vvp.log")
    samples = read_log(log)

    print(f"{'chain':<6} {'report':>7} {'netlist':>8} {'parity':>7} {'shifted':>8}  result")
    for chain in range(CHAINS):
        expected = lengths[chain]
        if chain not in structure:
            print(f"{chain:<6} {expected:>7} {'broken':>8} {'-':>7} {'-':>8}  FAIL")
            continue
        flops, parity = structure[chain]
        shifted = measured_length(samples, chain, parity)
        good = flops == expected and shifted == expected
        shown = "none" if shifted is None else str(shifted)
        print(f"{chain:<6} {expected:>7} {flops:>8} {'odd' if parity else 'even':>7} {shown:>8}  "
              f"{'pass' if good else 'FAIL'}")
        if not good:
            errors.append(f"chain {chain}: report {expected}, netlist {flops}, shifted {shown}")

    print(f"{cycles} scan_clk cycles in {clock}")
    for error in errors:
        print(f"  {error}")
    print("scan shift: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL\n  {error}")
        sys.exit(1)
