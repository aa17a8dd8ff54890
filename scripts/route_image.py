# ----------------------------------------------------------------------------
# route_image.py    Routing and clock tree pictures of the routed block
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from picture import OUTLINE_COLOUR, draw_outline, save  # noqa: E402

LAYER_COLOURS = {
    "M2": 0x3060c0, "M3": 0x30a060, "M4": 0xc0a030,
    "M5": 0xc05030, "M6": 0xa040c0, "M7": 0x40c0c0,
}
CELL_COLOUR = 0x303030
MACRO_COLOUR = 0x707070

mode, odb_file, png_file = sys.argv[1:]
if mode not in ("routing", "clock"):
    sys.exit(f"route_image: mode must be routing or clock, not {mode}")
block = odb.read_db(odb.dbDatabase.create(), odb_file).getChip().getBlock()

picture = db.Layout()
picture.dbu = 1.0 / block.getDbUnitsPerMicron()
top = picture.create_cell("routed")
layers = {name: picture.layer(index, 0) for index, name in enumerate(LAYER_COLOURS)}
cell_layer = picture.layer(100, 0)
macro_layer = picture.layer(101, 0)
outline_layer = picture.layer(102, 0)

# ============================================================================
# Cells and wires
# ============================================================================

for inst in block.getInsts():
    outline = inst.getBBox()
    box = db.Box(outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    top.shapes(macro_layer if inst.getMaster().isBlock() else cell_layer).insert(box)

wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if mode == "clock" and net.getSigType() != "CLOCK":
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            name = segment.layer.getName()
            if name in layers:
                top.shapes(layers[name]).insert(db.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                wires += 1
if wires == 0:
    sys.exit(f"route_image: no {mode} wires in {odb_file}")

draw_outline(block, top, outline_layer)

# ============================================================================
# Picture
# ============================================================================

save(picture, [(100, CELL_COLOUR), (101, MACRO_COLOUR)]
     + [(index, colour) for index, colour in enumerate(LAYER_COLOURS.values())]
     + [(102, OUTLINE_COLOUR)], png_file, 1600)
print(f"route_image: {wires} {mode} wire shapes drawn into {png_file}")
