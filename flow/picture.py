import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("evm_slice")
layers = {}
centres = {}
die = None
with open(boxes_file) as handle:
    for line in handle:
        if line.startswith("width "):
            width = int(line.split()[1])
            continue
        kind, name, x0, y0, x1, y1 = line.split()
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            die = box
            continue
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(box)
        if kind != "macro":
            total = centres.setdefault(kind, [0, 0, 0])
            total[0] += box.center().x
            total[1] += box.center().y
            total[2] += 1

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                    db.Point(die.right, die.top), db.Point(die.left, die.top),
                                    db.Point(die.left, die.bottom)], 400))

# unit names at the centre of their cells, for units large enough to read
labels = layout.layer(101, 0, "labels")
for kind, (x, y, count) in centres.items():
    if kind != "added" and count >= 200:
        top.shapes(labels).insert(db.Text(kind[2:] if kind.startswith("u_") else kind,
                                          db.Trans(db.Point(x // count, y // count))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
view.set_config("default-text-size", "4")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#e6ab02", "#393b79", "#637939", "#a6761d", "#843c39", "#7b4173", "#66c2a5"]
units = sorted(kind for kind in layers if kind not in ("macro", "added"))
colours = {"macro": "#ececec", "added": "#505050"}
for number, unit in enumerate(units):
    colours[unit] = palette[number % len(palette)]
for kind, layer in list(layers.items()) + [("die", outline), ("labels", labels)]:
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = kind
    colour = int(colours.get(kind, "#000000")[1:], 16)
    properties.fill_color = colour
    properties.frame_color = 0x000000 if kind == "macro" else colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die.left * 0.001, die.bottom * 0.001, die.right * 0.001, die.top * 0.001).enlarged(2, 2))
height = int(width * die.height() / die.width())
view.save_image_with_options(image_file, width, height, 0, 0, 0, db.DBox(), False)
