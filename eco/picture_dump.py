# The ECO's cells and rerouted wires, with what lies around them, as boxes in um for eco/picture.py.
# Run by `openroad -python`. Environment: ECO_OUT (the ECO's layout folder), PICTURE_BOXES (output).
# Lines: die, window, macro, cell (placed logic), added, removed (the released cell's footprint), and
# wire LAYER for each shape of a rerouted net ("changed") or of another net in the window ("held").
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["ECO_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out, "6_final.odb"))
block = design.getBlock()
database = block.getDataBase()
scale = float(block.getDbUnitsPerMicron())
margin = 4.0


def um(box):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


def fail(message):
    print("picture_dump: " + message)
    sys.exit(1)


with open(os.path.join(out, "changed_nets.txt")) as handle:
    changed = [line.strip() for line in handle if line.strip()]
added, removed = [], []
with open(os.path.join(out, "cells.txt")) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "added":
            inst = block.findInst(fields[1])
            if inst is None:
                fail("added cell %s is not in the database" % fields[1])
            added.append((um(inst.getBBox()), inst.getName(), inst.getMaster().getName()))
        elif fields[0] == "removed":
            master = database.findMaster(fields[2])
            x, y = int(fields[3]), int(fields[4])
            box = odb.Rect(x, y, x + master.getWidth(), y + master.getHeight())
            removed.append((um(box), fields[1], fields[2]))


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    entry = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(entry):
            shape = entry.shape
            if shape.isVia():
                continue
            yield shape.getTechLayer().getName(), um(shape.getBox())


changed_wires = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail("rerouted net %s is not in the database" % name)
    changed_wires += [(layer, box, name) for layer, box in shapes(net)]
if not added or not changed_wires:
    fail("no added cells or rerouted wires to draw")

boxes = [box for box, _, _ in added + removed] + [box for _, box, _ in changed_wires]
window = [min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
          max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin]


def inside(box):
    return box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]


lines = ["die %.3f %.3f %.3f %.3f" % tuple(um(block.getDieArea())),
         "window %.3f %.3f %.3f %.3f" % tuple(window)]
added_names = {name for _, name, _ in added}
for inst in block.getInsts():
    master = inst.getMaster()
    box = um(inst.getBBox())
    if master.isBlock():
        lines.append("macro %.3f %.3f %.3f %.3f %s" % (*box, inst.getName()))
    elif inst.getName() not in added_names and master.getType() == "CORE" and inside(box):
        lines.append("cell %.3f %.3f %.3f %.3f %s" % (*box, master.getName()))
for box, name, master in added:
    lines.append("added %.3f %.3f %.3f %.3f %s %s" % (*box, name, master))
for box, name, master in removed:
    lines.append("removed %.3f %.3f %.3f %.3f %s %s" % (*box, name, master))
for layer, box, name in changed_wires:
    lines.append("wire %s %.3f %.3f %.3f %.3f changed %s" % (layer, *box, name))
changed_set = set(changed)
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed_set:
        continue
    for layer, box in shapes(net):
        if inside(box):
            lines.append("wire %s %.3f %.3f %.3f %.3f held %s" % (layer, *box, net.getName()))
with open(os.environ["PICTURE_BOXES"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("picture_dump: %d added, %d removed, %d rerouted wire shapes, window %.1f x %.1f um"
      % (len(added), len(removed), len(changed_wires), window[2] - window[0], window[3] - window[1]))
