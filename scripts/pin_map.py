#!/usr/bin/env python3
"""Pin map of the souris_mrtt abstract, and its comparison with a later abstract.

  pin_map.py write ABSTRACT.lef --release NAME --output MAP.csv
  pin_map.py check ABSTRACT.lef --map MAP.csv
"""

import argparse
import csv
import io
import sys
from decimal import Decimal, InvalidOperation

MACRO = "souris_mrtt"
COLUMNS = ["record", "name", "direction", "layer", "x0", "y0", "x1", "y1", "edge"]
EDGE_ORDER = ["west", "north", "east", "south"]


class MapError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise MapError(f"{where}: '{text}' is not a number") from None


def read_abstract(path, macro=MACRO):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None

    units = None
    size = None
    pins = []
    found = False
    state = "library"
    other = None
    pin = None
    layer = None

    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "NAMESCASESENSITIVE"):
                continue
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = int(words[2])
            elif keyword == "END" and words[1:2] in (["UNITS"], ["LIBRARY"]):
                continue
            elif keyword == "MACRO" and len(words) == 2 and words[1] == macro:
                state = "macro"
                found = True
            elif keyword == "MACRO" and len(words) == 2:
                other = words[1]
                state = "other macro"
            else:
                raise MapError(f"{where}: unexpected line '{line.strip()}'")

        elif state == "other macro":
            if words == ["END", other]:
                state = "library"

        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "ORIGIN":
                if number(words[1], where) != 0 or number(words[2], where) != 0:
                    raise MapError(f"{where}: ORIGIN {words[1]} {words[2]} is not at the lower-left corner")
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "", "shapes": []}
                state = "pin"
            elif keyword == "OBS":
                state = "obstruction"
            elif words == ["END", macro]:
                state = "done"
            else:
                raise MapError(f"{where}: unexpected line '{line.strip()}'")

        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword in ("USE", "SHAPE") or keyword.startswith("ANTENNA"):
                continue
            elif words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", pin["name"]]:
                pins.append(pin)
                state = "macro"
            else:
                raise MapError(f"{where}: unexpected line in pin {pin['name']}: '{line.strip()}'")

        elif state == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise MapError(f"{where}: rectangle without a layer or with {len(values)} numbers")
                x0, y0, x1, y1 = (number(value, where) for value in values)
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "CLASS":
                continue
            elif words == ["END"]:
                state = "pin"
            else:
                raise MapError(f"{where}: pin {pin['name']} has a shape the map cannot hold: '{line.strip()}'")

        elif state == "obstruction":
            if words == ["END"]:
                state = "macro"

        elif state == "done":
            if words == ["END", "LIBRARY"]:
                continue
            if keyword == "MACRO" and len(words) == 2:
                other = words[1]
                state = "other macro"
                continue
            raise MapError(f"{where}: unexpected line '{line.strip()}'")

    if not found:
        raise MapError(f"{path} holds no macro {macro}")
    if state not in ("done", "library"):
        raise MapError(f"{path} ends inside the macro (in {state})")
    if units is None or size is None:
        raise MapError(f"{path} gives no {'DATABASE MICRONS' if units is None else 'SIZE'}")
    if not pins:
        raise MapError(f"{path} gives no pins")
    for pin in pins:
        if not pin["shapes"]:
            raise MapError(f"{path}: pin {pin['name']} has no shape")

    return units, size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    edges = [edge for edge, touches in
             (("west", x0 <= 0), ("north", y1 >= height), ("east", x1 >= width), ("south", y0 <= 0)) if touches]
    return "+".join(edges) if edges else "inside"


def along(edge, shape):
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def rows_of(units, size, pins):
    places = max(0, len(str(units)) - 1)
    quantum = Decimal(1).scaleb(-places)

    def text(value):
        if value * units != int(value * units):
            raise MapError(f"coordinate {value} is off the {units} per um grid")
        return str(value.quantize(quantum))

    rows = [["die", MACRO, "", "", text(Decimal(0)), text(Decimal(0)), text(size[0]), text(size[1]), ""]]
    shapes = []
    for pin in pins:
        for shape in pin["shapes"]:
            edge = edge_of(shape, size)
            rank = EDGE_ORDER.index(edge) if edge in EDGE_ORDER else len(EDGE_ORDER)
            key = (rank, edge, along(edge, shape) if edge in EDGE_ORDER else shape[1], shape[2], pin["name"], shape[0])
            shapes.append((key, pin, shape, edge))
    for _, pin, shape, edge in sorted(shapes, key=lambda entry: entry[0]):
        layer, x0, y0, x1, y1 = shape
        rows.append(["pin", pin["name"], pin["direction"], layer, text(x0), text(y0), text(x1), text(y1), edge])
    return rows


def write_map(args):
    units, size, pins = read_abstract(args.abstract)
    rows = rows_of(units, size, pins)
    buffer = io.StringIO()
    buffer.write(f"# generated by scripts/pin_map.py from the abstract of release {args.release} "
                 f"({args.source or args.abstract}), regenerate with make pin-map\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
    with open(args.output, "w") as handle:
        handle.write(buffer.getvalue())
    shape_count = len(rows) - 1
    print(f"pin_map: wrote {args.output}, {len(pins)} ports and {shape_count} shapes, die {rows[0][6]} x {rows[0][7]} um")
    return 0


def read_map(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None
    if not lines or not lines[0].startswith("# generated by scripts/pin_map.py"):
        raise MapError(f"{path} does not begin with the generator's line")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != COLUMNS:
        raise MapError(f"{path}: the columns are not {','.join(COLUMNS)}")
    die = None
    pins = []
    for number_, row in enumerate(rows[1:], 3):
        if len(row) != len(COLUMNS) or row[0] not in ("die", "pin"):
            raise MapError(f"{path}:{number_}: cannot read '{','.join(row)}'")
        if row[0] == "die":
            if die is not None:
                raise MapError(f"{path}:{number_}: a second die row")
            die = row
        else:
            pins.append(row)
    if die is None or not pins:
        raise MapError(f"{path} has no {'die row' if die is None else 'pin rows'}")
    return die, pins


def shape_text(row):
    return f"{row[3]} {row[4]} {row[5]} {row[6]} {row[7]} {row[8]}"


def ports_of(rows):
    ports = {}
    for row in rows:
        port = ports.setdefault(row[1], {"direction": row[2], "shapes": []})
        port["shapes"].append(tuple(Decimal(value) if index in (4, 5, 6, 7) else value
                                    for index, value in enumerate(row)))
    return ports


def edge_sequences(rows, names):
    sequences = {}
    for row in rows:
        if row[8] in EDGE_ORDER and row[1] in names:
            sequence = sequences.setdefault(row[8], [])
            if not sequence or sequence[-1] != row[1]:
                sequence.append(row[1])
    return sequences


def check_map(args):
    die, expected_rows = read_map(args.map)
    units, size, pins = read_abstract(args.abstract)
    found = rows_of(units, size, pins)
    found_die, found_rows = found[0], found[1:]
    failures = []

    same_die = all(Decimal(a) == Decimal(b) for a, b in zip(die[4:8], found_die[4:8]))
    print(f"pin_map: {'pass' if same_die else 'fail'} die {found_die[6]} x {found_die[7]} um, "
          f"map {die[6]} x {die[7]} um")
    if not same_die:
        failures.append("die")

    expected = ports_of(expected_rows)
    actual = ports_of(found_rows)
    missing = [name for name in expected if name not in actual]
    added = [name for name in actual if name not in expected]
    for name in missing:
        failures.append(name)
        print(f"pin_map: fail {name} missing, the map has {shape_text(expected[name]['shapes'][0])}")
    for name in added:
        failures.append(name)
        print(f"pin_map: fail {name} added at {shape_text(actual[name]['shapes'][0])}")

    moved = 0
    for name, port in expected.items():
        if name not in actual:
            continue
        other = actual[name]
        if port["direction"] != other["direction"]:
            failures.append(name)
            print(f"pin_map: fail {name} direction {other['direction']}, map {port['direction']}")
        before = sorted(port["shapes"])
        after = sorted(other["shapes"])
        if before != after:
            moved += 1
            failures.append(name)
            gone = [shape for shape in before if shape not in after]
            new = [shape for shape in after if shape not in before]
            print(f"pin_map: fail {name} moved from {'; '.join(shape_text(shape) for shape in gone) or '-'} "
                  f"to {'; '.join(shape_text(shape) for shape in new) or '-'}")

    common = set(expected) & set(actual)
    expected_order = edge_sequences(expected_rows, common)
    actual_order = edge_sequences(found_rows, common)
    for edge in EDGE_ORDER:
        before = expected_order.get(edge, [])
        after = actual_order.get(edge, [])
        if before == after:
            if before:
                print(f"pin_map: pass order along the {edge} edge, {len(before)} ports")
            continue
        failures.append(f"{edge} order")
        position = next((index for index, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
        print(f"pin_map: fail order along the {edge} edge from port {position + 1}: "
              f"map {' '.join(before[position:position + 3]) or '-'}, abstract {' '.join(after[position:position + 3]) or '-'}")

    shapes = len(found_rows)
    print(f"FIGURE pin_map_ports {len(actual)}")
    print(f"FIGURE pin_map_differences {len(failures)}")
    if failures:
        print(f"pin_map: fail {len(missing)} missing, {len(added)} added, {moved} moved against {args.map}")
        print("PIN MAP FAIL")
        return 1
    print(f"pin_map: pass {len(actual)} ports and {shapes} shapes as in {args.map}")
    print("PIN MAP PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("abstract")
    write.add_argument("--release", required=True)
    write.add_argument("--source", help="the abstract's name as written in the map's first line")
    write.add_argument("--output", required=True)
    check = commands.add_parser("check")
    check.add_argument("abstract")
    check.add_argument("--map", required=True)
    args = parser.parse_args()
    try:
        return write_map(args) if args.command == "write" else check_map(args)
    except MapError as error:
        print(f"pin_map: fail {error}")
        print("PIN MAP FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
