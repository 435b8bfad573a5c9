#!/usr/bin/env python3
"""The ECO held the released layout: compares the released DEF with the ECO's.

Usage: held.py RELEASED.def ECO.def CHANGED_NETS.txt CELLS.txt

Passes when every section but COMPONENTS, NETS and SPECIALNETS is the same text; every released
component that is not fill keeps its master, status, place and orientation, and only the cells that
CELLS.txt lists as removed are gone; every released net that is neither on the changed list nor removed
with its last pin keeps its entry,
wires included, word for word; and the supply nets keep their wiring. Fill may differ only where cells
were added or removed. Prints the counts and ECO HELD PASS or ECO HELD FAIL.
"""

import re
import sys

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")


def split(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    rest = text
    for name in SECTIONS:
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), rest, re.M | re.S)
        if not match:
            print("held: %s has no %s section" % (path, name))
            print("ECO HELD FAIL")
            sys.exit(1)
        sections[name] = match.group(1)
        rest = rest[:match.start()] + "<%s>\n" % name + rest[match.end():]
    return sections, rest


def entries(body):
    found = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        found[entry.split()[1]] = " ".join(entry.split())
    return found


def component(entry):
    words = entry.split()
    placement = words[words.index("+") + 1:] if "+" in words else []
    return words[2], " ".join(placement)


def supply_wiring(entry):
    """A supply net's entry without its list of connected pins, which names new and removed cells."""
    return re.sub(r"\( [^()]* \)\s*(?=\(|\+|;)", "", entry.split("+", 1)[1] if "+" in entry else "")


def main():
    released_path, eco_path, changed_path, cells_path = sys.argv[1:5]
    released, released_rest = split(released_path)
    eco, eco_rest = split(eco_path)
    with open(changed_path) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    lists = {"added": set(), "removed": set(), "removed_net": set()}
    with open(cells_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            lists[fields[0]].add(fields[1])
    added, removed, removed_nets = lists["added"], lists["removed"], lists["removed_net"]
    failures = []

    if released_rest != eco_rest:
        failures.append("the sections outside COMPONENTS, NETS and SPECIALNETS differ")

    released_cells = entries(released["COMPONENTS"])
    eco_cells = entries(eco["COMPONENTS"])
    moved = []
    missing = []
    fill_changed = 0
    for name, entry in released_cells.items():
        master, placement = component(entry)
        is_fill = master.startswith("FILLER")
        if name not in eco_cells:
            if is_fill:
                fill_changed += 1
            elif name not in removed:
                missing.append(name)
            continue
        if component(eco_cells[name]) != (master, placement):
            if is_fill:
                fill_changed += 1
            else:
                moved.append(name)
    gone = sorted(name for name in removed if name in eco_cells)
    new = [name for name in eco_cells if name not in released_cells]
    new_logic = [name for name in new if not component(eco_cells[name])[0].startswith("FILLER")]
    if moved:
        failures.append("%d start cells moved or resized: %s" % (len(moved), " ".join(sorted(moved)[:10])))
    if missing:
        failures.append("%d start cells removed without a plan line: %s" % (len(missing), " ".join(missing[:10])))
    if gone:
        failures.append("cells the plan removes are still there: %s" % " ".join(gone))
    if sorted(new_logic) != sorted(added):
        failures.append("new cells differ from the plan: %s" % " ".join(sorted(set(new_logic) ^ added)))

    released_nets = entries(released["NETS"])
    eco_nets = entries(eco["NETS"])
    held = 0
    rewired = []
    for name, entry in released_nets.items():
        if name in changed:
            continue
        if name not in eco_nets:
            if name not in removed_nets:
                rewired.append(name)
        elif eco_nets[name] != entry:
            rewired.append(name)
        else:
            held += 1
    if rewired:
        failures.append("%d nets off the changed list differ: %s" % (len(rewired), " ".join(sorted(rewired)[:10])))
    routed = [name for name in changed if name in eco_nets and "ROUTED" in eco_nets[name]]
    if len(routed) != len(changed):
        failures.append("changed nets without wires: %s" % " ".join(sorted(changed - set(routed))))

    released_supplies = entries(released["SPECIALNETS"])
    eco_supplies = entries(eco["SPECIALNETS"])
    if set(released_supplies) != set(eco_supplies) or any(
            supply_wiring(released_supplies[name]) != supply_wiring(eco_supplies[name]) for name in released_supplies):
        failures.append("the supply nets' wiring differs")

    print("held: %d start cells, %d kept in place, %d removed by the plan, %d added, %d fill cells differ"
          % (len(released_cells), len(released_cells) - len(moved) - len(missing) - len(removed) - fill_changed,
             len(removed), len(new_logic), fill_changed))
    print("held: %d signal nets released, %d held word for word, %d rerouted (the changed list), %d rewired off it"
          % (len(released_nets), held, len(routed), len(rewired)))
    for failure in failures:
        print("held: fail " + failure)
    print("ECO HELD " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
