#!/usr/bin/env python3
# ============================================================
# cones.py
# Functional patch from two synthesized netlists
# ============================================================

"""Compare release 1.0's synthesized netlist with the patched one, module
by module, and write the functional patch for the routed database.

Every input pin of a register, clock gate or submodule is an endpoint,
and so is every output port. Each net gets a signature: its values over
the same random words at the register outputs and module inputs of both
netlists, from the cells' Liberty functions. An endpoint whose signature
moved is changed. The gates of the changed endpoints' new cones are added,
except where a net of the new cone has the signature of a 1.0 net whose
driver still stands in the database: that net is reused. Sign-off's
equivalence check proves the result against the patched netlist.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|s?lgcp)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")

IDENT = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*" + IDENT + r"\s+" + IDENT + r"\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?" + IDENT + r";")
WIRE = re.compile(r"^\s*wire\s+\[(\d+):(\d+)\]\s+" + IDENT + r";")


# ------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_modules(path):
    modules = {}
    lines = iter(open(path))
    for line in lines:
        if not line.startswith("module "):
            continue
        name = plain(line.split("(")[0][len("module "):])
        module = {"inputs": set(), "outputs": set(), "cells": {}, "widths": {}, "ports": []}
        for line in lines:
            if line.startswith("endmodule"):
                break
            wire = WIRE.match(line)
            if wire:
                module["widths"][plain(wire.group(3))] = (int(wire.group(1)), int(wire.group(2)))
                continue
            port = PORT.match(line)
            if port:
                module["ports"].append(plain(port.group(3)))
                width = port.group(2)
                names = [plain(port.group(3))]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    names = [f"{names[0]}[{bit}]" for bit in range(low, high + 1)]
                module["inputs" if port.group(1) == "input" else "outputs"].update(names)
                continue
            instance = INSTANCE.match(line)
            if not instance or instance.group(1) in ("module", "wire", "input", "output"):
                continue
            pins = {}
            for line in lines:
                if line.strip() == ");":
                    break
                connection = CONNECTION.match(line)
                if not connection:
                    sys.exit(f"cones.py: unread line in {name}: {line.rstrip()}")
                pins[connection.group(1)] = plain(connection.group(2))
            module["cells"][plain(instance.group(2))] = {"master": plain(instance.group(1)), "pins": pins}
        modules[name] = module
    return modules


def submodule_outputs(modules):
    outputs = {}
    for name, module in modules.items():
        outputs[name] = module["outputs"]
    return outputs


# ------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------

def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        found = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if found and cell:
            text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = (text, compile(text, cell, "eval"))
    return functions


# ------------------------------------------------------------
# Cone signatures
# ------------------------------------------------------------

WORD_BITS = 4096
MASK = (1 << WORD_BITS) - 1


class Cones:
    def __init__(self, module, port_outputs, functions, seed_words):
        self.cells = module["cells"]
        self.inputs = module["inputs"]
        self.functions = functions
        self.words = seed_words
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if self.is_output(cell, pin, port_outputs):
                    self.driver[net] = (cell_name, pin)
        self.memo = {}

    @staticmethod
    def is_output(cell, pin, port_outputs):
        master = cell["master"]
        if master in port_outputs:
            return pin in port_outputs[master]
        return pin in OUTPUT_PINS

    def is_combinational(self, cell_name):
        master = self.cells[cell_name]["master"]
        return master.startswith("sg13g2_") and not SEQUENTIAL.match(master)

    def leaf(self, name):
        # the same leaf gets the same random word in both netlists
        if name not in self.words:
            self.words[name] = int.from_bytes(hashlib.shake_256(name.encode()).digest(WORD_BITS // 8), "big")
        return self.words[name]

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"1'[bh][01]", net):
            value = MASK if net.endswith("1") else 0
        elif net not in self.driver:
            value = self.leaf(("input " if net in self.inputs else "undriven ") + net)
        else:
            cell_name, pin = self.driver[net]
            cell = self.cells[cell_name]
            if not self.is_combinational(cell_name):
                value = self.leaf(f"register {cell_name}/{pin}")
            else:
                function = self.functions.get(cell["master"], {}).get(pin)
                if function is None:
                    sys.exit(f"cones.py: no Liberty function for {cell['master']}/{pin}")
                values = {p: self.key(n) for p, n in cell["pins"].items() if p != pin}
                value = eval(function[1], {"__builtins__": {}}, values) & MASK
        self.memo[net] = value
        return value

    def endpoints(self, outputs):
        points = {}
        for cell_name, cell in self.cells.items():
            if self.is_combinational(cell_name):
                continue
            for pin, net in cell["pins"].items():
                if net not in self.driver or self.driver[net] != (cell_name, pin):
                    points[(cell_name, pin)] = net
        for port in outputs:
            points[("port", port)] = port
        return points


# ------------------------------------------------------------
# Patch
# ------------------------------------------------------------

def lane_prefix(module_name):
    # sldc_lane_counters$sldc.lane_slot[0].lane_unit.counters -> lane_slot[0].lane_unit/counters/
    path = module_name.split("$", 1)[1].split(".", 1)[1]
    parts = re.split(r"\.(?![^\[]*\])", path)
    head = parts[0]
    rest = parts[1:]
    # the database keeps the first two levels joined by a dot
    if head.startswith("lane_slot[") and rest:
        head = head + "." + rest.pop(0)
    return "/".join([head] + rest) + "/"


def cone_verilog(cones, name, prefix, outputs, leaves):
    """A module of assigns for the cones of the given nets."""
    wires = {}
    body = []

    def wire(net):
        if net in wires:
            return wires[net]
        if re.fullmatch(r"1'[bh][01]", net):
            wires[net] = "1'b" + net[-1]
            return wires[net]
        driver = cones.driver.get(net)
        if driver is None or not cones.is_combinational(driver[0]):
            label = (f"register {driver[0]}/{driver[1]}" if driver
                     else ("input " if net in cones.inputs else "undriven ") + net)
            wires[net] = leaves.setdefault(label, f"leaf_{len(leaves)}")
            return wires[net]
        cell = cones.cells[driver[0]]
        wires[net] = f"{prefix}_{len(wires)}"
        text = cones.functions[cell["master"]][driver[1]][0]
        values = {p: wire(n) for p, n in cell["pins"].items() if p != driver[1]}
        expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: values[m.group(1)], text)
        body.append(f"  assign {wires[net]} = {expression};")
        return wires[net]

    assigns = [f"  assign {port} = {wire(net)};" for port, net in outputs]
    return name, body + assigns


def prove(old_cones, new_cones, pairs, work):
    """Prove each (1.0 net, new net) pair equal with Yosys; return the unproven."""
    if not pairs:
        return set()
    leaves = {}
    outputs = [f"pair_{index}" for index in range(len(pairs))]
    old_name, old_body = cone_verilog(old_cones, "cones_old", "old", list(zip(outputs, [p[0] for p in pairs])), leaves)
    new_name, new_body = cone_verilog(new_cones, "cones_new", "new", list(zip(outputs, [p[1] for p in pairs])), leaves)
    ports = ", ".join(sorted(leaves.values()) + outputs)
    text = []
    for name, body in ((old_name, old_body), (new_name, new_body)):
        text.append(f"module {name}({ports});")
        text += [f"  input {leaf};" for leaf in sorted(leaves.values())]
        text += [f"  output {output};" for output in outputs]
        text += [f"  wire {w};" for w in sorted(set(re.findall(r"assign ((?:old|new)_\d+)", "\n".join(body))))]
        text += body
        text.append("endmodule")
    source = os.path.join(work, "cones.v")
    open(source, "w").write("\n".join(text) + "\n")
    script = f"read_verilog {source}; equiv_make cones_old cones_new equiv; hierarchy -top equiv; equiv_simple; equiv_status"
    log = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cones.log"), "-p", script],
                         capture_output=True, text=True)
    if log.returncode != 0:
        sys.exit(f"cones.py: yosys failed, see {work}/cones.log")
    lines = open(os.path.join(work, "cones.log")).read()
    found = re.search(r"Found (\d+) \$equiv cells", lines)
    if not found or int(found.group(1)) != len(pairs):
        sys.exit(f"cones.py: expected {len(pairs)} $equiv cells, see {work}/cones.log")
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv .*\\pair_(\d+)_gold", lines))
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", lines)
    if summary and int(summary.group(2)) != len(unproven):
        sys.exit(f"cones.py: unread unproven cells, see {work}/cones.log")
    if not summary and unproven:
        sys.exit(f"cones.py: no equiv_status summary, see {work}/cones.log")
    return unproven


def build_patch(old, new, port_outputs, standing, functions, work):
    words = {}
    old_cones = Cones(old, port_outputs, functions, words)
    new_cones = Cones(new, port_outputs, functions, words)
    old_points = old_cones.endpoints(old["outputs"])
    new_points = new_cones.endpoints(new["outputs"])
    if set(old_points) != set(new_points):
        sys.exit(f"cones.py: endpoints differ: {sorted(set(old_points) ^ set(new_points))[:10]}")

    # an endpoint is unchanged only where the proof says so
    points = sorted(new_points)
    unproven = prove(old_cones, new_cones, [(old_points[p], new_points[p]) for p in points], work)
    changed = [points[index] for index in sorted(unproven)]
    for point in points:
        if new_cones.key(new_points[point]) != old_cones.key(old_points[point]) and point not in changed:
            sys.exit(f"cones.py: {point} proved equal with different signatures")

    # 1.0 nets by signature, where the driver stands in the database
    reusable = {}
    for net, (cell_name, pin) in sorted(old_cones.driver.items()):
        cell = old["cells"][cell_name]
        if BUFFER.match(cell["master"]) and old_cones.is_combinational(cell_name):
            continue
        if cell_name in standing:
            reusable.setdefault(old_cones.key(net), []).append(net)

    banned = set()
    while True:
        added = {}
        reused = {}
        nets = {}

        def place(net):
            if net in nets:
                return nets[net]
            driver = new_cones.driver.get(net)
            if driver is None or not new_cones.is_combinational(driver[0]):
                # registers and module inputs keep their names
                if driver is None and net not in new["inputs"]:
                    sys.exit(f"cones.py: undriven net {net} in the new cone")
                nets[net] = {"old": list(driver) if driver else ["input", net]}
                return nets[net]
            candidates = [old_net for old_net in reusable.get(new_cones.key(net), [])
                          if (net, old_net) not in banned]
            if candidates:
                old_net = candidates[0]
                nets[net] = {"old": list(old_cones.driver[old_net])}
                reused[net] = old_net
                return nets[net]
            if net not in new_cones.driver:
                sys.exit(f"cones.py: no 1.0 net for the new cone's input {net}")
            cell_name, pin = new_cones.driver[net]
            cell = new["cells"][cell_name]
            if not new_cones.is_combinational(cell_name):
                sys.exit(f"cones.py: register {cell_name} of the new cone is not in 1.0")
            if BUFFER.match(cell["master"]):
                nets[net] = place(cell["pins"]["A"])
                return nets[net]
            nets[net] = {"new": "eco1_" + re.sub(r"\W", "_", net).strip("_")}
            added[cell_name] = {
                "master": cell["master"],
                "pins": {p: (nets[net] if p == pin else place(n)) for p, n in cell["pins"].items()},
            }
            return nets[net]

        reconnect = []
        for point in changed:
            if point[0] == "port":
                sys.exit(f"cones.py: output port {point[1]} changed; only registers are patched")
            reconnect.append({"cell": point[0], "pin": point[1], "net": place(new_points[point])})

        pairs = sorted(reused.items())
        unproven = prove(old_cones, new_cones, [(old_net, net) for net, old_net in pairs], work)
        if not unproven:
            return changed, added, reused, reconnect
        banned.update(pairs[index] for index in unproven)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--standing", required=True, help="instances of the 1.0 database, one a line")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--patch", required=True, help="patch to write (Tcl)")
    parser.add_argument("--report", required=True, help="cone report to write")
    args = parser.parse_args()

    old_modules = read_modules(args.old)
    new_modules = read_modules(args.new)
    if set(old_modules) != set(new_modules):
        sys.exit("cones.py: the netlists hold different modules")
    port_outputs = submodule_outputs(new_modules)
    functions = read_functions(args.liberty)
    # the database escapes brackets in names
    standing = set(line.strip().replace("\\[", "[").replace("\\]", "]")
                   for line in open(args.standing) if line.strip())
    if not standing:
        sys.exit("cones.py: the list of database instances is empty")

    patch = []
    report = []
    for name in sorted(new_modules):
        old = old_modules[name]
        new = new_modules[name]
        if old["cells"] == new["cells"] and old["outputs"] == new["outputs"]:
            continue
        prefix = lane_prefix(name)
        local = set(cell[len(prefix):] for cell in standing if cell.startswith(prefix))
        changed, added, reused, reconnect = build_patch(old, new, port_outputs, local, functions, args.work)
        patch.append({"module": name, "prefix": prefix, "reconnect": reconnect,
                      "cells": added})
        report.append(f"module {name}")
        report.append(f"  database prefix    {prefix}")
        report.append(f"  changed endpoints  {len(changed)}")
        for cell_name, pin in changed:
            report.append(f"    {cell_name}/{pin}")
        report.append(f"  gates added        {len(added)}")
        masters = {}
        for cell in added.values():
            masters[cell["master"]] = masters.get(cell["master"], 0) + 1
        for master in sorted(masters):
            report.append(f"    {masters[master]:4d}  {master}")
        report.append(f"  1.0 nets reused    {len(set(reused.values()))}")
        for net, old_net in sorted(reused.items()):
            report.append(f"    {net} <- {old_net}")
    if not patch:
        sys.exit("cones.py: the netlists do not differ")

    write_tcl(patch, old_modules, standing, args.patch)
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("    ")))


# ------------------------------------------------------------
# Hierarchy
# ------------------------------------------------------------

def expression_bits(module, text):
    """The bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
        return [bit for part in parts for bit in expression_bits(module, part)]
    found = re.fullmatch(r"(\d+)'[bh]\w+", text)
    if found:
        return ["const"] * int(found.group(1))
    name = plain(text)
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if found and found.group(1) in module["widths"]:
        high, low = int(found.group(2)), int(found.group(3))
        return [f"{found.group(1)}[{bit}]" for bit in range(high, low - 1, -1)]
    if name in module["widths"]:
        high, low = module["widths"][name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


def port_bits(module, port):
    return expression_bits(module, port)


class Hierarchy:
    def __init__(self, modules, top, standing):
        self.modules = modules
        self.standing = standing
        self.parent = {}
        self.prefix = {top: ""}
        pending = [top]
        while pending:
            name = pending.pop()
            for cell_name, cell in self.modules[name]["cells"].items():
                if cell["master"] in self.modules:
                    self.parent[cell["master"]] = (name, cell_name)
                    self.prefix[cell["master"]] = self.prefix[name] + cell_name + "/"
                    pending.append(cell["master"])

    def standing_pin(self, module_name, net):
        """A pin of a standing cell on the same flat net, through hierarchy and removed buffers."""
        seen = set()
        pending = [(module_name, net)]
        while pending:
            name, bit = pending.pop(0)
            if (name, bit) in seen or bit == "const":
                continue
            seen.add((name, bit))
            module = self.modules[name]
            prefix = self.prefix[name]
            for cell_name in sorted(module["cells"]):
                cell = module["cells"][cell_name]
                if cell["master"] in self.modules:
                    child = self.modules[cell["master"]]
                    for port, text in cell["pins"].items():
                        bits = expression_bits(module, text)
                        if bit in bits:
                            child_bits = port_bits(child, port)
                            pending.append((cell["master"], child_bits[bits.index(bit)]))
                    continue
                for pin, connected in sorted(cell["pins"].items()):
                    if connected != bit:
                        continue
                    if prefix + cell_name in self.standing:
                        return prefix + cell_name, pin
                    if BUFFER.match(cell["master"]):
                        pending.append((name, cell["pins"]["X" if pin == "A" else "A"]))
            base = re.sub(r"\[\d+\]$", "", bit)
            if base in module["ports"] and name in self.parent:
                parent_name, instance = self.parent[name]
                parent = self.modules[parent_name]
                text = parent["cells"][instance]["pins"].get(base)
                if text is not None:
                    bits = expression_bits(parent, text)
                    own = port_bits(module, base)
                    pending.append((parent_name, bits[own.index(bit)]))
        return None


# ------------------------------------------------------------
# Database names
# ------------------------------------------------------------

def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(patch, modules, standing, path):
    hierarchy = Hierarchy(modules, "sldc", standing)
    lines = ["# Functional patch for the routed database, written by eco/cones.py", ""]
    cells = []
    reconnect = []
    for entry in patch:
        prefix = entry["prefix"]
        module = modules[entry["module"]]

        def reference(ref):
            if "new" in ref:
                return f"new {{{escaped(prefix + ref['new'])}}}"
            kind, name = ref["old"][0], ref["old"][1]
            if kind != "input":
                return f"pin {{{escaped(prefix + kind)}}} {name}"
            found = hierarchy.standing_pin(entry["module"], name)
            if found:
                return f"pin {{{escaped(found[0])}}} {found[1]}"
            sys.exit(f"cones.py: no standing load of input {name} in {entry['module']}")

        for cell_name, cell in sorted(entry["cells"].items()):
            name = escaped(prefix + "eco1_" + re.sub(r"\W", "_", cell_name).strip("_"))
            pins = " ".join(f"{{{pin} {reference(ref)}}}" for pin, ref in sorted(cell["pins"].items()))
            cells.append(f"  {{{{{name}}} {cell['master']} {{{pins}}}}}")

        for point in entry["reconnect"]:
            cell = module["cells"][point["cell"]]
            targets = [(point["cell"], point["pin"])]
            if not cell["master"].startswith("sg13g2_"):
                inner = modules[cell["master"]]["cells"]
                targets = [(point["cell"] + "/" + inner_name, inner_pin)
                           for inner_name, inner_cell in sorted(inner.items())
                           for inner_pin, net in inner_cell["pins"].items() if net == point["pin"]]
            for target, pin in targets:
                if prefix + target not in standing:
                    sys.exit(f"cones.py: endpoint {prefix + target} is not in the database")
                reconnect.append(f"  {{{{{escaped(prefix + target)}}} {pin} {{{reference(point['net'])}}}}}")

    lines.append("set eco_cells {")
    lines += cells
    lines.append("}")
    lines.append("")
    lines.append("set eco_reconnect {")
    lines += reconnect
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
