"""Picture of a streamed layout, with the kit's layer colours.

usage: gds_picture.py GDS LAYER_PROPERTIES IMAGE [WIDTH]
"""

import sys

import klayout.lay as lay

gds, properties, image = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1800

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(properties)
view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"layout picture {image}: {box.width():.1f} x {box.height():.1f} um")
