# Functional ECO, second stage: route only the nets whose pins changed, with every other wire held.
# Run by `openroad -python`. In a scratch session read from the DEF, each held net becomes a special net
# whose shapes are its own wires and vias, so the router sees them as fixed and routes nothing else. The
# routed nets' wires go out opcode by opcode, and eco/apply_routes.py writes them into the ECO's database:
# a database read from DEF has lost the netlist's hierarchy, under which the released one was timed.
# Environment: ECO_OUT (folder with 5_4_eco_place.def and changed_nets.txt), FLOW_THREADS.
import json
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["ECO_OUT"]
threads = int(os.environ["FLOW_THREADS"])
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
placed_def = os.path.join(out, "5_4_eco_place.def")
routes_file = os.path.join(out, "5_5_eco_routes.json")


def fail(message):
    print("route_held: " + message)
    sys.exit(1)


tech = Tech()
tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for tag in ("L", "R", "SL"):
    tech.readLef(os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % tag))
for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"):
    tech.readLef(os.path.join(lef_dir, macro + ".lef"))
design = Design(tech)
design.readDef(placed_def)
block = design.getBlock()

with open(os.path.join(out, "changed_nets.txt")) as handle:
    changed = [line.strip() for line in handle if line.strip()]
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail("changed net %s is not in %s" % (name, placed_def))
    if net.getWire() is not None:
        fail("changed net %s still has wires" % name)

# The places where an earlier round's wires broke a rule against a held wire (eco/check_routes.tcl) are
# blocked on their layer, with 0.04 um around them, twice the M2 and M3 corner spacing.
blocked = 0
markers_file = os.path.join(out, "markers_held.tsv")
if os.path.exists(markers_file):
    scale = block.getDbUnitsPerMicron()
    bloat = 0.04
    with open(markers_file) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            layer = block.getTech().findLayer(fields[0])
            if layer is None:
                fail("marker on unknown layer %s" % fields[0])
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            odb.dbObstruction_create(block, layer, int((x0 - bloat) * scale), int((y0 - bloat) * scale),
                                     int((x1 + bloat) * scale), int((y1 + bloat) * scale))
            blocked += 1
print("route_held: %d places blocked from earlier rounds" % blocked)

# A held net that an earlier round's marker names beside a changed net, such as one whose wire passes
# over a new cell's pin, loses its wires and is routed with the changed nets (rerouted_nets.txt in ECO_OUT).
partners = []
if os.path.exists(markers_file):
    with open(markers_file) as handle:
        for line in handle:
            for name in line.rstrip("\n").split("\t")[6].split(","):
                if name and name not in changed and name not in partners:
                    partners.append(name)
for name in partners:
    net = block.findNet(name)
    if net is None or net.isSpecial():
        fail("marker net %s is not a signal net of %s" % (name, placed_def))
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print("route_held: %d held nets named by earlier markers are routed again" % len(partners))
changed = changed + partners
with open(os.path.join(out, "rerouted_nets.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in changed))

# every other signal net that the release routed is held as a special net
changed_set = set(changed)
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed_set:
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            fail("net %s has pins but no wires, and is not on the changed list" % net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape_entry = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape_entry):
            shape = shape_entry.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print("route_held: %d nets held as special with %d shapes; %d nets to route" % (held, shapes, len(changed)))

design.evalTclString("set_thread_count %d" % threads)
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString("global_route -verbose")
design.evalTclString("detailed_route -output_drc %s -verbose 1" % os.path.join(out, "5_5_eco_route_drc.rpt"))

unrouted = [name for name in changed if block.findNet(name).getWire() is None]
if unrouted:
    fail("nets left unrouted: %s" % " ".join(unrouted))

# each routed net's wire as the decoder gives it, opcode by opcode, for eco/apply_routes.py
names = {odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction", odb.dbWireDecoder.SHORT: "short",
         odb.dbWireDecoder.VWIRE: "vwire", odb.dbWireDecoder.POINT: "point", odb.dbWireDecoder.POINT_EXT: "point_ext",
         odb.dbWireDecoder.VIA: "via", odb.dbWireDecoder.TECH_VIA: "tech_via", odb.dbWireDecoder.RECT: "rect",
         odb.dbWireDecoder.ITERM: "iterm", odb.dbWireDecoder.BTERM: "bterm", odb.dbWireDecoder.RULE: "rule"}
routes = {}
for name in changed:
    wire = block.findNet(name).getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    last_rect = -1
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode not in names:
            fail("net %s: opcode %s has no encoding here" % (name, opcode))
        kind = names[opcode]
        # the kit's technology LEF has no MASK layers, so no shape carries a color
        if kind == "rule" or decoder.getColor() is not None:
            fail("net %s has a non-default rule or a colored shape, which apply_routes.py does not carry" % name)
        if kind in ("path", "short", "vwire", "junction"):
            entry = [kind, decoder.getLayer().getName() if decoder.getLayer() else None, decoder.getWireType()]
            if kind != "path":
                entry.append(decoder.getJunctionValue())
        elif kind == "point":
            entry = [kind, decoder.getJunctionId(), *decoder.getPoint()]
        elif kind == "point_ext":
            entry = [kind, decoder.getJunctionId(), *decoder.getPoint_ext()]
        elif kind == "via":
            entry = [kind, decoder.getJunctionId(), decoder.getVia().getName()]
        elif kind == "tech_via":
            entry = [kind, decoder.getJunctionId(), decoder.getTechVia().getName()]
        elif kind == "rect":
            # getRect takes its four offsets by reference, which the Python binding can't return, so they
            # are read from the wire's data: the RECT opcode (14) and three operands after the last point
            index = max(decoder.getJunctionId(), last_rect + 1)
            while index < decoder.getJunctionId() + 8 and wire.getOpcode(index) & 0x1f != 14:
                index += 1
            if wire.getOpcode(index) & 0x1f != 14:
                fail("net %s: no RECT opcode after point %d" % (name, decoder.getJunctionId()))
            entry = [kind] + [wire.getData(index + offset) for offset in range(4)]
            last_rect = index
        elif kind == "iterm":
            iterm = decoder.getITerm()
            entry = [kind, iterm.getInst().getName(), iterm.getMTerm().getName()]
        else:
            entry = [kind, decoder.getBTerm().getName()]
        ops.append(entry)
    routes[name] = ops
with open(routes_file, "w") as handle:
    json.dump(routes, handle, indent=0)
print("route_held: %d routed nets written to %s" % (len(routes), routes_file))
