# Functional ECO, second stage (end): the wires that eco/route_held.py routed, encoded into the ECO's
# database opcode by opcode. Run by `openroad -python`. Environment: ECO_OUT.
import json
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["ECO_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out, "5_4_eco_place.odb"))
block = design.getBlock()
database_tech = block.getTech()


def fail(message):
    print("apply_routes: " + message)
    sys.exit(1)


with open(os.path.join(out, "5_5_eco_routes.json")) as handle:
    routes = json.load(handle)
with open(os.path.join(out, "changed_nets.txt")) as handle:
    changed = set(line.strip() for line in handle if line.strip())
partners = set(routes) - changed

shapes = 0
for name, ops in routes.items():
    net = block.findNet(name)
    if net is None:
        fail("net %s is not in the database" % name)
    # a held net that an earlier round's marker named was routed again, and loses its old wires here
    if net.getWire() is not None:
        if name not in partners:
            fail("net %s already has wires" % name)
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    # the decoder's junction ids, as the encoder numbers the same shapes
    junctions = {}

    def layer(layer_name):
        found = database_tech.findLayer(layer_name)
        if found is None:
            fail("net %s: layer %s is not in the technology" % (name, layer_name))
        return found

    for op in ops:
        kind = op[0]
        if kind == "path":
            encoder.newPath(layer(op[1]), op[2])
        elif kind == "junction":
            encoder.newPath(junctions[op[3]], op[2])
        elif kind == "short":
            encoder.newPathShort(junctions[op[3]], layer(op[1]), op[2])
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[op[3]], layer(op[1]), op[2])
        elif kind == "point":
            junctions[op[1]] = encoder.addPoint(op[2], op[3])
        elif kind == "point_ext":
            junctions[op[1]] = encoder.addPoint(op[2], op[3], op[4])
        elif kind == "via":
            via = block.findVia(op[2])
            if via is None:
                fail("net %s: via %s is not in the database" % (name, op[2]))
            junctions[op[1]] = encoder.addVia(via)
            shapes += 1
        elif kind == "tech_via":
            via = database_tech.findVia(op[2])
            if via is None:
                fail("net %s: via %s is not in the technology" % (name, op[2]))
            junctions[op[1]] = encoder.addTechVia(via)
            shapes += 1
        elif kind == "rect":
            encoder.addRect(*op[1:5])
            shapes += 1
        elif kind == "iterm":
            inst = block.findInst(op[1])
            iterm = inst.findITerm(op[2]) if inst else None
            if iterm is None:
                fail("net %s: pin %s/%s is not in the database" % (name, op[1], op[2]))
            encoder.addITerm(iterm)
        elif kind == "bterm":
            bterm = block.findBTerm(op[1])
            if bterm is None:
                fail("net %s: port %s is not in the database" % (name, op[1]))
            encoder.addBTerm(bterm)
        else:
            fail("net %s: unknown opcode %s" % (name, kind))
    encoder.end()
    if net.getWire() is None:
        fail("net %s has no wire after encoding" % name)
print("apply_routes: %d nets given their routed wires (%d vias and patches)" % (len(routes), shapes))
design.writeDb(os.path.join(out, "5_5_eco_route.odb"))
