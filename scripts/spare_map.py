# usage: openroad -python -no_init -no_splash -exit scripts/spare_map.py DATABASE.odb MAP.tsv
import re
import sys

import odb

SPARE = re.compile(r"^spare_(\d+)_[a-z0-9]+_\d+$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FUNCTIONS = [
    ("inverter", r"^INV"), ("buffer", r"^BUF"), ("nand2", r"^NAND2"), ("nor2", r"^NOR2"), ("aoi21", r"^AOI21"),
    ("aoi22", r"^AOI22"), ("oai21", r"^OAI21"), ("oai22", r"^OAI22"), ("ao22", r"^AO22x"), ("xor2", r"^XOR2"),
    ("xnor2", r"^XNOR2"), ("scan_flop", r"^SDFH"), ("tie_high", r"^TIEHI"), ("tie_low", r"^TIELO"),
]


def main(path, out):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match:
            continue
        master = inst.getMaster().getName()
        cell = re.match(r"^([A-Z0-9]+)x(\w+?)_ASAP7_75t_(L|R|SL)$", master)
        function = next((name for name, pattern in FUNCTIONS if re.search(pattern, master)), None)
        if cell is None or function is None:
            sys.exit(f"spare_map: {inst.getName()} is a {master}, of no known function")
        box = inst.getBBox()
        rows.append((int(match.group(1)), inst.getName(), function, master, "x" + cell.group(2),
                     FLAVOURS[cell.group(3)], (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if not rows:
        sys.exit(f"spare_map: no spare cells in {path}")
    with open(out, "w") as handle:
        handle.write(f"# spare cells of {path.split('/')[-1]}, written by scripts/spare_map.py; x and y are cell centres in um\n")
        handle.write("instance\tfunction\tmaster\tdrive\tflavour\tx\ty\tgroup\n")
        for group, name, function, master, drive, flavour, x, y in sorted(rows):
            handle.write(f"{name}\t{function}\t{master}\t{drive}\t{flavour}\t{x:.3f}\t{y:.3f}\tspare_{group:02d}\n")
    print(f"spare_map: {len(rows)} spare cells in {len({row[0] for row in rows})} groups written to {out}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spare_map.py DATABASE.odb MAP.tsv")
    main(*sys.argv[1:])
