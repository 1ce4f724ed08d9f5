"""Picture of a streamed layout: the signal layers M2 to M7, each in its own colour.

usage: gds_picture.py GDS IMAGE [WIDTH]

M1 (the cells' rails and pins) and the M8 and M9 mesh are left out, as they cover the routing at
this scale; the M5 to M7 straps of the grid are drawn with the signal wires on those layers.
"""

import sys

import klayout.lay as lay

# stream layer numbers of the ASAP7 metals, and their colours
COLOURS = {20: 0x1f77b4, 30: 0xd62728, 40: 0x2ca02c, 50: 0xff7f0e, 60: 0x9467bd, 70: 0x8c564b}

if len(sys.argv) not in (3, 4):
    sys.exit("usage: gds_picture.py GDS IMAGE [WIDTH]")
gds, image = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1800

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()

drawn = 0
layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current().dup()
    layer.visible = layer.source_layer in COLOURS and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = COLOURS[layer.source_layer]
        layer.frame_color = COLOURS[layer.source_layer]
        layer.dither_pattern = 0
        drawn += 1
    view.set_layer_properties(layers, layer)
    layers.next()
if drawn == 0:
    sys.exit(f"layout picture: none of the metal layers is in {gds}")

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"layout picture {image}: {box.width():.1f} x {box.height():.1f} um, {drawn} layers")
