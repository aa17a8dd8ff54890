# ----------------------------------------------------------------------------
# route_image.py    Routing and clock tree pictures of the routed block
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay
import odb

LAYER_COLOURS = {
    "M2": 0x3060c0, "M3": 0x30a060, "M4": 0xc0a030,
    "M5": 0xc05030, "M6": 0xa040c0, "M7": 0x40c0c0,
}
CELL_COLOUR = 0x303030
MACRO_COLOUR = 0x707070
OUTLINE_COLOUR = 0xa0a0a0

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

die = block.getDieArea()
corners = [(die.xMin(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), die.yMax()),
           (die.xMin(), die.yMax()), (die.xMin(), die.yMin())]
top.shapes(outline_layer).insert(db.Path([db.Point(x, y) for x, y in corners], 200))

# ============================================================================
# Picture
# ============================================================================

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()

def show(layer_number, colour):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

show(100, CELL_COLOUR)
show(101, MACRO_COLOUR)
for index, colour in enumerate(LAYER_COLOURS.values()):
    show(index, colour)
show(102, OUTLINE_COLOUR)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
bounds = picture.top_cell().bbox()
width = 1600
view.save_image(png_file, width, int(width * bounds.height() / bounds.width()) + 20)
print(f"route_image: {wires} {mode} wire shapes drawn into {png_file}")
