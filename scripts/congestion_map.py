"""Routing congestion map from the global router's guides.

usage: congestion_map.py GUIDES BOXES IMAGE SUMMARY

GUIDES is the guide file that global routing writes (5_1_grt.guide), BOXES the box list of a
picture of the same database (flow/picture.tcl: die and macros), IMAGE the PNG to write and
SUMMARY a short text report. Each guide rectangle adds one net to every gcell that it covers on
its layer; a gcell's usage is its nets over its tracks (the layer's pitch, less the share held back
for detailed routing), summed over the signal layers. This is the router's demand as its guides
give it, not its own overflow count, and it leaves out blockages over macros, where M2 to M4 are
blocked, so the usage there reads low.
"""

import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# pitch (um) of each signal layer; the share held back is read from the flow's route settings
PITCHES = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
ROUTE_SETTINGS = "flow/settings/route.tcl"
BINS = [(0.0, "#ffffff"), (0.10, "#d9f0d3"), (0.20, "#a6dba0"), (0.30, "#fee08b"),
        (0.45, "#fdae61"), (0.60, "#f46d43"), (0.80, "#a50026")]
DBU = 1000


def read_held_back(path):
    with open(path) as handle:
        match = re.search(r"set route_adjustments \{([^}]*)\}", handle.read())
    if not match:
        sys.exit("congestion map: no route_adjustments in " + path)
    fields = match.group(1).split()
    held = {layer: float(share) for layer, share in zip(fields[0::2], fields[1::2])}
    missing = set(PITCHES) - set(held)
    if missing:
        sys.exit("congestion map: no adjustment for " + " ".join(sorted(missing)))
    return held


def read_guides(path):
    rects = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCHES:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                rects.append((x0, y0, x1, y1, fields[4]))
    if not rects:
        sys.exit("congestion map: no guides read from " + path)
    return rects


def main():
    guides, boxes, image, summary = sys.argv[1:5]
    rects = read_guides(guides)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in rects)
    demand = defaultdict(int)
    for x0, y0, x1, y1, layer in rects:
        for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
            for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
                demand[(gx, gy)] += 1
    held = read_held_back(ROUTE_SETTINGS)
    tracks = sum(gcell / DBU / pitch * (1 - held[layer]) for layer, pitch in PITCHES.items())

    layout = db.Layout()
    layout.dbu = 1.0 / DBU
    top = layout.create_cell("congestion")
    layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
    counts = [0] * len(BINS)
    usages = []
    for (gx, gy), nets in demand.items():
        usage = nets / tracks
        usages.append(usage)
        level = max(index for index, (low, _) in enumerate(BINS) if usage >= low)
        counts[level] += 1
        top.shapes(layers[level]).insert(db.Box(gx * gcell, gy * gcell, (gx + 1) * gcell, (gy + 1) * gcell))

    die = None
    macro_layer = layout.layer(50, 0)
    with open(boxes) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "width":
                width = int(fields[1])
            elif fields[0] in ("die", "macro"):
                box = db.Box(*(int(value) for value in fields[2:6]))
                if fields[0] == "die":
                    die = box
                else:
                    top.shapes(macro_layer).insert(box)
    if die is None:
        sys.exit("congestion map: no die in " + boxes)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for layer, (_, colour) in zip(layers, BINS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "50/0@1"
    properties.fill_color = 0x404040
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die.left / DBU, die.bottom / DBU, die.right / DBU, die.top / DBU).enlarged(2, 2))
    view.save_image_with_options(image, width, int(width * die.height() / die.width()), 0, 0, 0, db.DBox(), False)

    usages.sort()
    with open(summary, "w") as handle:
        handle.write(f"gcell {gcell / DBU:.3f} um, {len(demand)} gcells with guides, {tracks:.0f} tracks a gcell on M2 to M7\n")
        handle.write(f"usage mean {sum(usages) / len(usages):.3f}, 99th percentile {usages[int(0.99 * len(usages))]:.3f}, "
                     f"largest {usages[-1]:.3f}\n")
        for (low, _), count in zip(BINS, counts):
            handle.write(f"usage from {low:.2f}: {count} gcells\n")
    print(open(summary).read())


if __name__ == "__main__":
    main()
