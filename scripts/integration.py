#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CHECK_CORNERS = ("SS", "FF")
LIBERTY_CORNERS = ("SS", "TT", "FF")
KINDS = {"setup": "setup", "hold": "hold", "clock_to_output": "clock-to-output"}

# Liberty against flat timing in ps (Integration notes, Timing views)
TOLERANCE = 3.0

# pin edges and layers (Integration notes, Outline and pins)
EDGE_OF_PORT = [
    (r"(re_|tev_)", "west"),
    (r"rpt_", "east"),
    (r"(clk_core|clk_ring|rst_core_n|rst_ring_n|ring_|scan_en|test_mode|scan_in|scan_out)", "north"),
]
LAYER_OF_EDGE = {"west": "M4", "east": "M4", "north": "M5"}
SUPPLY_LAYER = "M9"

VIEW_NOTES = {
    "souris_mrtt.gds": "6_final.gds; {gds}",
    "souris_mrtt.lef": "6_final.lef, the abstract without the M7 band obstructions",
    "souris_mrtt.v": "6_final.v, without supply ports",
    "souris_mrtt_SS.lib": "timing model at SS (WC libraries) from the functional SDC without driving cells and loads",
    "souris_mrtt_TT.lib": "timing model at TT (TC libraries), as at SS",
    "souris_mrtt_FF.lib": "timing model at FF (BC libraries), as at SS",
    "souris_mrtt_SS.spef": "6_final.spef",
    "souris_mrtt_TT.spef": "6_final.spef: the platform's extraction rules hold one corner",
    "souris_mrtt_FF.spef": "6_final.spef: the platform's extraction rules hold one corner",
    "souris_mrtt_func.sdc": "functional mode: souris_mrtt_func.sdc, then souris_mrtt_func_scan.sdc",
    "souris_mrtt_shift.sdc": "shift mode: souris_mrtt_shift.sdc",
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
        "souris_mrtt views",
        "",
        f"database  {database}",
        f"sha256    {sha256(database)}",
        f"commit    {commit}" + (" (with uncommitted changes)" if commit.endswith("-dirty") else ""),
        "",
    ]
    width = max(len(name) for name in VIEW_NOTES)
    for name, note in VIEW_NOTES.items():
        lines.append(f"{name.ljust(width)}  {sha256(views / name)}  {note.format(gds=gds)}")
    lines += [
        "",
        "Both SDC files source /opt/signoff/sdc.tcl by that path and set ::clock_tree_built, so that the",
        "port budgets count from the mean clock arrival of the routed tree. They name the block's ports and",
        "leaf pins and are read on its netlist and SPEF.",
        "",
    ]
    (views / "MANIFEST.txt").write_text("\n".join(lines))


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


def gds_box(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{len(tops)} top cells"
    box = tops[0].dbbox()
    return (box.left, box.bottom, box.right, box.top), tops[0].name


# a session's table: die, SDC counts, unmatched names and (kind, port, clock, transition) figures
def read_table(path):
    die = None
    sdc = {}
    unmatched = []
    figures = {}
    if not path.exists():
        return die, sdc, unmatched, figures
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "sdc":
            sdc[fields[1]] = int(fields[2])
        elif fields[0] == "unmatched":
            unmatched.append(f"{fields[1]}: {fields[2]}")
        else:
            kind, port, clock, rf, value = fields
            figures[(kind, port, clock, rf)] = float(value)
    return die, sdc, unmatched, figures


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
        for bit in bits(name, msb, lsb):
            netlist[bit] = direction
    if not netlist:
        result.fail("ports: the netlist has no ports")
    others = {"LEF": {name: pin["direction"] for name, pin in lef_pins.items()
                      if pin["use"] not in ("POWER", "GROUND")}}

    # write_timing_model gives the supplies plain pins, which the netlist lacks
    for corner in LIBERTY_CORNERS:
        liberty = liberty_ports(views / f"souris_mrtt_{corner}.lib")
        others[f"Liberty {corner}"] = {name: direction for name, direction in liberty.items()
                                       if name not in ("VDD", "VSS")}
    for view, ports in others.items():
        turned = {name for name in set(netlist) & set(ports) if ports[name] != netlist[name]}
        for text, names in (("lacks {} netlist ports", set(netlist) - set(ports)),
                            ("has {} ports that the netlist lacks", set(ports) - set(netlist)),
                            ("gives {} ports another direction", turned)):
            if names:
                result.fail(f"ports: the {view} {text.format(len(names))}: {' '.join(sorted(names)[:8])}")
    print(f"ports: {len(netlist)} signal ports of the netlist in the LEF and the Liberty at {', '.join(LIBERTY_CORNERS)}")


def check_sdc(result, out):
    for mode, table in (("func", f"flat_{CHECK_CORNERS[0]}.tsv"), ("shift", "sdc_shift.tsv")):
        _, sdc, unmatched, _ = read_table(out / table)
        if mode not in sdc:
            result.fail(f"sdc: {mode} was not read")
        elif sdc[mode]:
            for message in unmatched:
                result.fail(f"sdc: {message}")
        else:
            print(f"sdc: {mode} reads with every name matched")


def compare_timing(result, out):
    rows = []
    for corner in CHECK_CORNERS:
        flat = read_table(out / f"flat_{corner}.tsv")[3]
        model = read_table(out / f"model_{corner}.tsv")[3]
        for kind, label in KINDS.items():
            flat_keys = {key for key in flat if key[0] == kind}
            model_keys = {key for key in model if key[0] == kind}
            for key in sorted(flat_keys - model_keys):
                result.fail(f"timing {corner}: {label} at {key[1]} ({key[2]}, {key[3]}) has no arc in the Liberty")
            for key in sorted(model_keys - flat_keys):
                result.fail(f"timing {corner}: {label} at {key[1]} ({key[2]}, {key[3]}) has no flat path")
            common = sorted(flat_keys & model_keys)
            if not common:
                result.fail(f"timing {corner}: no {label} figure to compare")
                continue
            for key in common:
                if abs(model[key] - flat[key]) > TOLERANCE:
                    result.fail(f"timing {corner}: {label} at {key[1]} ({key[2]}, {key[3]}) Liberty "
                                f"{model[key]:.1f} ps, flat {flat[key]:.1f} ps, beyond {TOLERANCE} ps")
            worst = max(common, key=lambda key: abs(model[key] - flat[key]))
            derated = [(f"{kind}_ocv", *key[1:]) for key in common]
            excess = max(flat[ocv] - model[key] for ocv, key in zip(derated, common)) if all(
                key in flat for key in derated) else None
            values = [flat[key] for key in common]
            rows.append((corner, label, len({key[1] for key in common}), min(values), max(values),
                         model[worst] - flat[worst], f"{worst[1]} {worst[3]}", excess))
    return rows


def print_table(rows, path):
    cells = [("Corner", "Check", "Ports", "Flat (ps)", "Liberty - flat (ps)", "At", "Flat with OCV - Liberty (ps)")]
    for corner, label, ports, low, high, difference, where, excess in rows:
        shown = f"{difference:+.2f}" if abs(difference) >= 0.005 else "0.00"
        cells.append((corner, label, str(ports), f"{low:.1f} to {high:.1f}", shown, where,
                      "none" if excess is None else f"{excess:+.1f}"))
    widths = [max(len(row[column]) for row in cells) for column in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = "\n".join([rule, line(cells[0]), rule, *(line(row) for row in cells[1:]), rule])
    print(text)
    Path(path).write_text(text + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("gds", "manifest", "move-pin", "top", "check"))
    parser.add_argument("arguments", nargs="+")
    arguments = parser.parse_args()
    paths = [Path(argument) for argument in arguments.arguments]

    if arguments.step == "gds":
        check_gds(*paths)
    elif arguments.step == "manifest":
        write_manifest(*paths)
    elif arguments.step == "move-pin":
        move_pin(paths[0], paths[1], arguments.arguments[2])
    elif arguments.step == "top":
        write_top(paths[0] / "souris_mrtt.v", paths[1] / "souris_mrtt_top.v")
    else:
        views, out = paths
        result = Result()
        die = read_table(out / f"flat_{CHECK_CORNERS[0]}.tsv")[0]
        if die is None:
            result.fail("outline: no die from the routed database")
            die = (0.0, 0.0, 0.0, 0.0)
        pins, size = check_outline(result, views, die)
        check_pins(result, pins, size)
        check_ports(result, views, pins)
        check_sdc(result, out)
        print_table(compare_timing(result, out), out / "table.rst")
        print(f"integration: {len(result.failures)} failures, tolerance {TOLERANCE} ps")
        return 1 if result.failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
