#!/usr/bin/env python3
# ==============================================================
# worst_paths.py
# Worst paths of a sign-off timing report
# ==============================================================
"""Print the N worst paths of an OpenSTA report with their slack."""

import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            yield float(slack.group(1)), group.group(1) if group else "", start.group(1), end.group(1)
        elif start:
            raise SystemExit(f"worst_paths: unparsed path from {start.group(1)}")


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: worst_paths.py REPORT [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    found = sorted(paths(open(sys.argv[1]).read()))
    if not found:
        raise SystemExit(f"worst_paths: no path in {sys.argv[1]}")
    for slack, group, start, end in found[:count]:
        print(f"{slack:+8.4f}  {group:<14} {start}  ->  {end}")


if __name__ == "__main__":
    main()
