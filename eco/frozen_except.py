#!/usr/bin/env python3
# ============================================================
# frozen_except.py
# Frozen-placement exceptions from the ECO's record
# ============================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True, help="record written by eco/eco1.tcl")
parser.add_argument("--out", required=True, help="TOML file to write")
args = parser.parse_args()

# sign-off names cells by their hierarchy with dots and plain brackets
removed = []
for line in open(args.changes):
    fields = line.split()
    if fields and fields[0] == "removed":
        name = fields[1].replace("\\[", "[").replace("\\]", "]").replace("/", ".")
        removed.append(name)
if not removed:
    sys.exit("frozen_except.py: the record lists no removed cell")

lines = [
    "# Written by eco/frozen_except.py from the record of eco/eco1.tcl; do not edit.",
    "# The cells that functional ECO 1 removes from release 1.0's database.",
    "",
    "[frozen]",
    "reason = \"the 1.0 gates of count_ok's next state and of the counter group's clock gate enable, which only the changed registers read, are removed; the new cones' gates take their place\"",
    "except = [",
]
lines += [f'  "{name}",' for name in sorted(removed)]
lines.append("]")
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"frozen_except.py: {len(removed)} removed cells")
