#!/usr/bin/env python3
"""Print the quarter-wave twiddle table of mrtt_nco as SystemVerilog case items.

T[i] = round(31 sin(2 pi i / 256)) for i = 0 to 64, rounded half up.
"""

import argparse
import math

AMPLITUDE = 31
STEPS = 256


def quarter_sine(index):
    return math.floor(AMPLITUDE * math.sin(2 * math.pi * index / STEPS) + 0.5)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--indent", type=int, default=6, help="spaces before each item")
    parser.add_argument("--name", default="quarter_sine", help="function result name")
    args = parser.parse_args()

    pad = " " * args.indent
    for index in range(STEPS // 4 + 1):
        print(f"{pad}7'd{index}: {args.name} = 5'd{quarter_sine(index)};")


if __name__ == "__main__":
    main()
