#!/usr/bin/env python3
"""Antenna ratios measured on a GDS, a protection counted from its metal.

The kit's antenna deck (KLayout) measures every gate's cumulative metal
area on the GDS, with the metal and gates inside the macros, which the
flow's check_antennas reads only as LEF figures. The kit's deck counts a
gate as protected on every layer once any diode or driver joins its net,
even where only a higher metal joins them. This check writes a copy of
the deck, in its own folder, in which a diode or driver protects a gate
only on the layers from the one where the metal joins them, and where
every gate is judged against the limit without protection (Ant.b, 200 for
metal, Ant.d for vias). The copy is made at run time from the kit's deck
by three text replacements; the check fails when any of them does not
match exactly once.

Usage: check_antenna_gds.py GDS TOPCELL OUT_DIR [--threads N] [--timeout S]

Fails (status 1) on any marker of any category, on a category missing
from the report, on a missing tool, input or report, on a KLayout error
and on a time-out. Prints the markers with the cumulative ratio of their
layer and the gate's place.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TAG = "check_antenna_gds"

# The replacements: each must match exactly once in the kit's deck.
REPLACEMENTS = [
    # No gate counts as protected for the with-diode limits.
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    # Each layer's ratio sees the diodes joined up to that layer...
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    # ...and a layer adds nothing once one is joined.
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
SCRIPT_DIR_LINE = re.compile(r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", re.M)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
              + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
# The cumulative ratio that a marker of each category was judged on.
RATIO_OF = {}
for index, metal in enumerate(METALS):
    name = "m1_ratio" if index == 0 else "sum_m1_" + ["m2", "m3", "m4", "m5", "tm1", "tm2"][index - 1]
    RATIO_OF[f"Ant.b_{metal}"] = RATIO_OF[f"Ant.e_{metal}"] = name
for index, via in enumerate(VIAS):
    name = "sum_v1" if index == 0 else "sum_v1_" + ["v2", "v3", "v4", "tv1", "tv2"][index - 1]
    RATIO_OF[f"Ant.d_{via}"] = RATIO_OF[f"Ant.f_{via}"] = name


def fail(text):
    print(f"{TAG}: FAULT {text}")
    print(f"{TAG}: FAIL")
    sys.exit(1)


def write_deck(out_dir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"the kit's antenna deck {kit_deck} is missing")
    text = open(kit_deck, encoding="utf-8").read()
    for old, new in REPLACEMENTS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's deck holds {count} copies of {old!r}, not one")
        text = text.replace(old, new)
    # The copy reads the kit's rule values from the kit's folder.
    text, count = SCRIPT_DIR_LINE.subn(lambda m: f"{m.group(1)}script_dir = {deck_dir!r}", text)
    if count != 1:
        fail(f"the kit's deck sets script_dir {count} times, not once")
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w", encoding="utf-8") as handle:
        handle.write(text)
    return deck


def run_deck(deck, gds, topcell, out_dir, threads, timeout):
    report = os.path.join(out_dir, "antenna_strict.lyrdb")
    log = os.path.join(out_dir, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
    print(f"{TAG}: running {' '.join(command)}")
    try:
        with open(log, "w", encoding="utf-8") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish within {timeout} s")
    if result.returncode != 0:
        fail(f"KLayout exited with status {result.returncode} (log {log})")
    errors = [line for line in open(log, encoding="utf-8", errors="replace")
              if re.search(r"\bERROR\b|\bError\b|Exception", line)]
    if errors:
        fail(f"KLayout logged an error: {errors[0].strip()}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report {report}")
    return report


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"the report {report} does not parse: {error}")
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        fail(f"the report lacks the categories {', '.join(missing)}")
    markers = []
    items = root.find("items")
    if items is None:
        fail("the report has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:")):
                polygon = text
        markers.append((category, values, polygon))
    return markers


def place_of(polygon):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", polygon)]
    if len(numbers) < 4:
        return "at an unread place"
    xs, ys = numbers[0::2], numbers[1::2]
    return f"at ({min(xs):.2f}, {min(ys):.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out_dir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"the GDS {args.gds} is missing")
    os.makedirs(args.out_dir, exist_ok=True)
    deck = write_deck(args.out_dir)
    report = run_deck(deck, os.path.abspath(args.gds), args.topcell, os.path.abspath(args.out_dir),
                      args.threads, args.timeout)
    markers = read_report(report)

    counts = collections.Counter(category for category, _, _ in markers)
    print(f"{TAG}: {len(CATEGORIES)} categories read, {len(markers)} markers on {args.gds}")
    worst = 0.0
    for category, values, polygon in sorted(markers, key=lambda m: (m[0], m[2])):
        ratio = values.get(RATIO_OF.get(category, ""), None)
        if ratio is not None:
            worst = max(worst, ratio)
        figure = f"ratio {ratio:.1f}" if ratio is not None else "no ratio in the report"
        print(f"{TAG}: FAULT {category} {figure}, gate {place_of(polygon)}")
    for category in CATEGORIES:
        if counts[category]:
            print(f"{TAG}: {category}: {counts[category]} markers")
    if markers:
        print(f"{TAG}: worst ratio {worst:.1f}")
        print(f"{TAG}: FAIL")
        sys.exit(1)
    print(f"{TAG}: PASS")


if __name__ == "__main__":
    main()
