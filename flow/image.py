# ----------------------------------------------------------------------------
# image.py    Picture of the placed layout
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# The upper straps would hide the cells
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if re.match(r"(M[5-9]|V[4-9])\b", properties.source_name or properties.name or ""):
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
layout = view.active_cellview().layout()
box = layout.top_cell().bbox()
width = 2400
view.save_image(png_file, width, int(width * box.height() / box.width()) + 60)
