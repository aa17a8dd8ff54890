# ----------------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

# Utilization is held at the floorplan, after the scan swap and the taps,
# and may grow by the buffers and sizing of the placement repair.
UTILIZATION_TOLERANCE = 1.0
REPAIR_GROWTH = 6.0
ASPECT_TOLERANCE = 0.005
CHAIN_SPREAD = 0.05

INTERFACE_EDGES = [
    (r"telem_", "north"),
    (r"desc_", "west"),
    (r"(grant_|cmpl|clk_full$|clk_reduced$|rst_n$|rate_sel$)", "south"),
    (r"(apb_|pclk$|presetn$|scan_|test_mode$)", "east"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.exists(path):
        print(f"FAIL cannot read {path}")
        sys.exit(1)
    database = odb.read_db(odb.dbDatabase.create(), path)
    return database.getChip().getBlock()


def utilization(block):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts())
    return 100.0 * used / (core.dx() * core.dy())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# ============================================================================
# Inputs
# ============================================================================

if len(sys.argv) != 3:
    print("FAIL usage: check_floorplan.py PLACED.odb CONFIG.mk")
    sys.exit(1)

placed_path, config_path = sys.argv[1:]
settings = read_settings(config_path)
block = load(placed_path)
floorplan = load(os.path.join(os.path.dirname(placed_path), "2_floorplan.odb"))
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# ============================================================================
# Outline and utilization
# ============================================================================

target = float(settings["TARGET_UTILIZATION"])
at_floorplan = utilization(floorplan)
at_placement = utilization(block)
print(f"utilization {at_floorplan:.2f}% at floorplan, {at_placement:.2f}% placed, target {target:.0f}%")
# The outline was sized from the target when it was frozen. A later netlist
# keeps the outline, so its utilization may only rise within the repair room.
frozen = settings.get("FROZEN_DIE", "").split()
if frozen:
    width, height = (round(float(value) * unit) for value in frozen)
    if (die.dx(), die.dy()) != (width, height):
        fail(f"die {die.dx() / unit:.3f} x {die.dy() / unit:.3f} um is not the frozen "
             f"{width / unit:.3f} x {height / unit:.3f} um")
    if not target - UTILIZATION_TOLERANCE <= at_floorplan <= target + REPAIR_GROWTH:
        fail(f"floorplan utilization {at_floorplan:.2f}% in the frozen outline is outside "
             f"{target - UTILIZATION_TOLERANCE:.0f}..{target + REPAIR_GROWTH:.0f}%")
elif abs(at_floorplan - target) > UTILIZATION_TOLERANCE:
    fail(f"floorplan utilization {at_floorplan:.2f}% is not {target:.0f} +- {UTILIZATION_TOLERANCE}%")
if not target - UTILIZATION_TOLERANCE <= at_placement <= target + REPAIR_GROWTH:
    fail(f"placed utilization {at_placement:.2f}% outside {target - UTILIZATION_TOLERANCE:.0f}"
         f"..{target + REPAIR_GROWTH:.0f}%")

aspect = die.dx() / die.dy()
wanted = float(settings["DIE_ASPECT_RATIO"])
print(f"die {die.dx() / unit:.3f} x {die.dy() / unit:.3f} um, aspect {aspect:.3f}")
if abs(aspect / wanted - 1.0) > ASPECT_TOLERANCE:
    fail(f"die aspect {aspect:.3f} is not {wanted}")
if die.dx() < die.dy():
    fail("long edges are not north and south")

# ============================================================================
# Macros and keep-outs
# ============================================================================

halo = round(float(settings["MACRO_HALO"]) * unit)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
masters = sorted(inst.getMaster().getName() for inst in macros)
if masters != ["fakeram7_256x34"] * 4 + ["fakeregfile_64x64"] * 8:
    fail(f"macros are {masters}")

pin_tracks = block.findTrackGrid(block.getTech().findLayer("M4")).getGridY()
pin_pitch = pin_tracks[1] - pin_tracks[0]

keepouts = []
for inst in macros:
    name = inst.getName()
    outline = box(inst.getBBox())
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"{name} stands {inst.getOrient()}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
        fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
    # Flush with the core edge, or raised by less than one M4 pitch to put
    # the pins on track
    if not 0 <= outline[1] - core.yMin() < pin_pitch:
        fail(f"{name} is not flush with the south core edge")
    margins = inst.getHalo()
    if margins is None or box(margins) != (halo, halo, halo, halo):
        fail(f"{name} halo is not {halo / unit} um on every side")
    keepouts.append((name, (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)))

    # The pin edge (west at R0) must face open core, not a neighbour's back
    pin_x = outline[0] if inst.getOrient() == "R0" else outline[2]
    facing = (pin_x - 3 * halo, outline[1], pin_x, outline[3]) if inst.getOrient() == "R0" \
        else (pin_x, outline[1], pin_x + 3 * halo, outline[3])
    for other in macros:
        if other is not inst and overlaps(facing, box(other.getBBox())):
            fail(f"{name} pins face {other.getName()}")
print(f"macros {len(macros)}, orientations {sorted(set(inst.getOrient() for inst in macros))}")

# The rows stop at every halo, which keeps cells out once legalization has
# snapped them to the rows. A global placement is judged on the rows only.
for row in block.getRows():
    for name, keepout in keepouts:
        if overlaps(box(row.getBBox()), keepout):
            fail(f"row {row.getName()} enters the halo of {name}")
            break

site = block.getRows()[0].getSite()
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
legalized = all((inst.getLocation()[0] - core.xMin()) % site.getWidth() == 0
                and (inst.getLocation()[1] - core.yMin()) % site.getHeight() == 0 for inst in cells)
print(f"keep-outs judged on rows{' and cells' if legalized else ', cells not yet legalized'}")

intruders = 0
for inst in cells if legalized else []:
    outline = box(inst.getBBox())
    for name, keepout in keepouts:
        if overlaps(outline, keepout):
            intruders += 1
            if intruders <= 5:
                fail(f"{inst.getName()} inside the halo of {name}")
if intruders:
    fail(f"{intruders} cells inside macro halos")

# Port groups stay in their regions. Members are judged by their centres, so
# that a global placement is held to the same rule as a legalized one.
def centre(inst):
    outline = inst.getBBox()
    return ((outline.xMin() + outline.xMax()) // 2, (outline.yMin() + outline.yMax()) // 2)


def inside(point, rect):
    return rect[0] < point[0] < rect[2] and rect[1] < point[1] < rect[3]


for region in block.getRegions():
    bounds = [box(rect) for rect in region.getBoundaries()]
    outside = 0
    members = 0
    for group in region.getGroups():
        for inst in group.getInsts():
            members += 1
            if not any(inside(centre(inst), b) for b in bounds):
                outside += 1
    if outside:
        fail(f"{outside} of {members} cells outside region {region.getName()}")
groups = len(block.getRegions())
print(f"port-group regions {groups}")
if groups != 8:
    fail(f"{groups} port-group regions, not 8")

# ============================================================================
# Pins
# ============================================================================

def edge_of(rect):
    if rect[3] == die.yMax():
        return "north"
    if rect[1] == die.yMin():
        return "south"
    if rect[0] == die.xMin():
        return "west"
    if rect[2] == die.xMax():
        return "east"
    return "inside"


context_east = max((inst.getBBox().xMax() for inst in macros
                    if inst.getMaster().getName() == "fakeregfile_64x64"), default=core.xMin())
tracker_west = min((inst.getBBox().xMin() for inst in macros
                    if inst.getMaster().getName() == "fakeram7_256x34"), default=core.xMax())
column = core.dx() / 8.0
top_level = block.getTech().findRoutingLayer(7)
for bterm in block.getBTerms():
    name = bterm.getName()
    shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
    if not shapes:
        fail(f"pin {name} is not placed")
        continue
    rect = box(shapes[0])
    layers = {shape.getTechLayer().getName() for shape in shapes}
    if bterm.getSigType() in ("POWER", "GROUND"):
        if layers != {top_level.getName()}:
            fail(f"supply pin {name} on {sorted(layers)}")
        continue
    if any(shape.getTechLayer().getRoutingLevel() > 7 for shape in shapes):
        fail(f"pin {name} above {top_level.getName()}")
    edge = edge_of(rect)
    wanted = next((side for pattern, side in INTERFACE_EDGES if re.match(pattern, name)), None)
    if wanted is None:
        fail(f"pin {name} belongs to no interface")
    elif edge != wanted:
        fail(f"pin {name} on the {edge} edge, not {wanted}")
    elif wanted == "south" and not (context_east <= rect[0] and rect[2] <= tracker_west):
        fail(f"pin {name} is not between the macro groups")
    lane = re.match(r"telem_(valid|port|depth)\[(\d+)\]", name)
    if lane:
        width = {"valid": 1, "port": 6, "depth": 12}[lane.group(1)]
        index = int(lane.group(2)) // width
        center = (rect[0] + rect[2]) / 2
        if not core.xMin() + index * column <= center <= core.xMin() + (index + 1) * column:
            fail(f"pin {name} is not over port-group column {index}")

# ============================================================================
# Routing layers
# ============================================================================

tech = block.getTech()
low = tech.findRoutingLayer(block.getMinRoutingLayer()).getName()
high = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
print(f"routing layers {low}..{high}, settings {settings['MIN_ROUTING_LAYER']}..{settings['MAX_ROUTING_LAYER']}")
if (low, high) != ("M2", "M7") or (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) != ("M2", "M7"):
    fail("routing layers are not M2..M7")
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > 7:
                fail(f"supply wire of {net.getName()} on {layer.getName()}")
                break

# ============================================================================
# Scan chains
# ============================================================================

def continuation(net):
    """The scan pin that a chain net feeds, through buffers and inverters."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            return ("flop", inst)
        if master.startswith("DLL") and pin == "D":
            return ("lockup", inst)
        if inst.getName().startswith("scan_out_gate_"):
            return ("end", inst)
        if re.match(r"(BUF|INV|HB)", master):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found = continuation(output.getNet())
                if found:
                    return found
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def ports_driven(net):
    """Ports that a net reaches, through buffers."""
    names = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                names += ports_driven(output.getNet())
    return names


def ports_driving(net):
    """Ports that drive a net, through buffers."""
    names = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and is_buffer(iterm.getInst()):
            source = next(term for term in iterm.getInst().getITerms() if term.isInputSignal())
            if source.getNet() is not None:
                names += ports_driving(source.getNet())
    return names


def output_net(inst, pin):
    term = inst.findITerm(pin)
    return term.getNet() if term else None


chains = int(settings["SCAN_CHAINS"])
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
stitched = set()
lengths = []
lockups = 0
for chain in range(chains):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    length = 0
    step = continuation(net) if net else None
    while step and step[0] != "end":
        kind, inst = step
        if kind == "flop":
            if inst.getName() in stitched:
                fail(f"chain {chain} passes {inst.getName()} twice")
                break
            stitched.add(inst.getName())
            length += 1
            net = output_net(inst, "QN")
        else:
            lockups += 1
            net = output_net(inst, "Q")
        step = continuation(net) if net else None
    if not step:
        fail(f"chain {chain} does not reach scan_out[{chain}]")
        continue
    gate = step[1]
    drives = [name for term in gate.getITerms() if term.isOutputSignal() and term.getNet()
              for name in ports_driven(term.getNet())]
    if f"scan_out[{chain}]" not in drives:
        fail(f"chain {chain} ends on {gate.getName()}, which drives {drives}")
    gated = [name for term in gate.getITerms() if term.isInputSignal() and term.getNet()
             for name in ports_driving(term.getNet())]
    if "test_mode" not in gated:
        fail(f"scan_out[{chain}] is not gated by test_mode")
    lengths.append(length)

print(f"scan chains {len(lengths)}, lengths {lengths}, lockup latches {lockups}")
if len(lengths) != chains:
    fail(f"{len(lengths)} complete chains, not {chains}")
if lockups != 1:
    fail(f"{lockups} lockup latches, not 1")
if scan_flops - stitched:
    fail(f"{len(scan_flops - stitched)} scan flops on no chain")
if lengths and (max(lengths) - min(lengths)) > CHAIN_SPREAD * sum(lengths) / len(lengths):
    fail(f"chain lengths {min(lengths)}..{max(lengths)} differ by more than {CHAIN_SPREAD:.0%}")

# ============================================================================
# Verdict
# ============================================================================

if failures:
    print(f"check_floorplan: FAIL ({len(failures)} findings)")
    sys.exit(1)
print("check_floorplan: PASS")
