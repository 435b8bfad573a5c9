#!/usr/bin/env python3
"""Simulation copy of a netlist for the kit's cell models.

The kit ships RVT models only, so every cell is renamed to its RVT twin, which has
the same function. The models' flip-flops are primitives without delay, which race
in a zero-delay simulation: a flop downstream of another one on the same edge could
take the new value. Every flop output is therefore delayed by 10 ps.
"""

import re
import sys

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_)(L|SL|R)\s+(\S+)\s*\(")
OUTPUT = re.compile(r"\.(QN|Q)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)")


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    lines = text.split("\n")

    out = ["`timescale 1ns/1ps"]
    delays = []
    in_flop = False
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            line = line.replace(match.group(1) + match.group(2) + " ", match.group(1) + "R ", 1)
            in_flop = bool(FLOP.match(match.group(1) + match.group(2)))
        if in_flop:
            found = OUTPUT.search(line)
            if found:
                name = "sim_flop_q_%d" % len(delays)
                delays.append((name, found.group(2).strip()))
                line = line[:found.start()] + ".%s(%s)" % (found.group(1), name) + line[found.end():]
            if ";" in line:
                in_flop = False
        # the delayed outputs are implicit nets
        if line.startswith("endmodule") and delays:
            for name, net in delays:
                out.append(" assign #0.01 %s = %s;" % (net if not net.startswith("\\") else net + " ", name))
            delays = []
        out.append(line)

    with open(target, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: sim_netlist.py NETLIST.v OUTPUT.v")
    main(sys.argv[1], sys.argv[2])
