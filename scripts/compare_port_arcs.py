#!/usr/bin/env python3
# ==============================================================
# compare_port_arcs.py
# Port timing arcs of two releases' Liberty views
# ==============================================================
"""Compare the port pins and timing arcs of two releases' Liberty views."""

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# --------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------

class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = []
        self.groups = []
        self.parent = None

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def describe(self):
        parts = []
        group = self
        while group is not None and group.kind not in ("library", "cell"):
            parts.append(f"{group.kind} {group.name()}" if group.name() else group.kind)
            group = group.parent
        return " of ".join(parts) or f"{self.kind} {self.name()}"


TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "string", "punctuation", "newline"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()
    yield "end", "", line


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.stream = list(tokens(text, path))
        self.index = 0

    def fail(self, message, line=None):
        line = self.stream[self.index][2] if line is None else line
        raise LibertyError(f"{self.path}:{line}: {message}")

    def peek(self, skip_newlines=True):
        index = self.index
        while skip_newlines and self.stream[index][0] == "newline":
            index += 1
        return self.stream[index]

    def take(self, skip_newlines=True):
        while skip_newlines and self.stream[self.index][0] == "newline":
            self.index += 1
        token = self.stream[self.index]
        if token[0] != "end":
            self.index += 1
        return token

    def expect(self, value):
        kind, text, line = self.take()
        if kind != "punctuation" or text != value:
            self.fail(f"expected '{value}', found {text or 'end of file'!r}", line)

    def library(self):
        kind, text, line = self.take()
        if kind != "word" or text != "library":
            self.fail("the file does not open with a library group", line)
        self.expect("(")
        group = Group(text, self.arguments(), line)
        self.expect("{")
        self.body(group)
        if self.peek()[0] != "end":
            self.fail("text after the library group")
        return group

    def arguments(self):
        found = []
        while True:
            kind, text, line = self.take()
            if text == ")" and not found:
                return found
            if kind == "word":
                found.append(text)
            elif kind == "string":
                found.append(text[1:-1])
            else:
                self.fail(f"unexpected {text or 'end of file'!r} in an argument list", line)
            kind, text, line = self.take()
            if text == ")":
                return found
            if text != ",":
                self.fail(f"expected ',' or ')', found {text or 'end of file'!r}", line)

    def body(self, group):
        while True:
            kind, text, line = self.take()
            if text == "}":
                return
            if kind != "word":
                self.fail(f"unexpected {text or 'end of file'!r} in {group.describe()}", line)
            self.statement(group, text, line)

    def statement(self, group, name, line):
        kind, text, _ = self.take()
        if text == ":":
            value = []
            while True:
                kind, text, _ = self.take(skip_newlines=False)
                # OpenROAD ends some simple attributes (area) at the end of
                # the line without a semicolon.
                if text == ";" or kind in ("newline", "end"):
                    break
                if text == "}":
                    self.index -= 1
                    break
                if kind not in ("word", "string"):
                    self.fail(f"unexpected {text!r} in the value of {name}")
                value.append(text[1:-1] if kind == "string" else text)
            if not value:
                self.fail(f"attribute {name} has no value", line)
            group.attributes.append((name, " ".join(value), line))
        elif text == "(":
            arguments = self.arguments()
            if self.peek()[1] == "{":
                self.take()
                child = Group(name, arguments, line)
                child.parent = group
                self.body(child)
                group.groups.append(child)
            else:
                if self.peek(skip_newlines=False)[1] == ";":
                    self.take(skip_newlines=False)
                group.attributes.append((name, arguments, line))
        else:
            self.fail(f"expected ':' or '(' after {name}, found {text or 'end of file'!r}")


def read_liberty(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    return Parser(text, path).library()


# --------------------------------------------------------------
# Port model
# --------------------------------------------------------------

TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}
CAPACITANCE_UNITS = {"pf": 1.0, "ff": 0.001}

# timing_type -> arc, and which end of a table is the worst. A hold check
# takes its largest value too, because the larger hold requirement is the
# harder one for the chip.
CHECK_TYPES = {
    "setup_rising": "setup", "setup_falling": "setup falling",
    "hold_rising": "hold", "hold_falling": "hold falling",
    "recovery_rising": "recovery", "recovery_falling": "recovery falling",
    "removal_rising": "removal", "removal_falling": "removal falling",
}
DELAY_TYPES = {
    "rising_edge": "clock to output", "falling_edge": "clock to output falling",
    "combinational": "combinational", "combinational_rise": "combinational rise",
    "combinational_fall": "combinational fall",
}
INSERTION_TYPES = {"min_clock_tree_path": "insertion min", "max_clock_tree_path": "insertion max"}

CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
SLEW_TABLES = ("rise_transition", "fall_transition")

PIN_ATTRIBUTES = {"direction", "capacitance", "clock"}
BUS_ATTRIBUTES = {"direction", "capacitance", "bus_type"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense"}
TABLE_ATTRIBUTES = {"index_1", "values"}


class Table:
    def __init__(self, index, values):
        self.index = index
        self.values = values


class Arc:
    def __init__(self, related, timing_type, sense):
        self.related = related
        self.timing_type = timing_type
        self.sense = sense
        self.tables = {}


class Port:
    def __init__(self, name, direction, capacitance, clock):
        self.name = name
        self.group = re.sub(r"\[\d+\]$", "", name)
        self.direction = direction
        self.capacitance = capacitance
        self.clock = clock
        self.arcs = {}


def simple(group, name, path, default=None):
    found = [value for key, value, _ in group.attributes if key == name]
    if len(found) > 1:
        raise LibertyError(f"{path}:{group.line}: {name} given twice in {group.describe()}")
    if not found:
        return default
    if not isinstance(found[0], str):
        raise LibertyError(f"{path}:{group.line}: {name} in {group.describe()} is not a simple attribute")
    return found[0]


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise LibertyError(f"{path}:{line}: {text!r} is not a number")


def numbers(text, path, line):
    return [number(item, path, line) for item in text.replace("\\", " ").split(",") if item.strip()]


def refuse_unknown(group, attributes, groups, path):
    for name, _, line in group.attributes:
        if name not in attributes:
            raise LibertyError(f"{path}:{line}: attribute {name} of {group.describe()} is not read")
    for child in group.groups:
        if child.kind not in groups:
            raise LibertyError(f"{path}:{child.line}: group {child.kind} in {group.describe()} is not read")


def library_units(library, path):
    time_unit = simple(library, "time_unit", path, "1ns")
    if time_unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time_unit {time_unit} is not read")
    capacitance_unit = [value for key, value, _ in library.attributes if key == "capacitive_load_unit"]
    if len(capacitance_unit) != 1 or isinstance(capacitance_unit[0], str) or len(capacitance_unit[0]) != 2 \
            or capacitance_unit[0][1].lower() not in CAPACITANCE_UNITS:
        raise LibertyError(f"{path}: capacitive_load_unit missing or not read")
    scale, unit = capacitance_unit[0]
    return TIME_UNITS[time_unit], number(scale, path, library.line) * CAPACITANCE_UNITS[unit.lower()]


def load_templates(library, path):
    templates = {}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        variables = [simple(group, f"variable_{n}", path) for n in (1, 2, 3)]
        if variables[1] or variables[2]:
            templates[group.name()] = None
        else:
            templates[group.name()] = variables[0]
    return templates


def read_table(group, templates, time_scale, capacitance_scale, path):
    refuse_unknown(group, TABLE_ATTRIBUTES, (), path)
    template = group.name()
    index_lists = [value for key, value, _ in group.attributes if key == "index_1"]
    value_lists = [value for key, value, _ in group.attributes if key == "values"]
    if len(value_lists) != 1 or len(index_lists) > 1:
        raise LibertyError(f"{path}:{group.line}: {group.describe()} needs one values and at most one index_1")
    if len(value_lists[0]) != 1:
        raise LibertyError(f"{path}:{group.line}: {group.describe()} has more than one row of values")
    values = [value * time_scale for value in numbers(value_lists[0][0], path, group.line)]

    if template == "scalar":
        if index_lists or len(values) != 1:
            raise LibertyError(f"{path}:{group.line}: scalar {group.describe()} with an index or several values")
        return Table(None, values)

    # Only tables over the output load are read, so that the nominal
    # point is the chip's load on the pin.
    if template not in templates:
        raise LibertyError(f"{path}:{group.line}: template {template} is not defined")
    if templates[template] != "total_output_net_capacitance":
        raise LibertyError(f"{path}:{group.line}: template {template} is not a table over the output load")
    if len(index_lists) != 1 or len(index_lists[0]) != 1:
        raise LibertyError(f"{path}:{group.line}: {group.describe()} without its own index_1")
    index = [load * capacitance_scale for load in numbers(index_lists[0][0], path, group.line)]
    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
        raise LibertyError(f"{path}:{group.line}: {group.describe()} index and values do not match")
    return Table(index, values)


def read_arc(group, templates, time_scale, capacitance_scale, path):
    refuse_unknown(group, TIMING_ATTRIBUTES, CHECK_TABLES + DELAY_TABLES + SLEW_TABLES, path)
    timing_type = simple(group, "timing_type", path, "combinational")
    if timing_type in CHECK_TYPES:
        allowed = CHECK_TABLES
    elif timing_type in DELAY_TYPES:
        allowed = DELAY_TABLES + SLEW_TABLES
    elif timing_type in INSERTION_TYPES:
        allowed = DELAY_TABLES
    else:
        raise LibertyError(f"{path}:{group.line}: timing_type {timing_type} of {group.describe()} is not read")
    related = simple(group, "related_pin", path, "")
    if not related and timing_type not in INSERTION_TYPES:
        raise LibertyError(f"{path}:{group.line}: {group.describe()} ({timing_type}) without related_pin")
    arc = Arc(related, timing_type, simple(group, "timing_sense", path, ""))
    for child in group.groups:
        if child.kind not in allowed:
            raise LibertyError(f"{path}:{child.line}: {child.describe()} ({timing_type}) is not read")
        if child.kind in arc.tables:
            raise LibertyError(f"{path}:{child.line}: {child.describe()} given twice")
        arc.tables[child.kind] = read_table(child, templates, time_scale, capacitance_scale, path)
    if not arc.tables:
        raise LibertyError(f"{path}:{group.line}: {group.describe()} ({timing_type}) without a table")
    return arc


def read_port(group, templates, time_scale, capacitance_scale, path, inherited):
    refuse_unknown(group, PIN_ATTRIBUTES, ("timing",), path)
    direction = simple(group, "direction", path, inherited.get("direction"))
    capacitance = simple(group, "capacitance", path, inherited.get("capacitance"))
    if direction is None or capacitance is None:
        raise LibertyError(f"{path}:{group.line}: pin {group.name()} without direction or capacitance")
    port = Port(group.name(), direction, number(capacitance, path, group.line) * capacitance_scale,
                simple(group, "clock", path, "false"))
    for child in group.groups:
        arc = read_arc(child, templates, time_scale, capacitance_scale, path)
        key = (arc.related, arc.timing_type)
        if key in port.arcs:
            raise LibertyError(f"{path}:{child.line}: pin {port.name} has two {arc.timing_type} arcs from {arc.related}")
        port.arcs[key] = arc
    return port


def read_ports(path, cell_name):
    library = read_liberty(path)
    time_scale, capacitance_scale = library_units(library, path)
    templates = load_templates(library, path)
    cells = [group for group in library.groups if group.kind == "cell" and group.name() == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells named {cell_name}, expected one")
    cell = cells[0]

    # Cell attributes such as area say nothing about the ports, but any
    # group other than a pin or a bus can hold one, so it is refused.
    ports = {}
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group, {}))
        elif group.kind == "bus":
            refuse_unknown(group, BUS_ATTRIBUTES, ("pin",), path)
            inherited = {name: value for name, value, _ in group.attributes}
            pins.extend((child, inherited) for child in group.groups)
        else:
            raise LibertyError(f"{path}:{group.line}: group {group.kind} in cell {cell_name} is not read")
    for group, inherited in pins:
        port = read_port(group, templates, time_scale, capacitance_scale, path, inherited)
        if port.name in ports:
            raise LibertyError(f"{path}:{group.line}: pin {port.name} given twice")
        ports[port.name] = port
    if not ports:
        raise LibertyError(f"{path}: cell {cell_name} has no pins")
    return ports


# --------------------------------------------------------------
# Table figures
# --------------------------------------------------------------

def arc_label(arc, table_name):
    if arc.timing_type in CHECK_TYPES:
        return CHECK_TYPES[arc.timing_type], max
    if arc.timing_type in INSERTION_TYPES:
        return INSERTION_TYPES[arc.timing_type], min if arc.timing_type.startswith("min") else max
    label = DELAY_TYPES[arc.timing_type]
    if table_name in SLEW_TABLES:
        label = "output slew" if arc.timing_type.endswith("edge") else label + " slew"
    return label, max


def value_at(table, load):
    if table.index is None:
        return table.values[0]
    index, values = table.index, table.values
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    slope = (values[i + 1] - values[i]) / (index[i + 1] - index[i])
    return values[i] + slope * (load - index[i])


# --------------------------------------------------------------
# Comparison
# --------------------------------------------------------------

class Row:
    def __init__(self, group, arc, worst):
        self.group = group
        self.arc = arc
        self.worst = worst
        self.base = {}
        self.new = {}
        self.difference = {}
        self.beyond = set()

    def add(self, corner, base, new):
        for store, value in ((self.base, base), (self.new, new)):
            store[corner] = value if corner not in store else self.worst(store[corner], value)

    def differ(self, corner, difference):
        if corner not in self.difference or abs(difference) > abs(self.difference[corner]):
            self.difference[corner] = difference


class Comparison:
    def __init__(self, tolerance, capacitance_tolerance, nominal_load):
        self.tolerance = tolerance
        self.capacitance_tolerance = capacitance_tolerance
        self.nominal_load = nominal_load
        self.rows = {}
        self.errors = []
        self.beyond = []
        self.notes = []
        self.capacitance = {}
        self.corners = []
        self.groups = set()
        self.counts = {}

    def row(self, group, arc, worst):
        key = (group, arc)
        if key not in self.rows:
            self.rows[key] = Row(group, arc, worst)
        return self.rows[key]

    def corner(self, corner, base, new, labels):
        self.corners.append(corner)
        self.counts[corner] = [0, 0, 0]
        for name in sorted(set(base) | set(new)):
            if name not in new or name not in base:
                missing = labels[1] if name not in new else labels[0]
                self.errors.append(f"{corner}: port {name} is missing from {missing}")
                continue
            self.port(corner, base[name], new[name], labels)

    def port(self, corner, base, new, labels):
        for attribute in ("direction", "clock"):
            if getattr(base, attribute) != getattr(new, attribute):
                self.errors.append(f"{corner}: {base.name} {attribute} {getattr(base, attribute)} in {labels[0]}, "
                                   f"{getattr(new, attribute)} in {labels[1]}")

        difference = new.capacitance - base.capacitance
        largest = self.capacitance.get(corner)
        if largest is None or abs(difference) > abs(largest[0]):
            self.capacitance[corner] = (difference, base.name)
        if self.capacitance_tolerance is not None and abs(difference) > self.capacitance_tolerance + 1e-12:
            self.beyond.append((corner, base.name, "pin capacitance (pF)", "", "-",
                                base.capacitance, new.capacitance, difference))

        self.groups.add(base.group)
        self.counts[corner][0] += 1
        for key in sorted(set(base.arcs) | set(new.arcs)):
            related, timing_type = key
            described = f"{timing_type} arc" + (f" from {related}" if related else "")
            if key not in base.arcs or key not in new.arcs:
                missing = labels[1] if key not in new.arcs else labels[0]
                self.errors.append(f"{corner}: {base.name} {described} is missing from {missing}")
                continue
            self.arc(corner, base, new, base.arcs[key], new.arcs[key], described, labels)

    def arc(self, corner, base_port, new_port, base, new, described, labels):
        self.counts[corner][1] += 1
        if base.sense != new.sense:
            self.errors.append(f"{corner}: {base_port.name} {described} timing_sense {base.sense or 'none'} "
                               f"in {labels[0]}, {new.sense or 'none'} in {labels[1]}")
        for table_name in sorted(set(base.tables) | set(new.tables)):
            if table_name not in base.tables or table_name not in new.tables:
                missing = labels[1] if table_name not in new.tables else labels[0]
                self.errors.append(f"{corner}: {base_port.name} {described} {table_name} is missing from {missing}")
                continue
            self.counts[corner][2] += 1
            base_table, new_table = base.tables[table_name], new.tables[table_name]
            label, worst = arc_label(base, table_name)
            row = self.row(base_port.group, label + (f" {base.related}" if base.related else ""), worst)
            base_worst, new_worst = worst(base_table.values), worst(new_table.values)
            row.add(corner, base_worst, new_worst)
            figures = [(row, "worst", base_worst, new_worst)]

            # The chip's timer reads an output table at its own load plus
            # the pin's capacitance, so that is the nominal point.
            if base_table.index == new_table.index:
                if base_table.index is not None:
                    nominal = self.row(base_port.group, f"{row.arc}, {self.nominal_load * 1000:g} fF", worst)
                    base_value = value_at(base_table, self.nominal_load + base_port.capacitance)
                    new_value = value_at(new_table, self.nominal_load + new_port.capacitance)
                    nominal.add(corner, base_value, new_value)
                    figures.append((nominal, "nominal", base_value, new_value))

                    # Every load point too, so that a change away from the
                    # worst and the nominal point is not missed
                    for load, base_point, new_point in zip(base_table.index, base_table.values, new_table.values):
                        figures.append((row, f"{load * 1000:g} fF", base_point, new_point))
            else:
                self.notes.append(f"{corner}: {base_port.name} {described} {table_name} has other load points, "
                                  f"only its worst values are compared")

            for row, point, base_value, new_value in figures:
                difference = new_value - base_value
                row.differ(corner, difference)
                if abs(difference) > self.tolerance + 1e-12:
                    row.beyond.add(base_port.name)
                    self.beyond.append((corner, base_port.name, label, table_name, point,
                                        base_value, new_value, difference))


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

def figure(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def table_rows(comparison, labels):
    header = ["group", "arc"]
    for corner in comparison.corners:
        header += [f"{corner} {labels[0]}", f"{corner} {labels[1]}", f"{corner} diff"]
    header.append("ports beyond")
    rows = [header]
    for group in comparison.groups:
        if not any(key[0] == group for key in comparison.rows):
            comparison.row(group, "no arcs", max)
    for key in sorted(comparison.rows):
        row = comparison.rows[key]
        cells = [row.group, row.arc]
        for corner in comparison.corners:
            cells += [figure(row.base.get(corner)), figure(row.new.get(corner)),
                      figure(row.difference.get(corner), signed=True)]
        cells.append(str(len(row.beyond)))
        rows.append(cells)
    return rows


def text_table(rows, left=2):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for count, row in enumerate(rows):
        cells = [cell.ljust(widths[i]) if i < left else cell.rjust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if count == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def rst_table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for count, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)).rstrip())
        if count == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def beyond_rows(comparison, labels):
    rows = [["corner", "port", "arc", "table", "point", labels[0], labels[1], "diff"]]
    for corner, port, label, table_name, point, base, new, difference in comparison.beyond:
        rows.append([corner, port, label, table_name or "-", point, f"{base:.4f}", f"{new:.4f}",
                     f"{difference:+.4f}"])
    return rows


def capacitance_line(comparison):
    parts = []
    for corner in comparison.corners:
        if corner in comparison.capacitance:
            difference, port = comparison.capacitance[corner]
            if abs(difference) < 0.00005:
                parts.append(f"none ({corner})")
            else:
                parts.append(f"{difference * 1000:+.1f} fF at {port} ({corner})")
    judged = ("not judged" if comparison.capacitance_tolerance is None
              else f"tolerance {comparison.capacitance_tolerance * 1000:.1f} fF")
    return f"Pin capacitance, largest difference: {', '.join(parts) or '-'}; {judged}"


def report(comparison, labels, folders, read_errors, rst_path):
    lines = [f"Port arcs of sldc, {labels[1]} ({folders[1]}) against {labels[0]} ({folders[0]})",
             f"Tolerance {comparison.tolerance:.3f} ns on every check, delay and slew, at the worst point of",
             f"each table and at the nominal load of {comparison.nominal_load * 1000:.1f} fF plus the pin's own capacitance.",
             "Values are the worst of the group, diff the largest difference new less base.",
             ""]
    rows = table_rows(comparison, labels)
    lines += text_table(rows)
    lines.append("")
    for corner in comparison.corners:
        ports, arcs, tables = comparison.counts[corner]
        lines.append(f"Compared at {corner}: {ports} ports, {arcs} arcs, {tables} tables")
    lines += [capacitance_line(comparison), ""]

    if comparison.beyond:
        lines.append(f"Beyond tolerance ({len(comparison.beyond)}):")
        lines += ["  " + line for line in text_table(beyond_rows(comparison, labels), left=5)]
    else:
        lines.append("Beyond tolerance: none")
    for note in comparison.notes:
        lines.append(f"note: {note}")
    errors = read_errors + comparison.errors
    for error in errors:
        lines.append(f"ERROR: {error}")

    if read_errors:
        verdict = f"FAIL: {len(read_errors)} views not read"
    elif errors or comparison.beyond:
        verdict = f"FAIL: {len(comparison.errors)} errors, {len(comparison.beyond)} values beyond tolerance"
    else:
        verdict = f"PASS: {len(rows) - 1} arc groups at {', '.join(comparison.corners)} within tolerance"
    lines.append(f"compare_port_arcs: {verdict}")
    print("\n".join(lines))

    if rst_path:
        text = rst_table(rows)
        if comparison.beyond:
            text += [""] + rst_table(beyond_rows(comparison, labels))
        if errors:
            text += [""] + [f"* {error}" for error in errors]
        with open(rst_path, "w") as file:
            file.write("\n".join(text) + "\n")

    if read_errors:
        return 2
    return 1 if errors or comparison.beyond else 0


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

def nominal_load(path):
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise LibertyError(f"{path}: {error}")
    loads = [port["load_ff"] for port in limits.get("timing", {}).get("port", [])
             if port.get("name") == "*" and "load_ff" in port]
    if len(loads) != 1:
        raise LibertyError(f"{path} gives {len(loads)} load_ff for the ports '*', expected one")
    return loads[0] / 1000.0


def main():
    parser = argparse.ArgumentParser(
        description="Compare the port arcs of two releases' Liberty views.",
        epilog="Exit status 1 on a value beyond tolerance or a port, arc or table in one view only, "
               "2 when a view or the limits cannot be read.")
    parser.add_argument("base", help="views folder of the release compared against")
    parser.add_argument("new", help="views folder of the new release")
    parser.add_argument("--tolerance", type=float, required=True, help="ns, on every check, delay and slew")
    parser.add_argument("--capacitance-tolerance", type=float, help="fF, pin capacitance not judged without it")
    parser.add_argument("--labels", nargs=2, default=["base", "new"], metavar=("BASE", "NEW"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--cell", default="sldc")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "sldc.limits.toml"),
                        help="limits whose '*' port gives the nominal load")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    options = parser.parse_args()

    capacitance_tolerance = None
    if options.capacitance_tolerance is not None:
        capacitance_tolerance = options.capacitance_tolerance / 1000.0
    try:
        load = nominal_load(options.limits)
    except LibertyError as error:
        print(f"compare_port_arcs: FAIL: {error}")
        return 2
    comparison = Comparison(options.tolerance, capacitance_tolerance, load)
    read_errors = []
    for corner in options.corners:
        views = []
        for folder in (options.base, options.new):
            try:
                views.append(read_ports(os.path.join(folder, f"sldc_{corner}.lib"), options.cell))
            except LibertyError as error:
                read_errors.append(str(error))
        if len(views) == 2:
            comparison.corner(corner, views[0], views[1], options.labels)
    return report(comparison, options.labels, (options.base, options.new), read_errors, options.rst)


if __name__ == "__main__":
    sys.exit(main())
