import sys

import klayout.lay as lay

# The view's size follows the top cell, so the picture keeps the die's shape.
gds, layer_properties, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
box = view.cellview(0).cell.dbbox()
view.save_image(png, width, round(width * box.height() / box.width()))
