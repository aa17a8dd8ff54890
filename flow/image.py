# ----------------------------------------------------------------------------
# image.py    Placement picture coloured by unit
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import OUTLINE_COLOUR, draw_outline, save  # noqa: E402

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

draw_outline(block, cell, outline_layer)

# ============================================================================
# Picture
# ============================================================================

save(picture, [(index, colour) for index, (_, _, colour) in enumerate(UNITS)]
     + [(100, MACRO_COLOUR), (101, OUTLINE_COLOUR)], png_file, 2400)
