import re
import sys

import klayout.db as db
from picture_canvas import Canvas

boxes_file, out = sys.argv[1], sys.argv[2]
width = 900
oversampling = 3

# unit colours, matched in order against the instance name
units = [
    ("u_array g_row[0]", r"^u_array/g_row\[0\]", 0x08306b),
    ("u_array g_row[1]", r"^u_array/g_row\[1\]", 0x2166ac),
    ("u_array g_row[2]", r"^u_array/g_row\[2\]", 0x4393c3),
    ("u_array g_row[3]", r"^u_array/g_row\[3\]", 0x92c5de),
    ("feeders", r"^g_row\[\d\]\.u_feeder/", 0xff7f00),
    ("u_nco", r"^g_col\[\d\]\.u_nco/", 0x8c510a),
    ("u_ingest", r"^u_ingest/", 0xe7298a),
    ("u_re_skid", r"^u_re_skid/", 0x7a0177),
    ("u_timeline", r"^u_timeline/", 0x33a02c),
    ("u_tev_skid", r"^u_tev_skid/", 0x00441b),
    ("u_result", r"^u_result/", 0xe31a1c),
    ("u_first_path", r"^u_first_path/", 0xe6ab02),
    ("u_power", r"^u_power/", 0x01a3a3),
    ("u_sequencer", r"^u_sequencer/", 0x9e7bd1),
    ("u_cdc", r"^u_cdc/", 0xa6d854),
    ("u_ring", r"^u_ring/", 0x3f007d),
    ("spare cells", r"^spare_\d+_", 0xff00ff),
    ("top level", r"", 0x6b6b6b),
]
tool_cells = ("clock tree, repair", 0xc8c8c8)

# pin ticks by interface prefix
interfaces = [
    ("re_", r"^re_", 0xe7298a),
    ("tev_", r"^tev_", 0x00441b),
    ("rpt_", r"^rpt_", 0xe31a1c),
    ("ring_", r"^ring_", 0x3f007d),
    ("scan_, test_mode", r"^(scan_|test_mode)", 0x00b0f0),
    ("clocks, resets", r"^(clk_|rst_)", 0x000000),
]

die = None
bands, macros, cells, pins = [], [], [], []
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        box = db.DBox(*map(float, fields[1:5]))
        if fields[0] == "die":
            die = box
        elif fields[0] == "band":
            bands.append(box)
        elif fields[0] == "macro":
            macros.append((box, fields[6]))
        elif fields[0] == "cell":
            cells.append((box, fields[5], fields[6]))
        elif fields[0] == "pin":
            pins.append((box, fields[5]))
if die is None or not bands or not macros or not cells or not pins:
    sys.exit(f"layout_picture: {boxes_file} lacks the die, bands, macros, cells or pins")

# legend entries, filled into the columns top down
entries = [(name, "unit", name) for name, _, _ in units] + [(tool_cells[0], "tool", None)]
entries += [(f"pins {name}", "pin", name) for name, _, _ in interfaces]
entries += [("SRAM macro", "macro", None), ("M7 band", "band", None), ("spare group", "spare", None), ("10 um", "scale", None)]

# the picture spans the die, its pin lanes and the legend, at a fixed width in pixels
margin, pin_room = 6.0, 9.0
scale = width / (die.width() + 2 * margin)
columns, row_pitch, swatch_size = 5, 20 / scale, 12 / scale
rows = -(-len(entries) // columns)
legend_top = die.bottom - pin_room
frame = db.DBox(die.left - margin, legend_top - rows * row_pitch - 4 / scale, die.right + margin, die.top + pin_room)
height = round(width * frame.height() / frame.width())

canvas = Canvas()
layout = canvas.layout
layer = canvas.layer


def text(shapes, string, x, y, centre=False):
    label = db.DText(string, x, y)
    label.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


die_shapes = layer(0xffffff, outline=0x000000, line_width=2)
tool_shapes = layer(tool_cells[1])
unit_shapes = {name: layer(colour) for name, _, colour in units}
band_hatch = layer(0x505050)
band_edges = layer(0x303030, fill=False, line_width=1)
pin_shapes = {name: layer(colour) for name, _, colour in interfaces}
macro_shapes = layer(0xf2f2f2, outline=0x000000, line_width=2)
spare_rings = layer(0xff00ff, fill=False, line_width=2)
text_shapes = layer(0x000000)



# bands hatched with thin diagonals so that the cells below stay visible
def hatch(box, spacing, line_width):
    lines = db.Region()
    for step in range(int((box.width() + box.height()) / spacing) + 1):
        x = box.left - box.height() + step * spacing
        line = db.DPath([db.DPoint(x, box.bottom), db.DPoint(x + box.height(), box.top)], line_width)
        lines.insert(line.to_itype(layout.dbu))
    band_hatch.insert(lines & db.Region(box.to_itype(layout.dbu)))
    for side in (box.left, box.right):
        band_edges.insert(db.DPath([db.DPoint(side, box.bottom), db.DPoint(side, box.top)], 0.0))


# die, bands and macros
die_shapes.insert(die)
for band in bands:
    hatch(band, 14 / scale, 1.2 / scale)
for box, name in macros:
    macro_shapes.insert(box)
    bank = re.match(r"u_re_bank_(\d+)/", name)
    if bank:
        text(text_shapes, f"RE {bank.group(1)}", box.center().x, box.center().y, centre=True)
    elif name.startswith("u_profile_ram/"):
        text(text_shapes, "\n".join("profile"), box.center().x, box.center().y, centre=True)
    elif name.startswith("u_results_ram/"):
        text(text_shapes, "results", box.center().x, box.center().y, centre=True)

# standard cells, tool-inserted ones grey whatever their hierarchy
counts = {}
for box, source, name in cells:
    if source == "TIMING" and not name.startswith("spare_"):
        tool_shapes.insert(box)
        continue
    for unit, pattern, _ in units:
        if re.search(pattern, name):
            unit_shapes[unit].insert(box)
            counts[unit] = counts.get(unit, 0) + 1
            break
# each spare group ringed, a micron clear of its cells
spare_groups = {}
for box, source, name in cells:
    group = re.match(r"^(spare_\d+)_", name)
    if group:
        spare_groups[group.group(1)] = spare_groups.get(group.group(1), db.DBox()) + box
for box in spare_groups.values():
    spare_rings.insert(box.enlarged(1.0, 1.0))
missing = [unit for unit, pattern, _ in units if pattern and unit not in counts]
if missing:
    sys.exit(f"layout_picture: no cells in {', '.join(missing)}")

# pin ticks point out of the die. Interfaces that share a stretch of edge get their own lanes.
tick_length, tick_width = 2.5, 0.4
edges = {}
for box, name in pins:
    interface = next((label for label, pattern, _ in interfaces if re.search(pattern, name)), None)
    if interface is None:
        sys.exit(f"layout_picture: pin {name} belongs to no interface")
    centre = box.center()
    if box.left <= die.left:
        edge, position = "west", centre.y
    elif box.right >= die.right:
        edge, position = "east", centre.y
    elif box.top >= die.top:
        edge, position = "north", centre.x
    else:
        edge, position = "south", centre.x
    edges.setdefault(edge, {}).setdefault(interface, []).append(position)
for edge, groups in edges.items():
    lanes = []
    for interface in sorted(groups, key=lambda label: min(groups[label])):
        low, high = min(groups[interface]), max(groups[interface])
        lane = next((index for index, end in enumerate(lanes) if end < low - 1.0), len(lanes))
        if lane == len(lanes):
            lanes.append(high)
        else:
            lanes[lane] = high
        inner = 0.3 + lane * (tick_length + 0.4)
        outer = inner + tick_length
        for position in groups[interface]:
            low_side, high_side = position - tick_width / 2, position + tick_width / 2
            tick = {
                "west": db.DBox(die.left - outer, low_side, die.left - inner, high_side),
                "east": db.DBox(die.right + inner, low_side, die.right + outer, high_side),
                "north": db.DBox(low_side, die.top + inner, high_side, die.top + outer),
                "south": db.DBox(low_side, die.bottom - outer, high_side, die.bottom - inner),
            }[edge]
            pin_shapes[interface].insert(tick)

# legend below the die, columns sized for the monospaced bitmap font (about 9.25 pixels a character)
character_width = 9.25 / scale
column_widths = [swatch_size + 5 / scale + character_width * max(len(label) for label, _, _ in entries[start:start + rows])
                 for start in range(0, len(entries), rows)]
spare = (frame.width() - 16 / scale - sum(column_widths)) / (len(column_widths) - 1)
column_left = [frame.left + 8 / scale + sum(column_widths[:column]) + column * spare for column in range(len(column_widths))]
for index, (label, kind, key) in enumerate(entries):
    x = column_left[index // rows]
    y = legend_top - (index % rows + 0.5) * row_pitch
    swatch = db.DBox(x, y - swatch_size / 2, x + swatch_size, y + swatch_size / 2)
    if kind == "unit":
        unit_shapes[key].insert(swatch)
    elif kind == "tool":
        tool_shapes.insert(swatch)
    elif kind == "pin":
        pin_shapes[key].insert(db.DBox(swatch.center().x - 2 / scale, swatch.bottom, swatch.center().x + 2 / scale, swatch.top))
    elif kind == "macro":
        macro_shapes.insert(swatch)
    elif kind == "band":
        hatch(swatch, 5 / scale, 1.2 / scale)
    elif kind == "spare":
        spare_rings.insert(swatch)
    elif kind == "scale":
        text_shapes.insert(db.DBox(x, y - 1 / scale, x + 10.0, y + 1 / scale))
        for end in (x, x + 10.0):
            text_shapes.insert(db.DBox(end - 1 / scale, y - 4 / scale, end + 1 / scale, y + 4 / scale))
        swatch.right = x + 10.0
    if label:
        text(text_shapes, label, swatch.right + 5 / scale, y)

canvas.save(out, width, height, oversampling, frame)
print(f"layout_picture: {out}, {width} x {height} px, {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, "
      f"{sum(counts.values())} cells in units, {len(spare_groups)} spare groups")
