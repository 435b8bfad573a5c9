# usage: openroad -python -no_init -no_splash -exit scripts/spare_check.py check DATABASE.odb
#        openroad -python -no_init -no_splash -exit scripts/spare_check.py plant removed|untied|moved|observed|shut DATABASE.odb OUT.odb
import os
import re
import sys

import numpy
import odb

REACH_UM = 20.0
GROUP_SPREAD_UM = 5.0
SHARE_PCT = (1.0, 2.0)
MIN_FLOPS = 2
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
RESET_STAGE = re.compile(r"^u_(core|ring)_reset/released")

# the function of a master, and the functions that every group holds
FUNCTIONS = [
    ("inverter", r"^INV"), ("buffer", r"^BUF"), ("nand2", r"^NAND2"), ("nor2", r"^NOR2"),
    ("aoi", r"^AOI2[12]x"), ("oai", r"^OAI2[12]x"), ("mux", r"^(AO22x|MUX2)"), ("xor", r"^X(N)?OR2"),
    ("flop", r"^SDFH"), ("tie_high", r"^TIEHI"), ("tie_low", r"^TIELO"),
]
TIES = ("tie_high", "tie_low")


def function_of(master):
    for function, pattern in FUNCTIONS:
        if re.search(pattern, master):
            return function
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# the port at the root of a net, through buffers, inverters and clock gates
def root_port(net):
    for _ in range(40):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"^(BUF|INV|CKINV|HB)", master) else None
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


# the clock gate that a clock net hangs from, through the tree's buffers and inverters, or None
def clock_gate(net):
    for _ in range(40):
        source = driver(net) if net is not None else None
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return inst
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            return None
        net = inst.findITerm("A").getNet()
    return None


# Whether a clock gate opens in reset: a reset synchronizer's last stage lies in the combinational
# fan-in of its enable. A spare flop behind a gate that stays shut in reset could not be given a
# synchronous reset by a metal change.
def opens_in_reset(gate):
    pending = [gate.findITerm("ENA").getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if inst.findITerm("CLK") is not None:
            if RESET_STAGE.match(inst.getName()):
                return True
            continue
        pending += [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
    return False


# The pins that a flop's QN reaches through buffers, inverters and the scan_en gates of scan_out. Only
# scan inputs and scan_out ports are allowed, so that the flop is never seen in functional mode.
def functional_sinks(net):
    seen = set()
    sinks = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks += [bterm.getName() for bterm in net.getBTerms() if not bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                continue
            others = [other for other in inst.getITerms() if other.isInputSignal() and other.getMTerm().getName() != pin]
            through = re.match(r"^(BUF|INV|HB)", master) \
                or (re.match(r"^AND2", master) and all(root_port(other.getNet()) == "scan_en" for other in others))
            if through:
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            else:
                sinks.append(f"{inst.getName()}/{pin}")
    return sinks


def read(path):
    if not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


class Check:
    def __init__(self):
        self.failures = 0

    def verdict(self, ok, text):
        if not ok:
            self.failures += 1
        print(f"spare_check: {'pass' if ok else 'fail'} {text}")


def check(path):
    result = Check()
    db = read(path)
    if db is None:
        print(f"spare_check: fail database {path} is missing")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    groups = {}
    spares = []
    logic_cells = 0
    logic_area = 0.0
    spare_area = 0.0
    others = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        others.append(centre(inst))
        match = SPARE.match(inst.getName())
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if match:
            function = function_of(master.getName())
            spares.append((inst, match.group(1), function))
            groups.setdefault(match.group(1), []).append((inst, function))
            spare_area += area
            continue
        if any(iterm.getMTerm().getSigType() not in ("POWER", "GROUND") for iterm in inst.getITerms()):
            logic_cells += 1
            logic_area += area

    # count and share
    if not spares or not logic_cells:
        result.verdict(False, f"count: {len(spares)} spare cells among {logic_cells} logic cells")
        print("SPARE CHECK FAIL")
        return 1
    share = 100.0 * len(spares) / logic_cells
    area_share = 100.0 * spare_area / logic_area
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cell_share_pct {share:.2f}")
    print(f"FIGURE spare_area_share_pct {area_share:.2f}")
    result.verdict(SHARE_PCT[0] <= share <= SHARE_PCT[1],
                   f"count: {len(spares)} spare cells in {len(groups)} groups, {share:.2f}% of {logic_cells} logic cells "
                   f"(limits {SHARE_PCT[0]:.0f} to {SHARE_PCT[1]:.0f}%), {spare_area:.1f} um2 or {area_share:.2f}% of their area")

    unknown = [inst.getName() for inst, _, function in spares if function is None]
    result.verdict(not unknown, f"masters: {len(unknown)} spares of no known function {unknown[:3]}")

    # A gate that a metal change has taken drives a load and is no longer dont_touch, and a flop that
    # it has taken has its D off the tie cells. Such spares are listed and left out of the rules below.
    used = set()
    for inst, group, function in spares:
        if function in TIES:
            continue
        if function == "flop":
            net = inst.findITerm("D").getNet()
            source = driver(net) if net is not None else None
            if source is not None and function_of(source.getInst().getMaster().getName()) not in TIES:
                used.add(inst.getName())
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if not inst.isDoNotTouch() and any(len(list(net.getITerms())) > 1 or list(net.getBTerms()) for net in outputs):
            used.add(inst.getName())
    print(f"FIGURE spare_cells_used {len(used)}")
    result.verdict(True, f"used: {len(used)} spares taken by metal changes {sorted(used)[:6]}")
    spares = [spare for spare in spares if spare[0].getName() not in used]
    groups = {group: [member for member in members if member[0].getName() not in used] for group, members in groups.items()}

    # functions of every group, without the spares in use
    lacking = []
    for group, members in sorted(groups.items()):
        functions = [function for _, function in members]
        missing = [function for function, _ in FUNCTIONS if functions.count(function) < (MIN_FLOPS if function == "flop" else 1)]
        if missing:
            lacking.append(f"spare_{group} lacks {' '.join(missing)}")
    result.verdict(not lacking, f"groups: {len(groups) - len(lacking)} of {len(groups)} hold every function"
                   + (f" ({'; '.join(lacking[:4])})" if lacking else ""))

    # inputs on the group's own tie cells, flops on a clock, scan enable and a chain, outputs open
    untied, loaded, unkept, kept_flops, unclocked, observed, shut = [], [], [], [], [], [], []
    opens = {}
    clocks = {}
    for inst, group, function in spares:
        name = inst.getName()
        if function in TIES:
            output = inst.findITerm("H" if function == "tie_high" else "L").getNet()
            if not inst.isDoNotTouch() or output is None or not output.isDoNotTouch():
                unkept.append(name)
            continue
        if function == "flop":
            if inst.isDoNotTouch():
                kept_flops.append(name)
            clock = root_port(inst.findITerm("CLK").getNet())
            clocks[clock] = clocks.get(clock, 0) + 1
            if clock not in ("clk_core", "clk_ring") or root_port(inst.findITerm("SE").getNet()) != "scan_en" \
                    or inst.findITerm("SI").getNet() is None:
                unclocked.append(name)
            gate = clock_gate(inst.findITerm("CLK").getNet())
            if gate is not None:
                if gate.getName() not in opens:
                    opens[gate.getName()] = opens_in_reset(gate)
                if not opens[gate.getName()]:
                    shut.append(f"{name} behind {gate.getName()}")
            observed += [f"{name} to {sink}" for sink in functional_sinks(inst.findITerm("QN").getNet())]
            inputs = [inst.findITerm("D")]
        else:
            if not inst.isDoNotTouch():
                unkept.append(name)
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isOutputSignal() and net is not None and (len(list(net.getITerms())) > 1 or list(net.getBTerms())):
                    loaded.append(f"{name}/{iterm.getMTerm().getName()}")
        for iterm in inputs:
            net = iterm.getNet()
            source = driver(net) if net is not None else None
            tie = source.getInst() if source is not None else None
            match = SPARE.match(tie.getName()) if tie is not None else None
            if not match or match.group(1) != group or function_of(tie.getMaster().getName()) not in TIES:
                untied.append(f"{name}/{iterm.getMTerm().getName()}")
    result.verdict(not untied, f"inputs: {len(untied)} spare inputs not on their group's tie cells {untied[:3]}")
    result.verdict(not loaded, f"outputs: {len(loaded)} spare outputs with a load {loaded[:3]}")
    result.verdict(not unkept, f"dont_touch: {len(unkept)} spare gates, tie cells or tie nets without it {unkept[:3]}")
    result.verdict(not kept_flops, f"flops: {len(kept_flops)} spare flops under dont_touch {kept_flops[:3]}")
    result.verdict(not unclocked, f"flops: {len(unclocked)} spare flops off a clock, scan_en or the chain {unclocked[:3]} "
                   f"(clocks {', '.join(f'{clock} {count}' for clock, count in sorted(clocks.items(), key=str))})")

    result.verdict(not shut, f"flops: {len(shut)} spare flops behind a clock gate that stays shut in reset {shut[:3]} "
                   f"({sum(opens.values())} of {len(opens)} gates above spare flops open in reset)")

    print(f"FIGURE spare_flop_functional_sinks {len(observed)}")
    result.verdict(not observed, f"flops: {len(observed)} functional pins reached from a spare flop's QN {observed[:3]}")

    # every group compact
    spread = 0.0
    loose = []
    for group, members in groups.items():
        if not members:
            continue
        places = numpy.array([centre(inst) for inst, _ in members]) / dbu
        radius = float(numpy.max(numpy.hypot(*(places - places.mean(axis=0)).T)))
        spread = max(spread, radius)
        if radius > GROUP_SPREAD_UM:
            loose.append(f"spare_{group} {radius:.1f} um")
    result.verdict(not loose, f"groups: cells within {spread:.1f} um of their group's centre, limit {GROUP_SPREAD_UM:.0f} um"
                   + (f" ({', '.join(loose[:4])})" if loose else ""))

    # every placed standard cell, fill and taps too, within reach of a spare of each function
    cells = numpy.array(others) / dbu
    worst = {}
    for function, _ in FUNCTIONS:
        places = numpy.array([centre(inst) for inst, _, kind in spares if kind == function]) / dbu
        if not len(places):
            worst[function] = (float("inf"), None)
            continue
        nearest = numpy.full(len(cells), numpy.inf)
        for start in range(0, len(places), 16):
            chunk = places[start:start + 16]
            distance = numpy.hypot(cells[:, None, 0] - chunk[None, :, 0], cells[:, None, 1] - chunk[None, :, 1])
            nearest = numpy.minimum(nearest, distance.min(axis=1))
        index = int(numpy.argmax(nearest))
        worst[function] = (float(nearest[index]), cells[index])
    reach = max(distance for distance, _ in worst.values())
    far = [f"{function} {distance:.1f} um at {place[0]:.1f} {place[1]:.1f}" if place is not None else f"{function} absent"
           for function, (distance, place) in worst.items() if distance > REACH_UM]
    print(f"FIGURE spare_reach_um {reach:.2f}")
    result.verdict(not far, f"reach: {len(cells)} placed cells within {reach:.1f} um of a spare of each function, "
                   f"limit {REACH_UM:.0f} um" + (f" ({'; '.join(far)})" if far else ""))

    print("SPARE CHECK " + ("FAIL" if result.failures else "PASS"))
    return 1 if result.failures else 0


# a copy of the database that the check must reject
def plant(fault, path, out):
    db = read(path)
    if db is None:
        sys.exit(f"spare_check: database {path} is missing")
    block = db.getChip().getBlock()
    xors = sorted((inst for inst in block.getInsts() if SPARE.match(inst.getName())
                   and function_of(inst.getMaster().getName()) == "xor"), key=lambda inst: inst.getName())
    if not xors:
        sys.exit("spare_check: no spare XOR to plant a fault on")
    if fault == "removed":
        inst = xors[0]
        inst.setDoNotTouch(False)
        nets = []
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                nets.append(iterm.getNet())
                nets[-1].setDoNotTouch(False)
                iterm.disconnect()
        print(f"spare_check: {inst.getName()} removed")
        odb.dbInst.destroy(inst)
        for net in nets:
            net.setDoNotTouch(True)
    elif fault == "untied":
        nand = next(inst for inst in block.getInsts() if SPARE.match(inst.getName())
                    and function_of(inst.getMaster().getName()) == "nand2")
        iterm = next(iterm for iterm in nand.getITerms() if iterm.isInputSignal())
        net = iterm.getNet()
        nand.setDoNotTouch(False)
        net.setDoNotTouch(False)
        iterm.disconnect()
        nand.setDoNotTouch(True)
        net.setDoNotTouch(True)
        print(f"spare_check: {nand.getName()}/{iterm.getMTerm().getName()} left floating")
    elif fault == "moved":
        die = block.getDieArea()
        for inst in xors:
            inst.setLocation((die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2)
        print(f"spare_check: {len(xors)} spare XORs moved to the die's centre")
    elif fault == "observed":
        for flop in sorted(block.getInsts(), key=lambda inst: inst.getName()):
            if not SPARE.match(flop.getName()) or function_of(flop.getMaster().getName()) != "flop":
                continue
            net = flop.findITerm("QN").getNet()
            follower = next((iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"
                             and not SPARE.match(iterm.getInst().getName())), None)
            if follower is not None:
                break
        else:
            sys.exit("spare_check: no spare flop drives a functional flop's scan input directly")
        data = follower.findITerm("D")
        print(f"spare_check: {flop.getName()}/QN drives {follower.getName()}/D")
        data.disconnect()
        data.connect(net)
    elif fault == "shut":
        gate = next((inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
                     if inst.getMaster().getName().startswith("ICG") and not opens_in_reset(inst)), None)
        flop = next((inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
                     if SPARE.match(inst.getName()) and function_of(inst.getMaster().getName()) == "flop"), None)
        if gate is None or flop is None:
            sys.exit("spare_check: no gate that stays shut in reset, or no spare flop")
        clock = flop.findITerm("CLK")
        clock.disconnect()
        clock.connect(gate.findITerm("GCLK").getNet())
        print(f"spare_check: {flop.getName()} clocked behind {gate.getName()}")
    else:
        sys.exit(f"spare_check: unknown fault {fault}")
    odb.write_db(db, out)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2]))
    if len(sys.argv) == 5 and sys.argv[1] == "plant":
        plant(*sys.argv[2:])
        sys.exit(0)
    print("usage: spare_check.py check DATABASE.odb | plant removed|untied|moved|observed|shut DATABASE.odb OUT.odb")
    print("SPARE CHECK FAIL")
    sys.exit(1)
