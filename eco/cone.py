#!/usr/bin/env python3
"""Functional ECO plan: copy changed registers' fan-in cones from a resynthesized netlist into a routed one.

Usage: cone.py NEW_SYNTH.v ROUTED.v PLAN.tsv REPORT.txt PREFIX [NEW=ROUTED...] REGISTER...

NEW_SYNTH.v is the hierarchical netlist of the patched RTL, ROUTED.v the flat netlist written from the
released database. Each REGISTER is a flat register name without its synthesis suffix, such as
u_cdc/report_echo[1]. For each, the script walks the fan-in cone of its D pin in the new netlist back to
registers, macros and ports, finds those start points in the routed netlist by register name, and maps each
cone gate onto a routed gate of the same function with the same inputs (buffers seen through, sizes and
threshold voltages ignored). Gates with no such match become new cells named PREFIX with a number. The
register's D pin then moves to the mapped net, and gates left without a load behind its old D net are
swept. The plan lists nets and cells to create, pins to connect and disconnect, and cells to remove, for
eco/layout_eco.tcl. The report gives the counts and every edit. NEW=ROUTED names a register that the
new synthesis named otherwise, such as one that took the name of the output port that it drives.
"""

import glob
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef",
             "fakeram7_128x64.lef"]

# gates whose inputs may be swapped without changing the function
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NAND5",
             "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "SDFL", "ASYNC")


def fail(message):
    sys.stderr.write("cone: " + message + "\n")
    sys.exit(1)


def read_directions():
    """Pin directions of every library cell and macro, from the kit's LEF files."""
    directions = {}
    for name in LEF_FILES:
        path = os.path.join(LEF_DIR, name)
        if not os.path.exists(path):
            fail("missing LEF " + path)
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def base_type(master):
    """NOR2x1p5_ASAP7_75t_SL -> NOR2: the function without drive strength and threshold voltage."""
    match = re.match(r"^(.*?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else master


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}:;,.=#]")


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    radix, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[radix])
    return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.assigns = []
        self.instances = []


def parse(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            fail("%s: expected %s, found %s near token %d" % (path, expected, token, position))
        position += 1
        return token

    def expression():
        if tokens[position] == "{":
            take("{")
            parts = [expression()]
            while tokens[position] == ",":
                take(",")
                parts.append(expression())
            take("}")
            return ("concat", parts)
        token = take()
        if "'" in token:
            return ("const", token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            return ("select", token, high, low)
        return ("name", token)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        take("module")
        module = Module(take())
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                module.ports.append(token)
        take(")")
        take(";")
        while tokens[position] != "endmodule":
            token = take()
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right))
            else:
                if tokens[position] == "#":
                    fail("%s: parameterized instance of %s" % (path, token))
                instance = take()
                take("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = None if tokens[position] == ")" else expression()
                    take(")")
                take(")")
                take(";")
                module.instances.append((token, instance, connections))
        take("endmodule")
        modules[module.name] = module
    return modules


def bits(module, expr):
    kind = expr[0]
    if kind == "concat":
        return [bit for part in expr[1] for bit in bits(module, part)]
    if kind == "const":
        return constant_bits(expr[1])
    if kind == "select":
        _, name, high, low = expr
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    name = expr[1]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


class Netlist:
    """A flattened netlist: leaf cells with their pins on union-find nets."""

    def __init__(self, modules, top, directions):
        self.parent = {}
        self.cells = {}
        self.directions = directions
        self.ports = {}
        top_module = modules[top]
        for port in top_module.ports:
            for bit in bits(top_module, ("name", port)):
                self.ports[bit] = self.find(bit)
        self.expand(modules, top_module, "")
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.drivers:
                        fail("net %s has two drivers" % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {port: self.find(net) for port, net in self.ports.items()}
        self.port_of = {net: port for port, net in self.ports.items()}

    def find(self, key):
        self.parent.setdefault(key, key)
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and the upper level's names win, so that nets keep their flat names
        if second.startswith("1'b") or second.count("/") < first.count("/"):
            first, second = second, first
        self.parent[second] = first

    def local(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def expand(self, modules, module, prefix):
        for left, right in module.assigns:
            for first, second in zip(bits(module, left), bits(module, right)):
                self.union(self.local(prefix, first), self.local(prefix, second))
        for master, instance, connections in module.instances:
            name = prefix + instance
            if master in modules:
                child = modules[master]
                for pin, expr in connections.items():
                    if expr is None:
                        continue
                    for first, second in zip(bits(child, ("name", pin)), bits(module, expr)):
                        self.union(name + "/" + first, self.local(prefix, second))
                self.expand(modules, child, name + "/")
            else:
                if master not in self.directions:
                    fail("no LEF view of %s (instance %s)" % (master, name))
                pins = {}
                for pin, expr in connections.items():
                    if expr is None:
                        continue
                    connected = bits(module, expr)
                    if len(connected) == 1:
                        pins[pin] = self.local(prefix, connected[0])
                        continue
                    # a macro's bus pin, most significant bit first
                    for index, bit in enumerate(connected):
                        pins["%s[%d]" % (pin, len(connected) - 1 - index)] = self.local(prefix, bit)
                self.cells[name] = (master, pins)

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) != "OUTPUT"}

    def output(self, name):
        master, pins = self.cells[name]
        outputs = [net for pin, net in pins.items() if self.directions[master].get(pin) == "OUTPUT"]
        if len(outputs) != 1:
            fail("cell %s has %d connected outputs" % (name, len(outputs)))
        return outputs[0]


def register_base(name):
    return name.split("$")[0]


def is_boundary(master):
    kind = base_type(master)
    return kind.startswith(SEQUENTIAL_PREFIXES) or master.startswith("fakeram")


def main():
    if len(sys.argv) < 7:
        fail("usage: cone.py NEW_SYNTH.v ROUTED.v PLAN.tsv REPORT.txt PREFIX REGISTER...")
    new_path, routed_path, plan_path, report_path, prefix = sys.argv[1:6]
    registers = [arg for arg in sys.argv[6:] if "=" not in arg]
    same = dict(arg.split("=", 1) for arg in sys.argv[6:] if "=" in arg)
    directions = read_directions()
    new = Netlist(parse(new_path), "souris_mrtt", directions)
    routed_modules = parse(routed_path)
    routed = Netlist(routed_modules, "souris_mrtt", directions)

    routed_registers = {}
    for name, (master, _) in routed.cells.items():
        if is_boundary(master):
            routed_registers.setdefault(register_base(name), name)
    new_registers = {}
    for name, (master, _) in new.cells.items():
        if is_boundary(master):
            new_registers.setdefault(register_base(name), name)

    def root(net):
        """A routed net traced back through buffers to the net that feeds them."""
        while net in routed.drivers:
            name, _ = routed.drivers[net]
            if base_type(routed.cells[name][0]) not in BUFFERS:
                break
            net = routed.inputs(name)["A"]
        return net

    # every routed gate by function and root inputs
    gate_index = {}
    for name, (master, _) in routed.cells.items():
        kind = base_type(master)
        if is_boundary(master) or kind in BUFFERS:
            continue
        gate_index.setdefault(gate_key(kind, {pin: root(net) for pin, net in routed.inputs(name).items()}), name)

    plan = []
    log = []
    new_cells = []
    count = [0]

    def map_net(net, path):
        """The routed net that carries the same function as the new netlist's net."""
        if net.startswith("1'b"):
            fail("constant %s in the cone of %s" % (net, path))
        if net in new.port_of:
            port = new.port_of[net]
            if port not in routed.ports:
                fail("port %s is not in the routed netlist" % port)
            return routed.ports[port]
        if net not in new.drivers:
            fail("net %s in the cone of %s has no driver" % (net, path))
        name, pin = new.drivers[net]
        master = new.cells[name][0]
        kind = base_type(master)
        if is_boundary(master):
            base = register_base(name)
            base = same.get(base, base)
            if base not in routed_registers:
                fail("start point %s has no routed register" % name)
            routed_name = routed_registers[base]
            routed_pins = routed.cells[routed_name][1]
            if pin not in routed_pins:
                fail("routed register %s has no pin %s" % (routed_name, pin))
            return routed_pins[pin]
        if kind in BUFFERS:
            return map_net(new.inputs(name)["A"], path)
        mapped = {pin: map_net(input_net, path) for pin, input_net in new.inputs(name).items()}
        key = gate_key(kind, {pin: root(routed_net) for pin, routed_net in mapped.items()})
        if key in gate_index:
            match = gate_index[key]
            log.append("reuse %s (%s) for %s" % (match, routed.cells[match][0], name))
            return routed.output(match)
        count[0] += 1
        cell = "%s%d" % (prefix, count[0])
        output = cell + "_net"
        new_cells.append(cell)
        plan.append(("net", output))
        plan.append(("cell", cell, master))
        for input_pin, routed_net in sorted(mapped.items()):
            plan.append(("connect", cell, input_pin, routed_net))
        output_pin = [p for p in new.cells[name][1] if directions[master].get(p) == "OUTPUT"][0]
        plan.append(("connect", cell, output_pin, output))
        log.append("new %s (%s) for %s" % (cell, master, name))
        routed.cells[cell] = (master, dict(mapped, **{output_pin: output}))
        routed.drivers[output] = (cell, output_pin)
        gate_index[key] = cell
        return output

    changed_registers = []
    removed = []
    for register in registers:
        if register not in new_registers:
            fail("register %s is not in the new netlist" % register)
        if register not in routed_registers:
            fail("register %s is not in the routed netlist" % register)
        new_name = new_registers[register]
        routed_name = routed_registers[register]
        new_data = new.inputs(new_name).get("D")
        routed_data = routed.cells[routed_name][1].get("D")
        if new_data is None or routed_data is None:
            fail("register %s has no D pin" % register)
        mapped = map_net(new_data, register)
        if root(mapped) == root(routed_data):
            log.append("unchanged %s: its D net %s already carries the new function" % (routed_name, routed_data))
            continue
        changed_registers.append(routed_name)
        plan.append(("disconnect", routed_name, "D"))
        plan.append(("connect", routed_name, "D", mapped))
        log.append("move %s/D from %s to %s" % (routed_name, routed_data, mapped))
        routed.loads[routed_data].remove((routed_name, "D"))
        routed.loads.setdefault(mapped, []).append((routed_name, "D"))
        # sweep: gates whose only loads were the old cone
        pending = [routed_data]
        while pending:
            net = pending.pop()
            if routed.loads.get(net) or net in routed.port_of or net not in routed.drivers:
                continue
            name, _ = routed.drivers[net]
            if is_boundary(routed.cells[name][0]):
                continue
            for pin, input_net in routed.inputs(name).items():
                routed.loads[input_net].remove((name, pin))
                pending.append(input_net)
            del routed.drivers[net]
            removed.append(name)
            plan.append(("remove", name))
            log.append("remove %s (%s), left without a load" % (name, routed.cells[name][0]))

    # nets whose pins change: the new cells' nets and the nets of removed cells and moved pins
    touched = set()
    for entry in plan:
        if entry[0] == "connect":
            touched.add(entry[3])
    for name in removed:
        touched.update(routed.cells[name][1].values())
    for register in changed_registers:
        touched.add(routed.cells[register][1]["D"])
    touched.discard(None)

    with open(plan_path, "w") as handle:
        handle.write("# written by eco/cone.py from %s and %s\n" % (new_path, routed_path))
        for entry in plan:
            handle.write("\t".join(entry) + "\n")
    with open(report_path, "w") as handle:
        handle.write("registers changed: %d (%s)\n" % (len(changed_registers), " ".join(changed_registers)))
        handle.write("cells added: %d\n" % len(new_cells))
        handle.write("cells removed: %d\n" % len(removed))
        handle.write("nets with changed pins: %d\n" % len(touched))
        for net in sorted(touched):
            handle.write("net %s\n" % net)
        for line in log:
            handle.write(line + "\n")
    print("cone: %d registers changed, %d cells added, %d removed, %d nets with changed pins"
          % (len(changed_registers), len(new_cells), len(removed), len(touched)))


def gate_key(kind, inputs):
    if kind in SYMMETRIC:
        return (kind, tuple(sorted(inputs.values())))
    return (kind, tuple(sorted(inputs.items())))


if __name__ == "__main__":
    main()
