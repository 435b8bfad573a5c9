#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

LIBERTY_VIEWS = tuple(os.environ.get("INTEGRATION_LIBERTY", "func_SS func_TT func_FF shift_SS shift_FF").split())
SDC_VIEWS = tuple(os.environ.get("INTEGRATION_SDC", "func_SS func_TT func_FF shift_SS shift_TT shift_FF").split())
LIBERTY_FILES = tuple(f"{view}_{side}" for view in LIBERTY_VIEWS for side in ("late", "early"))

# Each kind of figure, and whether the Liberty may stand above flat timing (True) or below it. A
# Liberty figure on the other side of flat timing is optimistic.
KINDS = {"setup": ("setup", True), "hold": ("hold", True), "clock_to_output": ("clock-to-output, late", True),
         "clock_to_output_min": ("clock-to-output, early", False)}

# Liberty against flat timing with the SDC's derates, in ps (Integration notes, Timing views): never
# optimistic beyond the tables' resolution, and pessimistic by at most twice the view's interpolation
# guard plus its port allowance and 1 ps more for the ports' lumped capacitance
RESOLUTION = 0.002
PORT_ALLOWANCE = 1.0
GUARD_LIMIT = 5.0

# the standalone SDCs against the project's on the routed database, at every endpoint, in ps
SLACK_TOLERANCE = 1.0

# pin edges and layers (Integration notes, Outline and pins)
EDGE_OF_PORT = [
    (r"(re_|tev_)", "west"),
    (r"rpt_", "east"),
    (r"(clk_core|clk_ring|rst_core_n|rst_ring_n|ring_|scan_en|test_mode|scan_in|scan_out)", "north"),
]
LAYER_OF_EDGE = {"west": "M4", "east": "M4", "north": "M5"}
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": ("primary_power", "POWER"), "VSS": ("primary_ground", "GROUND")}

CORNER_LIBRARIES = {"SS": "WC", "TT": "TC", "FF": "BC"}
MODE_NAMES = {"func": "functional", "shift": "shift"}
VIEW_NOTES = {
    "souris_mrtt.gds": "6_final.gds; {gds}",
    "souris_mrtt.lef": "6_final.lef, the abstract without the M7 band obstructions",
    "souris_mrtt.v": "the routed netlist with its supply ports VDD and VSS",
    "souris_mrtt_nominal.spef": "6_final.spef, the nominal interconnect, the one corner of the platform's extraction rules",
    **{f"souris_mrtt_{view}_{side}.lib": f"{MODE_NAMES[view[:-3]]} mode at {view[-2:]} ({CORNER_LIBRARIES[view[-2:]]} "
       f"libraries), {side} clock-to-output, measured with the SDC's derates"
       for view in LIBERTY_VIEWS for side in ("late", "early")},
    **{f"souris_mrtt_{view}.sdc": f"{MODE_NAMES[view[:-3]]} mode at {view[-2:]}, budgets as numbers for the routed tree"
       for view in SDC_VIEWS},
}


class Result:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"fail {message}")


# views

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The stream's digest with the time stamps of its library and structures cleared: the stream is written
# anew with the date of writing, so its plain digest changes while its content does not.
def gds_content_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        data = source.read()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            sys.exit(f"{path}: a record of {length} bytes at {position}")
        record = data[position:position + length]
        if record[2] in (0x01, 0x05):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
    return digest.hexdigest()


# a stream that flattens the standard cells into the top cell fails
def check_gds(path, summary):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells in {path}")
    top = tops[0]
    placements = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placements[name] = placements.get(name, 0) + instance.size()
    cells = {name: count for name, count in placements.items() if "_ASAP7_75t_" in name}
    empty = sorted(name for name in placements if layout.cell(layout.cell_by_name(name)).is_empty())
    if not cells:
        sys.exit(f"gds: {top.name} places no standard cell as a cell reference")
    text = (f"cells kept as references ({sum(cells.values())} placements of {len(cells)} standard cells "
            f"in {top.name}); the SRAM cells {', '.join(empty)} are empty and take the top level's layout")
    print(f"gds: {text}")
    Path(summary).write_text(text + "\n")


def write_manifest(views, database):
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    gds = (views / "log" / "gds.txt").read_text().strip()
    lines = [
        "souris_mrtt hand-off views",
        "generated by scripts/integration.py manifest (make views)",
        "",
        f"commit    {commit}" + (" (checkout with uncommitted changes)" if commit.endswith("-dirty")
                                 else " (clean checkout)"),
        f"database  {database.name}  {sha256(database)}",
        f"stream    {database.with_suffix('.gds').name}  {sha256(database.with_suffix('.gds'))}",
        f"          content with the time stamps cleared  {gds_content_sha256(database.with_suffix('.gds'))}",
        "",
    ]
    width = max(len(name) for name in VIEW_NOTES)
    for name, note in VIEW_NOTES.items():
        lines.append(f"{name.ljust(width)}  {sha256(views / name)}  {note.format(gds=gds)}")
    lines += [
        "",
        "Each SDC reads alone: it sources no file and needs no variable set beforehand. It names the",
        "block's ports, and with the netlist and SPEF it gives the slack of the project's SDC at every",
        "endpoint. The Liberty views hold the block's on-chip variation, so the SDC sets the derate of",
        "their cell to 1.",
        "",
    ]
    (views / "MANIFEST.txt").write_text("\n".join(lines))


# the fault of the supply check: one supply given as a plain input pin
def signal_supply(source, target, supply):
    text = Path(source).read_text()
    group = re.compile(rf"pg_pin \({supply}\) \{{.*?\}}", re.S)
    if not group.search(text):
        sys.exit(f"{source}: no pg_pin {supply}")
    Path(target).write_text(group.sub(f'pin ("{supply}") {{\n      direction : input;\n      capacitance : 0;\n    }}', text))


# the fault of the integration check: one pin moved onto the east edge
def move_pin(source, target, pin):
    text = Path(source).read_text()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
    block = re.search(rf"^\s*PIN\s+{re.escape(pin)}\s*\n.*?^\s*END\s+{re.escape(pin)}\s*$", text, re.M | re.S)

    def east(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {width - (x1 - x0):.3f} {y0:.3f} {width:.3f} {y1:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", east, block.group(0))
    Path(target).write_text(text[:block.start()] + moved + text[block.end():])


# readers

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# ports of module souris_mrtt in their order, as (direction, name, msb, lsb)
def netlist_ports(path):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module souris_mrtt"):
                inside = True
                continue
            if not inside:
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports.append((direction, name, msb, lsb))
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
                break
    return ports


def lef_macro(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        rects = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body):
            if token.group(1):
                layer = token.group(1)
            else:
                rects.append((layer, *(float(value) for value in token.groups()[1:])))
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1).lower() if direction else "",
            "rects": rects,
        }
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def liberty_ports(path):
    text = Path(path).read_text()
    return {match.group(1): match.group(2) for match in
            re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text)}


# pg_pin groups with their type and voltage name, and the library's voltage map
def liberty_supplies(path):
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        kind = re.search(r"pg_type\s*:\s*\"?(\w+)", body)
        voltage = re.search(r"voltage_name\s*:\s*\"?(\w+)", body)
        pins[match.group(1)] = (kind.group(1) if kind else None, voltage.group(1) if voltage else None)
    voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text))
    return pins, voltages


# text labels of the top cell, by name, with their layers
def gds_labels(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cells()[0]
    labels = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(f"{info.layer}/{info.datatype}")
    return labels


def gds_box(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{len(tops)} top cells"
    box = tops[0].dbbox()
    return (box.left, box.bottom, box.right, box.top), tops[0].name


# a session's table: SDC counts, unmatched names, sourced files and (kind, port, clock, transition) figures
def read_table(path):
    sdc = {}
    problems = []
    figures = {}
    if not path.exists():
        return sdc, problems, figures
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc":
            sdc[fields[1]] = int(fields[2])
        elif fields[0] == "unmatched":
            problems.append(f"{fields[2]}")
        elif fields[0] == "sourced":
            problems.append(f"sources {fields[2]}")
        elif fields[0] == "port_slack":
            continue
        else:
            kind, port, clock, rf, value = fields
            figures[(kind, port, clock, rf)] = float(value)
    return sdc, problems, figures


# endpoint, setup slack and hold slack in ps, or none
def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        name, setup, hold = line.split("\t")
        slacks[name.replace("\\", "")] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return slacks


# a top level that passes every port of the netlist view through one instance
def write_top(netlist, target):
    ports = netlist_ports(netlist)
    if not ports:
        sys.exit(f"no ports of souris_mrtt in {netlist}")
    lines = [f"module souris_mrtt_top ({', '.join(name for _, name, _, _ in ports)});"]
    for direction, name, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _, _ in ports)
    lines += [f"  souris_mrtt u_block (\n    {connections});", "endmodule", ""]
    Path(target).write_text("\n".join(lines))


# checks

def check_outline(result, views, die):
    size, pins = lef_macro(views / "souris_mrtt.lef")
    if size is None:
        result.fail("outline: no SIZE in the LEF")
        return pins, None
    box, top = gds_box(views / "souris_mrtt.gds")
    if box is None:
        result.fail(f"outline: the GDS has {top}")
        return pins, size
    gds_size = (round(box[2] - box[0], 4), round(box[3] - box[1], 4))
    die_size = (round(die[2] - die[0], 4), round(die[3] - die[1], 4))
    print(f"outline: LEF SIZE {size[0]:.3f} x {size[1]:.3f} um, GDS {top} {gds_size[0]:.3f} x {gds_size[1]:.3f} "
          f"from {box[0]:.3f} {box[1]:.3f}, die {die_size[0]:.3f} x {die_size[1]:.3f} from {die[0]:.3f} {die[1]:.3f}")
    if box[:2] != (0, 0) or die[:2] != (0, 0):
        result.fail("outline: the GDS or the die does not start at the origin")
    if not size == gds_size == die_size:
        result.fail(f"outline: LEF {size}, GDS {gds_size} and die {die_size} differ")
    return pins, size


def check_pins(result, pins, size):
    if size is None:
        return
    width, height = size
    lowest = {"re_": [], "tev_": []}
    signals = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        expected = next((edge for pattern, edge in EDGE_OF_PORT if re.match(pattern, name)), None)
        edges = set()
        for _, x0, y0, x1, y1 in pin["rects"]:
            edges |= {edge for edge, on in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                            ("north", y1 == height)) if on}
        layers = {rect[0] for rect in pin["rects"]}
        if expected is None:
            result.fail(f"pins: {name} has no edge in the interface")
        elif edges != {expected}:
            result.fail(f"pins: {name} lies on {', '.join(sorted(edges)) or 'no edge'}, not {expected}")
        elif layers != {LAYER_OF_EDGE[expected]}:
            result.fail(f"pins: {name} is on {', '.join(sorted(layers))}, not {LAYER_OF_EDGE[expected]}")
        for prefix in lowest:
            if name.startswith(prefix) and pin["rects"]:
                lowest[prefix].append(min(rect[2] for rect in pin["rects"]))

    # the RE stream below the timing events
    if lowest["re_"] and lowest["tev_"] and max(lowest["re_"]) >= min(lowest["tev_"]):
        result.fail("pins: RE stream and timing-event pins mix on the west edge")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None or pin["use"] != use:
            result.fail(f"pins: no {use.lower()} pin {supply}")
        elif not pin["rects"] or {rect[0] for rect in pin["rects"]} != {SUPPLY_LAYER}:
            result.fail(f"pins: {supply} is not on {SUPPLY_LAYER} alone")
    print(f"pins: {signals} signal pins against their edges, VDD and VSS on {SUPPLY_LAYER}")


def check_ports(result, views, lef_pins):
    netlist = {}
    for direction, name, msb, lsb in netlist_ports(views / "souris_mrtt.v"):
        if name in SUPPLIES:
            continue
        for bit in bits(name, msb, lsb):
            netlist[bit] = direction
    if not netlist:
        result.fail("ports: the netlist has no ports")
    others = {"LEF": {name: pin["direction"] for name, pin in lef_pins.items()
                      if pin["use"] not in ("POWER", "GROUND")}}
    for view in LIBERTY_FILES:
        others[f"Liberty {view}"] = liberty_ports(views / f"souris_mrtt_{view}.lib")
    for view, ports in others.items():
        turned = {name for name in set(netlist) & set(ports) if ports[name] != netlist[name]}
        for text, names in (("lacks {} netlist ports", set(netlist) - set(ports)),
                            ("has {} ports that the netlist lacks", set(ports) - set(netlist)),
                            ("gives {} ports another direction", turned)):
            if names:
                result.fail(f"ports: the {view} {text.format(len(names))}: {' '.join(sorted(names)[:8])}")
    print(f"ports: {len(netlist)} signal ports of the netlist in the LEF and the {len(LIBERTY_FILES)} Liberty views")


# VDD and VSS as supplies in every view: pg_pin groups in the Liberty, POWER and GROUND pins in the LEF,
# inout ports of the netlist and labels in the stream
def check_supplies(result, views, lef_pins):
    found = []
    for view in LIBERTY_FILES:
        path = views / f"souris_mrtt_{view}.lib"
        pins, voltages = liberty_supplies(path)
        signals = set(liberty_ports(path)) & set(SUPPLIES)
        if signals:
            result.fail(f"supplies: the Liberty {view} gives {', '.join(sorted(signals))} as signal pins")
        for supply, (kind, use) in SUPPLIES.items():
            if pins.get(supply) != (kind, supply):
                result.fail(f"supplies: the Liberty {view} has no pg_pin {supply} of type {kind} and voltage {supply}")
            elif supply not in voltages:
                result.fail(f"supplies: the Liberty {view} maps no voltage to {supply}")
    found.append("pg_pin groups in the Liberty views")
    for supply, (kind, use) in SUPPLIES.items():
        pin = lef_pins.get(supply)
        if pin is None or pin["use"] != use:
            result.fail(f"supplies: the LEF has no {use} pin {supply}")
    found.append("POWER and GROUND pins in the LEF")
    ports = {name: direction for direction, name, _, _ in netlist_ports(views / "souris_mrtt.v")}
    for supply in SUPPLIES:
        if ports.get(supply) != "inout":
            result.fail(f"supplies: the netlist has no inout port {supply}")
    found.append("inout ports of the netlist")
    labels = gds_labels(views / "souris_mrtt.gds")
    for supply in SUPPLIES:
        if supply not in labels:
            result.fail(f"supplies: the stream has no label {supply}")
    found.append("labels in the stream (" + ", ".join(f"{supply} on {' '.join(sorted(labels.get(supply, ())))}"
                                                       for supply in SUPPLIES) + ")")
    print(f"supplies: VDD and VSS as {'; '.join(found)}")


def check_sdc(result, views, out):
    for view in SDC_VIEWS:
        text = (views / f"souris_mrtt_{view}.sdc").read_text()
        for pattern, what in ((r"^\s*source\b", "sources a file"), (r"\$::|::clock_tree_built|at_mean_arrival",
                                                                     "needs a variable or procedure from outside")):
            if re.search(pattern, text, re.M):
                result.fail(f"sdc {view}: {what}")
        for tool, table in (("OpenROAD", f"flat_{view}.tsv"), ("OpenSTA", f"sta_{view}.tsv")):
            sdc, problems, _ = read_table(out / table)
            if view not in sdc:
                result.fail(f"sdc {view}: not read in {tool}")
            for problem in problems:
                result.fail(f"sdc {view}: {problem} ({tool})")
    print(f"sdc: {len(SDC_VIEWS)} views read alone in OpenROAD and in OpenSTA")


# the standalone SDC on the views' netlist against the project's SDC on the routed database
def compare_slacks(result, views, out):
    rows = []
    for view in SDC_VIEWS:
        reference_path = views / "reference" / f"slack_{view}.tsv"
        flat_path = out / f"slack_{view}.tsv"
        if not reference_path.exists() or not flat_path.exists():
            result.fail(f"slack {view}: no table ({reference_path.name} of the views, {flat_path.name} of the check)")
            continue
        # endpoints without a check on either side (unconnected pins, cells without a timing view) are left out
        reference = {name: value for name, value in read_slacks(reference_path).items() if value != (None, None)}
        flat = {name: value for name, value in read_slacks(flat_path).items() if value != (None, None)}
        for text, names in (("has no endpoint for {} of the project's", set(reference) - set(flat)),
                            ("has {} endpoints that the project's lacks", set(flat) - set(reference))):
            if names:
                result.fail(f"slack {view}: the standalone SDC {text.format(len(names))}: {' '.join(sorted(names)[:4])}")
        worst = {0: (0.0, "none"), 1: (0.0, "none")}
        compared = 0
        for name in sorted(set(reference) & set(flat)):
            for index, check in ((0, "setup"), (1, "hold")):
                left, right = reference[name][index], flat[name][index]
                if (left is None) != (right is None):
                    result.fail(f"slack {view}: {check} at {name} is {left} with the project's SDC and {right} standalone")
                    continue
                if left is None:
                    continue
                compared += 1
                difference = right - left
                if abs(difference) > abs(worst[index][0]):
                    worst[index] = (difference, name)
                if abs(difference) > SLACK_TOLERANCE:
                    result.fail(f"slack {view}: {check} at {name} is {left:.3f} ps with the project's SDC and "
                                f"{right:.3f} ps standalone, beyond {SLACK_TOLERANCE} ps")
        worst_setup = min(value[0] for value in reference.values() if value[0] is not None)
        worst_hold = min(value[1] for value in reference.values() if value[1] is not None)
        rows.append((view, len(reference), compared, worst_setup, worst_hold, worst[0], worst[1]))
    return rows


# the view's guard and port allowance, from the header of each of its two files
def view_margins(result, views, view):
    guards = []
    allowances = []
    for side in ("late", "early"):
        text = (views / f"souris_mrtt_{view}_{side}.lib").read_text()
        guard = re.search(r"interpolation guard: ([\d.]+) ps", text)
        allowance = re.search(r"port allowance: ([\d.]+) ps", text)
        if not guard or not allowance:
            result.fail(f"liberty {view}: the {side} view states no interpolation guard or port allowance")
            return GUARD_LIMIT, 0.0
        guards.append(float(guard.group(1)))
        allowances.append(float(allowance.group(1)))
    if max(guards) > GUARD_LIMIT:
        result.fail(f"liberty {view}: an interpolation guard of {max(guards)} ps, above {GUARD_LIMIT} ps: the grid is too coarse")
    return max(guards), max(allowances)


def compare_timing(result, views, out):
    rows = []
    for view in LIBERTY_VIEWS:
        guard, allowance = view_margins(result, views, view)
        tolerance = 2 * guard + allowance + PORT_ALLOWANCE
        flat = read_table(out / f"flat_{view}.tsv")[2]
        model = read_table(out / f"top_{view}.tsv")[2]
        for kind, (label, above) in KINDS.items():
            flat_keys = {key for key in flat if key[0] == kind}
            model_keys = {key for key in model if key[0] == kind}
            for key in sorted(flat_keys - model_keys):
                result.fail(f"liberty {view}: {label} at {key[1]} ({key[2]}, {key[3]}) has no arc in the Liberty")
            for key in sorted(model_keys - flat_keys):
                result.fail(f"liberty {view}: {label} at {key[1]} ({key[2]}, {key[3]}) has no flat path")
            common = sorted(flat_keys & model_keys)
            if not common:
                if kind in ("setup", "hold", "clock_to_output"):
                    result.fail(f"liberty {view}: no {label} figure to compare")
                continue
            # pessimism: how far the Liberty stands on the safe side of flat timing
            pessimism = {key: (model[key] - flat[key]) * (1 if above else -1) for key in common}
            for key in common:
                if pessimism[key] < -RESOLUTION:
                    result.fail(f"liberty {view}: {label} at {key[1]} ({key[2]}, {key[3]}) Liberty {model[key]:.3f} ps, "
                                f"flat {flat[key]:.3f} ps, optimistic by {-pessimism[key]:.3f} ps")
                elif pessimism[key] > tolerance:
                    result.fail(f"liberty {view}: {label} at {key[1]} ({key[2]}, {key[3]}) Liberty {model[key]:.3f} ps, "
                                f"flat {flat[key]:.3f} ps, pessimistic beyond {tolerance:.3f} ps")
            low = min(common, key=lambda key: pessimism[key])
            high = max(common, key=lambda key: pessimism[key])
            values = [flat[key] for key in common]
            rows.append((view, label, len({key[1] for key in common}), min(values), max(values),
                         pessimism[low], pessimism[high], f"{high[1]} {high[3]}", tolerance))
    return rows


def write_table(header, rows, path, mode="w"):
    cells = [header, *rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule])
    print(text)
    with open(path, mode) as table:
        table.write(text + "\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("gds", "gds-content", "manifest", "move-pin", "signal-supply", "top", "check"))
    parser.add_argument("arguments", nargs="+")
    arguments = parser.parse_args()
    paths = [Path(argument) for argument in arguments.arguments]

    if arguments.step == "gds":
        check_gds(*paths)
    elif arguments.step == "gds-content":
        for path in paths:
            print(f"{gds_content_sha256(path)}  {path}")
    elif arguments.step == "manifest":
        write_manifest(*paths)
    elif arguments.step == "move-pin":
        move_pin(paths[0], paths[1], arguments.arguments[2])
    elif arguments.step == "signal-supply":
        signal_supply(paths[0], paths[1], arguments.arguments[2])
    elif arguments.step == "top":
        write_top(paths[0] / "souris_mrtt.v", paths[1] / "souris_mrtt_top.v")
    else:
        views, out = paths
        result = Result()
        die_path = views / "reference" / "die.tsv"
        if die_path.exists():
            die = tuple(float(value) for value in die_path.read_text().split())
        else:
            result.fail("outline: no die of the routed database among the views' reference tables")
            die = (0.0, 0.0, 0.0, 0.0)
        pins, size = check_outline(result, views, die)
        check_pins(result, pins, size)
        check_ports(result, views, pins)
        check_supplies(result, views, pins)
        check_sdc(result, views, out)
        slack_rows = compare_slacks(result, views, out)
        write_table(("View", "Endpoints", "Slacks compared", "Worst setup (ps)", "Worst hold (ps)",
                     "Setup, standalone - project (ps)", "Hold, standalone - project (ps)"),
                    [(view, str(count), str(compared), f"{setup:.1f}", f"{hold:.1f}",
                      f"{worst_setup[0]:+.3f}", f"{worst_hold[0]:+.3f}")
                     for view, count, compared, setup, hold, worst_setup, worst_hold in slack_rows],
                    out / "table.rst")
        timing_rows = compare_timing(result, views, out)
        write_table(("View", "Check", "Ports", "Flat with derates (ps)", "Least pessimism (ps)",
                     "Most pessimism (ps)", "At", "Tolerance (ps)"),
                    [(view, label, str(ports), f"{low:.1f} to {high:.1f}", f"{least:+.3f}", f"{most:+.3f}", where,
                      f"{tolerance:.3f}")
                     for view, label, ports, low, high, least, most, where, tolerance in timing_rows],
                    out / "table.rst", "a")
        print(f"integration: {len(result.failures)} failures; Liberty never optimistic beyond {RESOLUTION} ps and "
              f"pessimistic by at most twice its guard plus its port allowance and {PORT_ALLOWANCE} ps, standalone SDC slack within "
              f"{SLACK_TOLERANCE} ps")
        return 1 if result.failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
