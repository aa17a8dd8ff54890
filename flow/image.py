# ----------------------------------------------------------------------------
# image.py    Placement picture coloured by unit
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay
import odb

UNITS = [
    ("port groups",     r"group\[",                  0x4f9fe0),
    ("cost unit",       r"u_cost\.",                 0xe0c040),
    ("context table",   r"u_scheduler\.u_context\.", 0x50c878),
    ("scheduler",       r"u_scheduler\.",            0xe07040),
    ("tracker",         r"u_tracker\.",              0xb070e0),
    ("APB and CSRs",    r"u_(apb_bridge|csr)\.",     0xe050a0),
    ("clocking",        r"u_clocking\.",             0xffffff),
    ("unnamed logic",   r"",                         0x707070),
]
# Synthesis keeps unit names on registers only, so logic gates stay grey
MACRO_COLOUR = 0xd8d8d8
OUTLINE_COLOUR = 0xa0a0a0

odb_file, png_file = sys.argv[1:]
block = odb.read_db(odb.dbDatabase.create(), odb_file).getChip().getBlock()

# ============================================================================
# Boxes by unit
# ============================================================================

picture = db.Layout()
picture.dbu = 1.0 / block.getDbUnitsPerMicron()
cell = picture.create_cell("placement")
unit_layers = [picture.layer(index, 0) for index in range(len(UNITS))]
macro_layer = picture.layer(100, 0)
outline_layer = picture.layer(101, 0)

for inst in block.getInsts():
    outline = inst.getBBox()
    box = db.Box(outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    if inst.getMaster().isBlock():
        cell.shapes(macro_layer).insert(box)
        continue
    name = inst.getName().replace("\\", "")
    index = next(i for i, (_, pattern, _) in enumerate(UNITS) if re.match(pattern, name))
    cell.shapes(unit_layers[index]).insert(box)

die = block.getDieArea()
corners = [(die.xMin(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), die.yMax()),
           (die.xMin(), die.yMax()), (die.xMin(), die.yMin())]
cell.shapes(outline_layer).insert(db.Path([db.Point(x, y) for x, y in corners], 200))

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

for index, (_, _, colour) in enumerate(UNITS):
    show(index, colour)
show(100, MACRO_COLOUR)
show(101, OUTLINE_COLOUR)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
bounds = picture.top_cell().bbox()
width = 2400
view.save_image(png_file, width, int(width * bounds.height() / bounds.width()) + 20)
