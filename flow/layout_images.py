import re
import sys

import klayout.db as db
import klayout.lay as lay

build, layer_properties = sys.argv[1], sys.argv[2]
width, height = 1200, 860


def render(layout_file, image, visible=None, extra=None):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(layout_file, True)
    view.load_layer_props(layer_properties)
    if extra is not None:
        extra(view)
    if visible is not None:
        for layer in view.each_layer():
            layer.visible = layer.source_layer in visible or layer.source_layer >= 1000
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, width, height)


# routed layout, M2 to M7 in solid colours over the die boundary
metal_colours = {20: 0x4060ff, 30: 0xe04040, 40: 0x30a030, 50: 0xff9020, 60: 0x9050d0, 70: 0x008080}


def colour_metals(view):
    for layer in view.each_layer():
        if layer.source_layer in metal_colours and layer.source_datatype == 0:
            layer.fill_color = metal_colours[layer.source_layer]
            layer.frame_color = metal_colours[layer.source_layer]
            layer.dither_pattern = 0


render(f"{build}/6_final.gds", f"{build}/6_final_routed.png", visible=set(metal_colours) | {235},
       extra=colour_metals)

# routing demand from the global route guides: the guides of each gcell on M2 to M7, summed over blocks of
# 4 x 4 gcells and drawn in four bands relative to the mean over the die, with any overflow marked in black
demand = {}
sizes = {}
boxes = []
with open(f"{build}/5_1_route.guide") as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in ("M2", "M3", "M4", "M5", "M6", "M7"):
            continue
        box = [int(value) for value in fields[:4]]
        boxes.append(box)
        size = min(box[2] - box[0], box[3] - box[1])
        sizes[size] = sizes.get(size, 0) + 1
gcell = max(sizes, key=sizes.get)
block = 4
for x0, y0, x1, y1 in boxes:
    for gx in range(x0 // gcell, max(x0 // gcell + 1, x1 // gcell)):
        for gy in range(y0 // gcell, max(y0 // gcell + 1, y1 // gcell)):
            key = (gx // block, gy // block)
            demand[key] = demand.get(key, 0) + 1
columns = max(box[2] for box in boxes) // (gcell * block) + 1
rows = max(box[3] for box in boxes) // (gcell * block) + 1
mean = sum(demand.values()) / (columns * rows)
worst = {key: count / mean for key, count in demand.items()}
gcell = gcell * block / 1000.0

overflow = []
report = f"{build}/5_1_congestion.rpt"
try:
    with open(report) as markers:
        for match in re.finditer(r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)", markers.read()):
            overflow.append(tuple(float(value) for value in match.groups()))
except FileNotFoundError:
    pass

bands = [(1.0, 1.5, 1001, "#f6e58d"), (1.5, 2.0, 1002, "#f0932b"), (2.0, 3.0, 1003, "#eb4d4b"), (3.0, 1e9, 1004, "#6a0dad")]


def add_congestion(view):
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    for low, high, number, color in bands:
        index = layout.layer(number, 0)
        for (gx, gy), ratio in worst.items():
            if low <= ratio < high:
                top.shapes(index).insert(db.DBox(gx * gcell, gy * gcell, (gx + 1) * gcell, (gy + 1) * gcell))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    index = layout.layer(1005, 0)
    for x0, y0, x1, y1 in overflow:
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    properties = lay.LayerPropertiesNode()
    properties.source = "1005/0@1"
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    view.insert_layer(view.end_layers(), properties)


render(f"{build}/6_final.gds", f"{build}/5_1_congestion.png", visible={100, 235}, extra=add_congestion)
counts = [sum(1 for ratio in worst.values() if low <= ratio < high) for low, high, _, _ in bands]
print("routing demand, blocks at 1 to 1.5, 1.5 to 2, 2 to 3 and over 3 times the mean:", counts,
      "of", columns * rows, "; overflow markers:", len(overflow))
