# The ECO's picture: the die with the ECO's place marked, and beside it the window around the ECO with
# its new cells, the removed cell's footprint, the rerouted wires by layer and the held wires in grey.
# Usage: picture.py BOXES OUT.png (boxes from eco/picture_dump.py)
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from picture_canvas import Canvas  # noqa: E402

boxes_file, out = sys.argv[1], sys.argv[2]
width = 1200
oversampling = 3
layer_colours = {"M1": 0x6a3d9a, "M2": 0x1f78b4, "M3": 0x33a02c, "M4": 0xff7f00, "M5": 0xe7298a,
                 "M6": 0xb15928, "M7": 0x000000}

die = window = None
macros, cells, added, removed, changed, held = [], [], [], [], [], []
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "wire":
            box = db.DBox(*map(float, fields[2:6]))
            (changed if fields[6] == "changed" else held).append((fields[1], box))
            continue
        box = db.DBox(*map(float, fields[1:5]))
        if fields[0] == "die":
            die = box
        elif fields[0] == "window":
            window = box
        elif fields[0] == "macro":
            macros.append(box)
        elif fields[0] == "cell":
            cells.append(box)
        elif fields[0] == "added":
            added.append((box, fields[6]))
        elif fields[0] == "removed":
            removed.append((box, fields[6]))
if die is None or window is None or not added or not changed:
    sys.exit("picture: %s lacks the die, the window, added cells or rerouted wires" % boxes_file)

# the window is drawn to the die's height, to the right of the die
gap = 12.0
zoom = die.height() / window.height()
zoom_left = die.right + gap


def zoomed(box):
    return db.DBox(zoom_left + (box.left - window.left) * zoom, die.bottom + (box.bottom - window.bottom) * zoom,
                   zoom_left + (box.right - window.left) * zoom, die.bottom + (box.top - window.bottom) * zoom)


zoom_frame = zoomed(window)
legend_height = 22.0
frame = db.DBox(die.left - 4, die.bottom - legend_height, zoom_frame.right + 4, die.top + 4)
height = round(width * frame.height() / frame.width())
scale = width / frame.width()

canvas = Canvas()
layer = canvas.layer


frames = layer(0xffffff, outline=0x000000, line_width=2)
macro_shapes = layer(0xe8e8e8, outline=0x909090)
held_shapes = layer(0xeeeeee)
cell_shapes = layer(0xe0e0e0, outline=0xc0c0c0, fill=False)
removed_shapes = layer(0xffffff, outline=0x000000, fill=False, line_width=3)
wire_shapes = {name: layer(colour) for name, colour in layer_colours.items()}
added_shapes = layer(0xe31a1c, outline=0x67000d, line_width=2)
mark_shapes = layer(0xe31a1c, fill=False, line_width=3)
text_shapes = layer(0x000000)


def text(string, x, y):
    label = db.DText(string, x, y)
    label.valign = db.VAlign.VAlignCenter
    text_shapes.insert(label)


# the die, its macros and the ECO's place
frames.insert(die)
for box in macros:
    macro_shapes.insert(box)
mark_shapes.insert(window)
for box, _ in added:
    centre = box.center()
    added_shapes.insert(db.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5))

# the window
frames.insert(zoom_frame)
for box in cells:
    cell_shapes.insert(zoomed(box & window))
for name, box in held:
    held_shapes.insert(zoomed(box & window))
for box, _ in removed:
    removed_shapes.insert(zoomed(box))
# rerouted wires drawn at least 2 pixels wide
least = 2.0 / scale
for name, box in changed:
    if name not in wire_shapes:
        sys.exit("picture: no colour for layer %s" % name)
    shown = zoomed(box)
    centre = shown.center()
    wire_shapes[name].insert(db.DBox(min(shown.left, centre.x - least / 2), min(shown.bottom, centre.y - least / 2),
                                     max(shown.right, centre.x + least / 2), max(shown.top, centre.y + least / 2)))
for box, master in added:
    shown = zoomed(box)
    added_shapes.insert(shown)
    text(master.split("x")[0], shown.right + 0.8, shown.center().y)
for box, master in removed:
    shown = zoomed(box)
    text("removed " + master.split("x")[0], shown.left, shown.bottom - 4.0)
mark_shapes.insert(zoom_frame)

# legend: layers of the rerouted wires, the cell kinds and a scale bar of 2 um in the window, spaced for
# the monospaced bitmap font (about 9.25 pixels a character)
character = 9.25 / scale
x = die.left
y = die.bottom - legend_height / 2
entries = [(wire_shapes[name], "rerouted " + name) for name in sorted({name for name, _ in changed})]
entries += [(added_shapes, "new cell"), (removed_shapes, "removed cell"), (held_shapes, "held wires"),
            (cell_shapes, "other cells")]
for shapes, label in entries:
    shapes.insert(db.DBox(x, y - 2, x + 4, y + 2))
    text(label, x + 5, y)
    x += 5 + character * (len(label) + 2)
text_shapes.insert(db.DBox(x, y - 0.3, x + 2.0 * zoom, y + 0.3))
text("2 um in the window", x + 2.0 * zoom + 2, y)

canvas.save(out, width, height, oversampling, frame)
print("picture: %s, %d x %d px, %d new cells, %d rerouted wire shapes" % (out, width, height, len(added), len(changed)))
