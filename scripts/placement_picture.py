#!/usr/bin/env python3
"""Draws a placement dump (scripts/dump_placement.tcl) as a PNG, one colour per unit."""
import re
import struct
import sys
import zlib

import numpy

SCALE = 4
UNITS = [
    ("u_array", r"u_array/g_row\[(\d)\]", [(228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163)]),
    ("feeder", r"g_row\[(\d)\]\.u_feeder", [(255, 127, 0)] * 4),
    ("nco", r"g_col\[\d\]\.u_nco", [(166, 86, 40)]),
    ("ingest", r"u_ingest|u_re_skid", [(247, 129, 191)]),
    ("power", r"u_power", [(0, 150, 150)]),
    ("first path", r"u_first_path", [(120, 120, 0)]),
    ("timeline", r"u_timeline|u_tev_skid", [(90, 90, 200)]),
    ("result", r"u_result", [(200, 60, 120)]),
    ("ring", r"u_ring|u_cdc|u_core_reset|u_ring_reset", [(20, 20, 20)]),
    ("sequencer", r"u_sequencer", [(110, 60, 30)]),
]


def colour(name):
    name = name.replace("\\", "")
    for _, pattern, colours in UNITS:
        match = re.search(pattern, name)
        if match:
            index = int(match.group(1)) if match.groups() else 0
            return colours[index % len(colours)]
    return (170, 170, 170)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main(dump, out):
    lines = [line.split() for line in open(dump)]
    die = [float(value) for value in lines[0][1:]]
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1):
        return (height - 1 - int(y1 * SCALE), height - int(y0 * SCALE), int(x0 * SCALE), max(int(x1 * SCALE), int(x0 * SCALE) + 1))

    # bands first, then cells, macros last
    for fields in lines:
        if fields[0] == "band":
            r0, r1, c0, c1 = box(*map(float, fields[1:5]))
            image[r0:r1, c0:c1] = (235, 235, 200)
    macros = []
    for fields in lines:
        if fields[0] != "inst":
            continue
        name, master = fields[1], fields[2]
        coords = list(map(float, fields[3:7]))
        if master.startswith("fakeram"):
            macros.append(coords)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        r0, r1, c0, c1 = box(*coords)
        image[r0:r1, c0:c1] = colour(name)
    for coords in macros:
        r0, r1, c0, c1 = box(*coords)
        image[r0:r1, c0:c1] = (60, 60, 60)
        image[r0 + 2:r1 - 2, c0 + 2:c1 - 2] = (200, 200, 200)
    write_png(out, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
