#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i].

A chain goes from scan_in[i] through SI and QN of each scan flop, and through
buffers and inverters, to the gate that drives scan_out[i]. Each flop inverts,
because SDFH flops have only QN. The spare flops (spare_*) are on the chains
too, with D tied. The result is printed as plusargs for the shift bench:
+chains=N, then +length<i>= and +invert<i>= for each chain.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
MAX_BUFFERS = 8


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    loads = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin in CONNECTION.finditer(pins):
            net = net_name(pin.group(2))
            if not net:
                continue
            connections[pin.group(1)] = net
            if pin.group(1) in OUTPUT_PINS:
                drivers[net] = (name, pin.group(1))
            else:
                loads.setdefault(net, []).append((name, pin.group(1)))
        cells[name] = (master, connections)
    for match in ASSIGN.finditer(body):
        target, source = net_name(match.group(1)), net_name(match.group(2))
        loads.setdefault(source, []).append(("assign " + target, "A"))
        cells["assign " + target] = ("assign", {"A": source, "Y": target})
    return cells, loads


def is_buffer(master):
    return master.startswith(("BUF", "HB", "INV", "assign"))


def reaches_out(net, cells, loads, depth=0):
    """The scan_out bit that net drives through buffers and inverters, with the parity of the path."""
    if net.startswith("scan_out["):
        return [(net, 0)]
    found = []
    if depth >= MAX_BUFFERS:
        return found
    for name, pin in loads.get(net, []):
        master, connections = cells[name]
        output = connections.get("Y")
        if output is not None and is_buffer(master):
            invert = 1 if master.startswith("INV") else 0
            found += [(bit, parity ^ invert) for bit, parity in reaches_out(output, cells, loads, depth + 1)]
    return found


def next_steps(net, cells, loads, depth=0):
    """Scan flops, and scan_out bits, reached from net through buffers and inverters.

    The chain's last flop reaches scan_out through the gate that ANDs it with scan_en."""
    steps = []
    for name, pin in loads.get(net, []):
        master, connections = cells[name]
        if pin == "SI" and "QN" in connections:
            steps.append(("flop", name, 1))
            continue
        output = connections.get("Y")
        if output is None:
            continue
        if is_buffer(master) and depth < MAX_BUFFERS:
            invert = 1 if master.startswith("INV") else 0
            for kind, target, parity in next_steps(output, cells, loads, depth + 1):
                steps.append((kind, target, parity ^ invert))
        else:
            invert = 1 if master.startswith(("NAND", "NOR")) else 0
            for bit, parity in reaches_out(output, cells, loads):
                steps.append(("out", bit, parity ^ invert))
    return steps


def main(path, chain_count):
    cells, loads = read_netlist(path)
    scan_flops = [name for name, (master, connections) in cells.items() if "SI" in connections and "QN" in connections]
    on_chains = set()
    errors = []
    args = ["+chains=%d" % chain_count]

    for index in range(chain_count):
        net = "scan_in[%d]" % index
        length = 0
        invert = 0
        end = None
        while end is None:
            steps = next_steps(net, cells, loads)
            flops = [step for step in steps if step[0] == "flop"]
            outputs = [step for step in steps if step[0] == "out"]
            if len(flops) > 1:
                errors.append("chain %d: %s feeds %d scan inputs" % (index, net, len(flops)))
                break
            if flops:
                kind, name, parity = flops[0]
                if name in on_chains:
                    errors.append("chain %d: %s is reached twice" % (index, name))
                    break
                on_chains.add(name)
                length += 1
                invert ^= parity
                net = cells[name][1]["QN"]
                continue
            if len(outputs) == 1:
                end = outputs[0]
                invert ^= end[2]
                break
            errors.append("chain %d: %s after %d flops reaches no scan flop and no single scan_out" % (index, net, length))
            break
        if end is not None and end[1] != "scan_out[%d]" % index:
            errors.append("chain %d ends on %s" % (index, end[1]))
        print("chain %d: %d flops, %s" % (index, length, "inverting" if invert else "not inverting"), file=sys.stderr)
        args.append("+length%d=%d" % (index, length))
        args.append("+invert%d=%d" % (index, invert))

    missing = len(scan_flops) - len(on_chains)
    spares = [name for name in scan_flops if name.startswith("spare_")]
    spares_off = sorted(name for name in spares if name not in on_chains)
    print("FIGURE scan_flops %d" % len(scan_flops), file=sys.stderr)
    print("FIGURE scan_flops_on_chains %d" % len(on_chains), file=sys.stderr)
    print("FIGURE scan_spare_flops_on_chains %d" % (len(spares) - len(spares_off)), file=sys.stderr)
    if missing:
        errors.append("%d of %d scan flops are on no chain" % (missing, len(scan_flops)))
    if spares_off:
        errors.append("%d of %d spare flops are on no chain, %s first" % (len(spares_off), len(spares), spares_off[0]))
    for error in errors:
        print("scan_chains: " + error, file=sys.stderr)
    print(" ".join(args))
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST.v CHAINS")
    sys.exit(main(sys.argv[1], int(sys.argv[2])))
