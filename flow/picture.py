# ----------------------------------------------------------------------------
# picture.py    Die outline, layer colours and PNG output for layout pictures
# ----------------------------------------------------------------------------
# Shared by flow/image.py (placement pictures) and scripts/route_image.py
# (routing and clock tree pictures).

import klayout.db as db
import klayout.lay as lay

OUTLINE_COLOUR = 0xa0a0a0


def draw_outline(block, cell, layer):
    """Draws the die outline of an odb block into a KLayout cell."""
    die = block.getDieArea()
    corners = [(die.xMin(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), die.yMax()),
               (die.xMin(), die.yMax()), (die.xMin(), die.yMin())]
    cell.shapes(layer).insert(db.Path([db.Point(x, y) for x, y in corners], 200))


def save(picture, layers, png_file, width):
    """Writes the picture as a PNG of the given width on a black background,
    one solid colour for each (layer number, colour) pair, in that order."""
    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.clear_layers()
    for layer_number, colour in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    bounds = picture.top_cell().bbox()
    view.save_image(png_file, width, int(width * bounds.height() / bounds.width()) + 20)
