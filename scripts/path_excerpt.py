#!/usr/bin/env python3
"""Worst paths of a signoff run, as a short excerpt for the run records.

usage: path_excerpt.py SIGNOFF_OUT RUN COUNT > runs/RUN-paths.txt
Reads timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder and lists the
COUNT worst setup paths at SS and hold paths at FF in each mode, one line each.
"""

import re
import sys
from pathlib import Path

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)",
                  re.S | re.M)


def worst(report, count):
    text = report.read_text()
    paths = [(float(slack), start, end) for start, end, slack, _ in PATH.findall(text)]
    if not paths and "Startpoint" in text:
        sys.exit(f"path_excerpt: no path parsed in {report}")
    return sorted(paths)[:count]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    out, run, count = Path(sys.argv[1]), sys.argv[2], int(sys.argv[3])
    print(f"# worst paths of run {run}, written by scripts/path_excerpt.py from {out.name}/timing")
    for mode in ("func", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = out / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"path_excerpt: {report} is missing")
            print(f"\n{mode} {check} at {corner} (slack in ns, startpoint, endpoint)")
            for slack, start, end in worst(report, count):
                print(f"  {slack:8.4f}  {start}  ->  {end}")


if __name__ == "__main__":
    main()
