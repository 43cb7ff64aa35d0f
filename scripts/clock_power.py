#!/usr/bin/env python3
# ==============================================================
# clock_power.py
# Clock power by tree stage from sign-off's power run
# ==============================================================

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

# Naming rules, first match wins. A new tree's naming is one entry here.
# Buffers that match none are placed by topology: a buffer below a root
# net is a tree buffer, an instance driving nothing is a dummy load.
RULES = [
    # group              field   pattern
    ("clock gate",       "cell", r"^sg13g2_s?lgcp_\d+$"),
    ("dummy load",       "name", r"(^|/)clkload\d+$"),
    ("split buffer",     "name", r"_(sinks|split)_\d+_buffer$"),
    ("trunk",            "name", r"^clk_trunk_(root|\d+_\d+)_buffer$"),
    ("trunk",            "name", r"^clk_lane_\d+(_gates)?_buffer$"),
    ("tap buffer",       "name", r"^clk_tap_\d+_[a-z]+(_gates)?_buffer$"),
    ("tap delay",        "name", r"^clk_tap_\d+_[a-z]+_delay_\d+$"),
    ("lane macro root",  "name", r"_(lead_buffer|root_buffer|delay_buffer)$"),
    ("tree",             "name", r"(^|/)clkbuf_"),
    ("tree",             "name", r"(^|/)delaybuf_\d+_$"),
]

FIXED_ORDER = ["trunk", "tap buffer", "tap delay", "lane macro root"]
TAIL_ORDER  = ["split buffer", "dummy load", "clock gate"]
STAGES      = ("tree", "split buffer")

FIGURES = {
    "clock":         "clock_power_mw",
    "sequential":    "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro":         "macro_power_mw",
    "pad":           "pad_power_mw",
    "total":         "power_mw",
}
TOLERANCE_MW = 0.1
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HERE = os.path.dirname(os.path.abspath(__file__))


class Fault(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"missing input {path}")
    return path


# ------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------

def read_power_setup(path):
    text = open(need(path)).read()
    libs = re.search(r'^set ::so::libs \[list ((?:"[^"]*"\s*)+)\]$', text, re.M)
    odb = re.search(r'^set ::so::odb "([^"]+)"$', text, re.M)
    spef = re.search(r'^set ::so::spef "([^"]+)"$', text, re.M)
    if not (libs and odb and spef):
        raise Fault(f"{path}: libs, odb or spef not found")
    return {
        "libs": [need(lib) for lib in re.findall(r'"([^"]+)"', libs.group(1))],
        "odb": need(odb.group(1)),
        "spef": need(spef.group(1)),
    }


def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Fault(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            if not line.endswith("\n"):
                raise Fault(f"{path}:{number}: line cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Fault(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed power figure")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Fault(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise Fault(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Fault(f"{path}: no instances")
    return rows


def read_clocks_log(path):
    clock, sequential, sources = set(), set(), []
    finished = False
    with open(need(path)) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if finished:
                raise Fault(f"{path}:{number}: text after SCRIPT FINISHED")
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
                (clock if fields[1] == "clock" else sequential).add(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                try:
                    sources.append((fields[1], float(fields[2]), int(fields[3])))
                except ValueError:
                    raise Fault(f"{path}:{number}: unparsed clock line")
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not finished:
        raise Fault(f"{path}: no SCRIPT FINISHED, the run is incomplete")
    if not clock or not sources:
        raise Fault(f"{path}: no clock instances or no clock sources")
    return clock, sequential, sources


def read_figures(path):
    figures = json.load(open(need(path))).get("figures", {})
    missing = [key for key in FIGURES.values() if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Fault(f"{path}: figures missing: {' '.join(missing)}")
    return figures


# ------------------------------------------------------------
# Net topology from OpenROAD
# ------------------------------------------------------------

def input_key(setup, clocks_log):
    digest = hashlib.sha256(open(os.path.join(HERE, "clock_power.tcl"), "rb").read()).hexdigest()
    files = setup["libs"] + [setup["odb"], setup["spef"], clocks_log]
    stamps = [(path, os.path.getsize(path), int(os.path.getmtime(path))) for path in files]
    return json.dumps({"script": digest, "files": stamps}, sort_keys=True)


def dump_topology(setup, clocks_log, work, threads):
    topology = os.path.join(work, "topology.tsv")
    stamp = os.path.join(work, "topology.key")
    key = input_key(setup, clocks_log)
    if os.path.isfile(topology) and os.path.isfile(stamp) and open(stamp).read() == key:
        return topology

    for path in (topology, stamp):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ,
                       LIBS=" ".join(setup["libs"]), ODB=setup["odb"], SPEF=setup["spef"],
                       CLOCKS=clocks_log, OUT=topology)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit",
               os.path.join(HERE, "clock_power.tcl")]
    with open(os.path.join(work, "topology.log"), "w") as log:
        status = subprocess.run(command, cwd=work, env=environment, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Fault(f"openroad exited with {status}, see {work}/topology.log")
    with open(stamp, "w") as handle:
        handle.write(key)
    return topology


class Net:
    def __init__(self, name, wire, pins, length):
        self.name = name
        self.wire_cap = wire
        self.pin_cap = pins
        self.length = length
        self.driver = None
        self.loads = []


def read_topology(path):
    nets, sources, masters = {}, [], {}
    leaves = None
    ended = False
    with open(need(path)) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if ended:
                    raise ValueError
                if fields[0] == "SOURCE" and len(fields) == 2:
                    sources.append(fields[1])
                elif fields[0] == "INSTANCES" and len(fields) == 2:
                    leaves = int(fields[1])
                elif fields[0] == "NET" and len(fields) == 5:
                    length = None if fields[4] == "-" else float(fields[4])
                    nets[fields[1]] = Net(fields[1], float(fields[2]), float(fields[3]), length)
                elif fields[0] == "PORT" and len(fields) == 4:
                    if fields[3] == "input":
                        nets[fields[1]].driver = ("port", fields[2])
                elif fields[0] == "PIN" and len(fields) == 8:
                    net = nets[fields[1]]
                    pin = {"inst": fields[2], "cell": fields[3], "port": fields[4],
                           "clock": fields[6] == "1", "cap": float(fields[7])}
                    if fields[5] == "output":
                        if net.driver is not None:
                            raise ValueError
                        net.driver = ("inst", fields[2])
                    elif fields[5] == "input":
                        net.loads.append(pin)
                    else:
                        raise ValueError
                elif fields[0] == "MASTER" and len(fields) == 4:
                    masters[fields[1]] = fields[3]
                elif fields == ["END"]:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, KeyError):
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not ended or leaves is None:
        raise Fault(f"{path}: no END or INSTANCES line, the dump is incomplete")
    return nets, sources, masters, leaves


# ------------------------------------------------------------
# Classification
# ------------------------------------------------------------

def match_rule(name, cell):
    for group, field, pattern in RULES:
        if re.search(pattern, cell if field == "cell" else name):
            return group
    return None


def classify(clock, cells, nets, sources, masters):
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net in nets.values():
        if net.driver and net.driver[0] == "inst":
            outputs[net.driver[1]].append(net)
        for pin in net.loads:
            inputs[pin["inst"]].append((net, pin))

    # Clock domains, walked from each source port down
    domain, parent = {}, {}
    pending = []
    for source in sources:
        if source not in nets or nets[source].driver != ("port", source):
            raise Fault(f"clock source {source} has no port net in the dump")
        pending.append((nets[source], source, None))
    while pending:
        net, source, driver = pending.pop()
        for pin in net.loads:
            inst = pin["inst"]
            if inst not in clock or inst in domain:
                continue
            domain[inst] = source
            parent[inst] = driver
            for output in outputs[inst]:
                pending.append((output, source, inst))

    unreached = sorted(clock - set(domain))
    if unreached:
        raise Fault(f"{len(unreached)} clock instances not reached from a clock port, "
                    f"such as {unreached[0]}")

    # Groups by name first, by topology next
    group, by_topology = {}, []
    for inst in clock:
        found = match_rule(inst, cells[inst])
        if found is None:
            clock_inputs = [pin for net, pin in inputs[inst] if net.driver]
            if not outputs[inst] and clock_inputs:
                found = "dummy load"
            elif len(outputs[inst]) == 1 and len(clock_inputs) == 1 and not clock_inputs[0]["clock"]:
                found = "tree"
            else:
                raise Fault(f"clock instance {inst} ({cells[inst]}) matches no rule "
                            f"and is neither a buffer nor a dummy load")
            by_topology.append(inst)
        group[inst] = found

    # Stage depth below the root net (a tap, a gated net or a port)
    depth = {}

    def stage(inst):
        if inst in depth:
            return depth[inst]
        above = parent[inst]
        depth[inst] = 1 + (stage(above) if above and group[above] in STAGES else 0)
        return depth[inst]

    drives_sinks = {inst: any(pin["clock"] for net in outputs[inst] for pin in net.loads)
                    for inst in clock}
    main = max(sources, key=lambda source: sum(1 for inst in clock if domain[inst] == source))
    for inst in clock:
        if group[inst] in STAGES:
            stage(inst)

    # Clocks other than the one with the most instances take one row each
    rows = {}
    for inst in clock:
        if domain[inst] != main:
            rows[inst] = f"{domain[inst]} tree"
        elif group[inst] == "tree":
            rows[inst] = "tree last level" if drives_sinks[inst] else f"tree level {depth[inst]}"
        else:
            rows[inst] = group[inst]
    return {"rows": rows, "group": group, "domain": domain, "depth": depth, "main": main,
            "parent": parent, "drives_sinks": drives_sinks, "outputs": outputs,
            "by_topology": sorted(by_topology)}


# ------------------------------------------------------------
# Switching split by capacitance
# ------------------------------------------------------------

def split_switching(clock, power, nets, classes, masters):
    group = classes["group"]
    parts = collections.defaultdict(float)
    leaf_nets = []
    for net in nets.values():
        if not net.driver or net.driver[0] != "inst" or net.driver[1] not in clock:
            continue
        driver = net.driver[1]
        switching = power[driver][2]
        caps = collections.defaultdict(float)
        sinks = 0
        for pin in net.loads:
            inst = pin["inst"]
            if pin["clock"]:
                sinks += 1
                if masters.get(inst) == "BLOCK":
                    kind = "macro clock pins"
                elif inst in clock and group[inst] == "clock gate":
                    kind = "clock gate clock pins"
                else:
                    kind = "register clock pins"
            elif inst in clock and group[inst] == "dummy load":
                kind = "dummy load pins"
            elif inst in clock:
                kind = "buffer input pins"
            else:
                kind = "other pins"
            caps[kind] += pin["cap"]
        # The timer takes the worse of rise and fall over the whole net, and
        # the Liberty figure per pin is the worse of each pin, so the pins
        # only share out the timer's own total.
        pin_sum = sum(caps.values())
        if abs(pin_sum - net.pin_cap) > 0.02 * net.pin_cap + 1e-18:
            raise Fault(f"net {net.name}: Liberty pin caps add to {pin_sum:.4g} F, "
                        f"the timer has {net.pin_cap:.4g} F")
        if pin_sum > 0:
            caps = {kind: cap * net.pin_cap / pin_sum for kind, cap in caps.items()}
        total_cap = net.wire_cap + net.pin_cap
        if total_cap <= 0:
            if switching > 0:
                raise Fault(f"net {net.name} has no capacitance but {driver} switches {switching} W")
            continue
        level = "last-level nets" if sinks else "upper nets"
        parts[(level, "wire")] += switching * net.wire_cap / total_cap
        for kind, cap in caps.items():
            parts[(level, kind)] += switching * cap / total_cap
        if sinks:
            leaf_nets.append((net, sinks))
    return parts, leaf_nets


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def row_order(names, main):
    levels = sorted({name for name in names if name.startswith("tree level ")},
                    key=lambda name: int(name.split()[-1]))
    order = FIXED_ORDER + levels + ["tree last level"] + TAIL_ORDER
    order += sorted(name for name in names if name not in order)
    return [name for name in order if name in names]


def build(args):
    folder = args.signoff
    power_dir = os.path.join(folder, "power")
    setup = read_power_setup(os.path.join(power_dir, "power.tcl"))
    power = read_instances(os.path.join(power_dir, "instances.tsv"))
    clock, sequential, clock_sources = read_clocks_log(os.path.join(power_dir, "clocks.log"))
    figures = read_figures(os.path.join(folder, "report.json"))

    missing = sorted((clock | sequential) - set(power))
    if missing:
        raise Fault(f"{len(missing)} clock or sequential instances missing from instances.tsv, "
                    f"such as {missing[0]}")

    os.makedirs(args.out, exist_ok=True)
    topology = dump_topology(setup, os.path.join(power_dir, "clocks.log"), args.out, args.threads)
    nets, sources, masters, leaves = read_topology(topology)
    if leaves != len(power):
        raise Fault(f"instances.tsv lists {len(power)} instances, the database holds {leaves}")
    if sorted(sources) != sorted(source for source, _, _ in clock_sources):
        raise Fault("clock sources of the dump differ from clocks.log")
    strangers = sorted(set(masters) - set(power))
    if strangers:
        raise Fault(f"macro or pad {strangers[0]} of the database missing from instances.tsv")
    cells = {inst: power[inst][0] for inst in power}
    classes = classify(clock, cells, nets, sources, masters)

    # Sign-off groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, (cell, internal, switching, leakage, total) in power.items():
        if inst in clock:
            name = "clock"
        elif masters.get(inst) == "BLOCK":
            name = "macro"
        elif inst in masters:
            name = "pad"
        elif inst in sequential:
            name = "sequential"
        else:
            name = "combinational"
        for index, value in enumerate((1, internal, switching, leakage, total)):
            groups[name][index] += value
            groups["total"][index] += value

    faults = []
    for name, key in FIGURES.items():
        mine = groups[name][4] * 1e3
        if abs(mine - figures[key]) > TOLERANCE_MW:
            faults.append(f"{name} power {mine:.3f} mW differs from sign-off's {key} "
                          f"{figures[key]:.3f} mW by more than {TOLERANCE_MW} mW")

    # Clock rows
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst in clock:
        for index, value in enumerate((1,) + power[inst][1:]):
            rows[classes["rows"][inst]][index] += value
    row_sum = sum(row[4] for row in rows.values()) * 1e3
    if abs(row_sum - figures["clock_power_mw"]) > TOLERANCE_MW:
        faults.append(f"clock rows add to {row_sum:.3f} mW, sign-off's clock_power_mw is "
                      f"{figures['clock_power_mw']:.3f} mW")

    parts, leaf_nets = split_switching(clock, power, nets, classes, masters)
    split_sum = sum(parts.values()) * 1e3
    clock_switching = groups["clock"][2] * 1e3
    if abs(split_sum - clock_switching) > 1e-3:
        faults.append(f"switching split adds to {split_sum:.4f} mW against {clock_switching:.4f} mW")
    if faults:
        raise Fault("; ".join(faults))

    return {"groups": groups, "rows": rows, "parts": parts, "leaf_nets": leaf_nets,
            "classes": classes, "figures": figures, "clock": clock, "setup": setup,
            "sources": clock_sources}


def format_report(label, folder, result):
    groups, rows, parts = result["groups"], result["rows"], result["parts"]
    classes, figures = result["classes"], result["figures"]
    lines = []
    put = lines.append

    put(f"Clock power of release {label}")
    put(f"Sign-off run  {folder}")
    put(f"Libraries     {' '.join(result['setup']['libs'])}")
    put(f"Parasitics    {result['setup']['spef']}")
    put("")
    put(f"{'group':<26} {'count':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    put(f"{'':<26} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10}")
    for name in row_order(rows, classes["main"]):
        count, internal, switching, leakage, total = rows[name]
        put(f"{name:<26} {count:>7} {internal*1e3:>10.3f} {switching*1e3:>10.3f} "
            f"{leakage*1e3:>10.4f} {total*1e3:>10.3f}")
    put("")
    for name in ("clock", "sequential", "combinational", "macro", "pad", "total"):
        count, internal, switching, leakage, total = groups[name]
        put(f"{name:<26} {count:>7} {internal*1e3:>10.3f} {switching*1e3:>10.3f} "
            f"{leakage*1e3:>10.4f} {total*1e3:>10.3f}   sign-off {figures[FIGURES[name]]:.3f}")

    put("")
    put("Clock switching power by the capacitance it charges")
    put(f"{'nets':<18} {'load':<24} {'mW':>9} {'share':>7}")
    clock_switching = groups["clock"][2]
    for key in sorted(parts, key=lambda key: (key[0] != "last-level nets", -parts[key])):
        put(f"{key[0]:<18} {key[1]:<24} {parts[key]*1e3:>9.3f} {parts[key]/clock_switching:>7.1%}")
    put(f"{'all':<18} {'':<24} {clock_switching*1e3:>9.3f}")

    leaf = result["leaf_nets"]
    sinks = [count for _, count in leaf]
    histogram = collections.Counter(min(count, 9) for count in sinks)
    lengths = [net.length for net, _ in leaf if net.length is not None]
    put("")
    put("Counts")
    put(f"  dummy loads                 {rows['dummy load'][0] if 'dummy load' in rows else 0}")
    put(f"  last-level nets             {len(leaf)}")
    put(f"  sinks on them               {sum(sinks)}")
    put(f"  sinks per net, mean         {sum(sinks)/len(leaf):.2f}")
    put("  sinks per net   " + " ".join(f"{count:>5}" for count in list(range(1, 9)) + [">8"]))
    put("  nets            " + " ".join(f"{histogram[count]:>5}" for count in range(1, 10)))
    if lengths:
        put(f"  leaf-net wire, mean         {sum(lengths)/len(lengths):.1f} um "
            f"({len(lengths)} routed of {len(leaf)})")
        put(f"  leaf-net wire, total        {sum(lengths)/1e3:.2f} mm")
    drivers = collections.Counter(classes["rows"].get(net.driver[1], "?") for net, _ in leaf)
    put("  last-level nets by driver   " + ", ".join(f"{name} {count}" for name, count in
                                                   sorted(drivers.items(), key=lambda item: -item[1])))
    depths = collections.Counter(classes["depth"][inst] for inst, row in classes["rows"].items()
                                 if row == "tree last level")
    put("  tree last level by depth    " + ", ".join(f"level {depth} {count}" for depth, count in
                                                   sorted(depths.items())))

    # Trees by the kind of root above them
    put("")
    put("Trees by root (root net driven by)")
    put(f"  {'root':<22} {'trees':>6} {'buffers':>8} {'drive sinks':>11} {'depths':>8}")
    trees = collections.defaultdict(lambda: [set(), 0, 0, set()])
    for inst, depth in classes["depth"].items():
        root = inst
        while classes["parent"][root] and classes["group"][classes["parent"][root]] in STAGES:
            root = classes["parent"][root]
        above = classes["parent"][root]
        kind = classes["group"][above] if above else f"port {classes['domain'][inst]}"
        if classes["domain"][inst] != classes["main"] and above:
            kind = f"{classes['domain'][inst]} {kind}"
        entry = trees[kind]
        entry[0].add(above or classes["domain"][inst])
        entry[1] += 1
        if classes["drives_sinks"][inst]:
            entry[2] += 1
            entry[3].add(depth)
    for kind, (roots, buffers, last, depths) in sorted(trees.items()):
        span = f"{min(depths)}-{max(depths)}" if depths else "-"
        put(f"  {kind:<22} {len(roots):>6} {buffers:>8} {last:>11} {span:>8}")

    others = collections.Counter((row, classes["group"][inst]) for inst, row in classes["rows"].items()
                                 if row.endswith(" tree"))
    for (row, kind), count in sorted(others.items()):
        put(f"  {row} holds {count} {kind}")
    if classes["by_topology"]:
        put(f"  placed by topology, not by name: {len(classes['by_topology'])}")
        for inst in classes["by_topology"][:20]:
            put(f"    {inst} -> {classes['group'][inst]}")
    else:
        put("  placed by topology, not by name: none")
    return "\n".join(lines) + "\n"


def format_rst(label, result):
    rows, groups, parts = result["rows"], result["groups"], result["parts"]
    lines = [f".. list-table:: Clock power of release {label} (mW)",
             "   :header-rows: 1",
             "",
             "   * - Group",
             "     - Count",
             "     - Switching",
             "     - Total"]
    entries = [(name, rows[name]) for name in row_order(rows, result["classes"]["main"])]
    entries += [(name, groups[name]) for name in ("clock", "sequential", "combinational", "macro")]
    if groups["pad"][0]:
        entries.append(("pad", groups["pad"]))
    entries.append(("total", groups["total"]))
    for name, (count, internal, switching, leakage, total) in entries:
        title = name[0].upper() + name[1:]
        lines += [f"   * - {title}", f"     - {count}", f"     - {switching*1e3:.3f}",
                  f"     - {total*1e3:.3f}"]

    lines += ["", f".. list-table:: Clock switching power of release {label} by load (mW)",
              "   :header-rows: 1", "", "   * - Nets", "     - Load", "     - Switching"]
    for key in sorted(parts, key=lambda key: (key[0] != "last-level nets", -parts[key])):
        lines += [f"   * - {key[0][0].upper() + key[0][1:]}", f"     - {key[1]}",
                  f"     - {parts[key]*1e3:.3f}"]

    leaf = result["leaf_nets"]
    sinks = [count for _, count in leaf]
    histogram = collections.Counter(min(count, 9) for count in sinks)
    lengths = [net.length for net, _ in leaf if net.length is not None]
    counts = [("Dummy loads", rows["dummy load"][0] if "dummy load" in rows else 0),
              ("Last-level nets", len(leaf)),
              ("Sinks per last-level net, mean", f"{sum(sinks)/len(leaf):.2f}")]
    counts += [(f"Last-level nets with {count} sinks", histogram[count]) for count in range(1, 9)]
    counts.append(("Last-level nets with more than 8 sinks", histogram[9]))
    if lengths:
        counts += [("Last-level net wire, mean (um)", f"{sum(lengths)/len(lengths):.1f}"),
                   ("Last-level net wire, total (mm)", f"{sum(lengths)/1e3:.2f}")]
    lines += ["", f".. list-table:: Clock tree counts of release {label}",
              "   :header-rows: 1", "", "   * - Item", "     - Value"]
    for item, value in counts:
        lines += [f"   * - {item}", f"     - {value}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock power by tree stage from a sign-off power run.")
    parser.add_argument("signoff", help="sign-off folder of one level, holding power/ and report.json")
    parser.add_argument("--label", required=True, help="release name for the report titles")
    parser.add_argument("--out", required=True, help="work folder for the dump and the reports")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        result = build(args)
    except Fault as fault:
        print(f"clock_power: FAIL: {fault}", file=sys.stderr)
        return 1
    report = format_report(args.label, args.signoff, result)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report)
    with open(os.path.join(args.out, "table.rst"), "w") as handle:
        handle.write(format_rst(args.label, result))
    sys.stdout.write(report)
    print(f"clock_power: PASS, clock group within {TOLERANCE_MW} mW of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
