#!/usr/bin/env python3
"""Liberty view of souris_mrtt from the timer's model and the arcs measured with the SDC's derates.

usage: liberty_view.py NOMINAL_LIB ARCS_TSV TARGET DIE_AREA PORT_ALLOWANCE, writing TARGET_late.lib and TARGET_early.lib
"""
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


# ports of the timer's model: buses with their members, pins, direction, capacitance and clock flag
def read_ports(path):
    text = Path(path).read_text()
    header = {key: float(value) for key, value in
              re.findall(r"^\s*(nom_process|nom_temperature|nom_voltage)\s*:\s*([-\d.]+)\s*;", text, re.M)}
    buses = {name: (int(first), int(last)) for name, first, last in re.findall(
        r'type\s*\("([^"]+)"\)\s*\{[^}]*?bit_from\s*:\s*(-?\d+);\s*bit_to\s*:\s*(-?\d+);', text, re.S)}
    ports = []
    stack = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.endswith("{"):
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', stripped)
            kind, name = opened.groups() if opened else ("", "")
            entry = {"kind": kind, "name": name, "members": []}
            if kind in ("bus", "pin") and stack and stack[-1]["kind"] == "cell":
                ports.append(entry)
            elif kind == "pin" and stack and stack[-1]["kind"] == "bus":
                stack[-1]["members"].append(entry)
            stack.append(entry)
            continue
        if stripped == "}":
            if not stack:
                sys.exit(f"{path}: unbalanced groups")
            stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*([^;]+?)\s*;", stripped)
        if attribute and stack and attribute.group(1) not in stack[-1]:
            stack[-1][attribute.group(1)] = attribute.group(2).strip('"')
    if stack:
        sys.exit(f"{path}: unbalanced groups")
    return header, buses, ports


# measured arcs: {kind, port, clock, clock edge, transition} -> {(clock slew, slew or load): value}
def read_arcs(path):
    grid = {}
    arcs = defaultdict(dict)
    slews = defaultdict(dict)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "grid":
            grid[fields[1]] = [float(value) for value in fields[2:]]
        elif fields[0] in ("setup", "hold"):
            kind, port, clock, edge, rf, clock_slew, data_slew, value = fields
            arcs[(kind, port, clock, edge, rf)][(float(clock_slew), float(data_slew))] = float(value)
        elif fields[0] in ("tree_max", "tree_min"):
            kind, port, clock, rf, value = fields
            arcs[(kind, port, clock, "", rf)][()] = float(value)
        elif fields[0] in ("delay_max", "delay_min"):
            kind, port, clock, edge, rf, clock_slew, load, value, slew = fields
            key = (kind, port, clock, edge, rf)
            arcs[key][(float(clock_slew), float(load))] = float(value)
            slews[key][(float(clock_slew), float(load))] = float(slew)
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    if set(grid) != {"slews", "loads"}:
        sys.exit(f"{path}: no grid")
    return grid, arcs, slews


# Values are rounded away from optimism: up for checks and late delays, down for early delays.
def rounded(value, up):
    return (math.ceil if up else math.floor)(value * 1000 - 1e-9 * (1 if up else -1)) / 1000


# The largest error of linear interpolation along one axis: |f''| h^2 / 8 on each interval next to an
# inner point, with f'' from the second divided difference there.
def axis_bound(points, values):
    bound = 0.0
    for index in range(1, len(points) - 1):
        left, middle, right = points[index - 1:index + 2]
        second = ((values[index + 1] - values[index]) / (right - middle)
                  - (values[index] - values[index - 1]) / (middle - left)) / (right - left)
        for width in (middle - left, right - middle):
            bound = max(bound, abs(2 * second) * width * width / 8)
    return bound


# the guard of one table: the interpolation bound along its rows plus that along its columns
def guard(values, rows, columns):
    along_columns = max(axis_bound(columns, [values[(row, column)] for column in columns]) for row in rows)
    along_rows = max(axis_bound(rows, [values[(row, column)] for row in rows]) for column in columns)
    return along_columns + along_rows


def table(values, rows, columns, up, indent, margin=0.0):
    lines = []
    for row in rows:
        cells = []
        for column in columns:
            if (row, column) not in values:
                raise KeyError((row, column))
            cells.append(f"{rounded(values[(row, column)] + (margin if up else -margin), up):.3f}")
        lines.append('"' + ", ".join(cells) + '"')
    joined = (", \\\n" + " " * (indent + 9)).join(lines)
    return f"{' ' * indent}values ({joined});"


def axis(values):
    return '"' + ", ".join(f"{value:g}" for value in values) + '"'


class Guards:
    def __init__(self):
        self.largest = (0.0, "none")

    def add(self, value, where):
        if value > self.largest[0]:
            self.largest = (value, where)
        return value


def timing_groups(port, arcs, slews, grid, indent, late, guards, allowance):
    pad = " " * indent
    out = []
    keys = [key for key in arcs if key[1] == port]
    checks = defaultdict(dict)
    delays = defaultdict(dict)
    trees = defaultdict(dict)
    for kind, _, clock, edge, rf in keys:
        if kind.startswith("tree_"):
            trees[kind][rf] = arcs[(kind, port, clock, edge, rf)][()]
        elif kind in ("setup", "hold"):
            checks[(kind, clock, edge)][rf] = arcs[(kind, port, clock, edge, rf)]
        elif (kind == "delay_max") == late:
            delays[(clock, edge)][rf] = (arcs[(kind, port, clock, edge, rf)], slews[(kind, port, clock, edge, rf)])

    # the earliest and latest clock arrival at the registers, for the top level's tree
    for kind, by_rf in sorted(trees.items(), reverse=True):
        latest = kind == "tree_max"
        out += [f"{pad}timing () {{", f"{pad}  timing_sense : positive_unate;",
                f"{pad}  timing_type : {'max' if latest else 'min'}_clock_tree_path;"]
        for rf, value in sorted(by_rf.items(), reverse=True):
            out += [f"{pad}  cell_{rf} (scalar) {{", f'{pad}    values ("{rounded(value, latest):.3f}");', f"{pad}  }}"]
        out.append(f"{pad}}}")

    # setup and hold in both views, so that either one serves alone
    for (kind, clock, edge), by_rf in sorted(checks.items()):
        out += [f"{pad}timing () {{",
                f'{pad}  related_pin : "{clock}";',
                f"{pad}  timing_type : {kind}_{'rising' if edge == 'rise' else 'falling'};"]
        for rf, values in sorted(by_rf.items(), reverse=True):
            margin = guards.add(guard(values, grid["slews"], grid["slews"]), f"{kind} {port} {rf}")
            if kind == "setup":
                margin += allowance
            out += [f"{pad}  {rf}_constraint (check_slews) {{",
                    table(values, grid["slews"], grid["slews"], True, indent + 4, margin),
                    f"{pad}  }}"]
        out.append(f"{pad}}}")

    # clock-to-output: the latest arrival in the late view, the earliest in the early one
    for (clock, edge), by_rf in sorted(delays.items()):
        out += [f"{pad}timing () {{",
                f'{pad}  related_pin : "{clock}";',
                f"{pad}  timing_type : {'rising' if edge == 'rise' else 'falling'}_edge;",
                f"{pad}  timing_sense : non_unate;"]
        for rf, (values, transitions) in sorted(by_rf.items(), reverse=True):
            margin = guards.add(guard(values, grid["slews"], grid["loads"]),
                                f"clock-to-output {'late' if late else 'early'} {port} {rf}")
            if not late:
                margin += allowance
            out += [f"{pad}  cell_{rf} (output_loads) {{",
                    table(values, grid["slews"], grid["loads"], late, indent + 4, margin),
                    f"{pad}  }}",
                    f"{pad}  {rf}_transition (output_loads) {{",
                    table(transitions, grid["slews"], grid["loads"], late, indent + 4),
                    f"{pad}  }}"]
        out.append(f"{pad}}}")
    return out


def pin_lines(pin, arcs, slews, grid, indent, late, guards, allowance):
    pad = " " * indent
    lines = [f'{pad}pin ("{pin["name"]}") {{', f"{pad}  direction : {pin['direction']};"]
    if pin.get("clock") == "true":
        lines.append(f"{pad}  clock : true;")
    lines += [f"{pad}  capacitance : {pin['capacitance']};",
              f"{pad}  related_power_pin : VDD;",
              f"{pad}  related_ground_pin : VSS;"]
    lines += timing_groups(pin["name"], arcs, slews, grid, indent + 2, late, guards, allowance)
    lines.append(f"{pad}}}")
    return lines


def write_view(target, library, late, header, buses, ports, grid, arcs, slews, area, allowance):
    guards = Guards()
    body = []
    for port in ports:
        if port["name"] in SUPPLIES:
            continue
        if port["kind"] == "bus":
            body += [f'    bus ("{port["name"]}") {{', f"      bus_type : {port['bus_type']};",
                     f"      direction : {port['direction']};"]
            for member in port["members"]:
                body += pin_lines(member, arcs, slews, grid, 6, late, guards, allowance)
            body.append("    }")
        else:
            body += pin_lines(port, arcs, slews, grid, 4, late, guards, allowance)

    side = "latest" if late else "earliest"
    lines = ["/* generated by scripts/liberty_view.py from the timer's model and the arcs measured on the",
             "   routed database with the SDC's derates; every figure holds the block's on-chip variation.",
             f"   Clock-to-output is the {side} arrival; setup and hold are those of both views.",
             f"   interpolation guard: {guards.largest[0]:.3f} ps at most ({guards.largest[1]})",
             f"   port allowance: {allowance:.3f} ps on setup and the earliest clock-to-output */",
             f"library ({library}) {{",
             "  delay_model : table_lookup;",
             '  time_unit : "1ps";',
             '  voltage_unit : "1V";',
             '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";',
             "  leakage_power_unit : 1pW;",
             "  capacitive_load_unit (1, ff);",
             *(f"  {name} : {value:g};" for name, value in header.items()),
             f"  voltage_map (VDD, {header['nom_voltage']:g});",
             "  voltage_map (VSS, 0);",
             *(f"  {kind}_threshold_pct_{rf} : {value};" for kind, value in
               (("input", 50), ("output", 50)) for rf in ("rise", "fall")),
             *(f"  slew_{kind}_threshold_pct_{rf} : {value};" for kind, value in
               (("lower", 10), ("upper", 90)) for rf in ("rise", "fall")),
             "  lu_table_template (check_slews) {",
             "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;",
             f"    index_1 ({axis(grid['slews'])});",
             f"    index_2 ({axis(grid['slews'])});",
             "  }",
             "  lu_table_template (output_loads) {",
             "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;",
             f"    index_1 ({axis(grid['slews'])});",
             f"    index_2 ({axis(grid['loads'])});",
             "  }"]
    for name, (first, last) in sorted(buses.items()):
        lines += [f"  type ({name}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {abs(first - last) + 1};", f"    bit_from : {first};", f"    bit_to : {last};",
                  "  }"]
    lines += ["  cell (souris_mrtt) {", f"    area : {float(area):.3f};", "    is_macro_cell : true;",
              "    interface_timing : true;"]
    for supply, kind in SUPPLIES.items():
        lines += [f"    pg_pin ({supply}) {{", f"      voltage_name : {supply};", f"      pg_type : {kind};", "    }"]
    lines += body + ["  }", "}", ""]
    Path(target).write_text("\n".join(lines))
    print(f"liberty view: {target}, interpolation guard {guards.largest[0]:.3f} ps at most ({guards.largest[1]})")


def main():
    nominal, arcs_file, target, area, allowance = sys.argv[1:6]
    header, buses, ports = read_ports(nominal)
    grid, arcs, slews = read_arcs(arcs_file)
    names = {port["name"] for port in ports}
    for supply in SUPPLIES:
        if supply not in names:
            sys.exit(f"{nominal}: no {supply} port, so the supplies can't be matched to the block's")
    known = {member["name"] for port in ports for member in port["members"]} | names
    for key in arcs:
        if key[1] not in known:
            sys.exit(f"{arcs_file}: {key[1]} is no port of the model")
    library = Path(target).name
    for late in (True, False):
        side = "late" if late else "early"
        write_view(f"{target}_{side}.lib", f"{library}_{side}", late, header, buses, ports, grid, arcs, slews, area,
                   float(allowance))


if __name__ == "__main__":
    main()
