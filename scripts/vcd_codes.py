#!/usr/bin/env python3
"""Renames the VCD identifier codes that begin with '#', in place of the file.

OpenSTA's read_vcd takes a token that begins with '#' as a time, so a vector or real value whose
code begins with '#' (Verilator hands them out like any other code) stops it with "stoll".
Usage: vcd_codes.py TRACE.vcd
"""
import os
import string
import sys

path = sys.argv[1]
temporary = path + ".codes"
codes = set()
with open(path) as trace:
    for line in trace:
        words = line.split()
        if words[:1] == ["$var"]:
            codes.add(words[3])
        elif words[:1] == ["$enddefinitions"]:
            break

# Each '#' code gets a code one character longer than the longest in use, so it clashes with none.
alphabet = [c for c in string.printable[:94] if c != "#"]
length = max(len(code) for code in codes) + 1
renamed = {}
for index, code in enumerate(sorted(c for c in codes if c.startswith("#"))):
    digits = []
    for _ in range(length):
        index, digit = divmod(index, len(alphabet))
        digits.append(alphabet[digit])
    if index:
        sys.exit("vcd_codes: too many codes to rename in %s" % path)
    renamed[code] = "".join(digits)

header = True
with open(path) as trace, open(temporary, "w") as out:
    for line in trace:
        if header:
            words = line.split()
            if words[:1] == ["$var"] and words[3] in renamed:
                words[3] = renamed[words[3]]
                line = " ".join(words) + "\n"
            elif words[:1] == ["$enddefinitions"]:
                header = False
        elif line[0] in "br":
            value, _, code = line.rstrip("\n").partition(" ")
            if code in renamed:
                line = value + " " + renamed[code] + "\n"
        elif line[0] in "01xzXZ":
            code = line[1:].rstrip("\n")
            if code in renamed:
                line = line[0] + renamed[code] + "\n"
        out.write(line)
os.replace(temporary, path)
print("vcd_codes: %d codes renamed in %s" % (len(renamed), path))
