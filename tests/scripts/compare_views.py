#!/usr/bin/env python3
"""Liberty models of the block against the block's own timing at each corner.

    tests/scripts/compare_views.py --model CORNER=MODEL.lib --measured CORNER=TIMING.tsv ... [--tolerance PS]

The .tsv files come from compare_views.tcl. Exit status 0 when every arc is present
and within the tolerance, 1 when one is missing, unparsed or off, 2 when an input
can't be read.
"""

import argparse
import bisect
import re
import sys
import tomllib

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)
GROUPS = ("fill_", "drain_", "ahb_", "scan_in", "scan_out")


class ReadError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError("cannot open %s (%s)" % (path, error.strerror))
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        if tokens[position] != "(":
            raise ReadError("%s: unexpected %r after %s" % (path, tokens[position], name))
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if tokens[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(arguments)

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise ReadError("%s ends inside a group" % path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ReadError("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


def model_pins(library, cell_name):
    """Every pin of the cell by bit name, with its direction and timing groups."""
    cells = [cell for cell in library.find("cell") if cell.names == [cell_name]]
    if not cells:
        raise ReadError("no cell %s in library %s" % (cell_name, " ".join(library.names)))
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.names[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                if "direction" not in pin.attributes:
                    pin.attributes["direction"] = group.attributes.get("direction", "")
                pins[pin.names[0]] = pin
    return pins


def numbers(group, where):
    """The values of a table group as floats, with its load index if it has one."""
    if group is None:
        raise ValueError("%s is missing" % where)
    rows = group.complex.get("values")
    if not rows:
        raise ValueError("%s has no values" % where)
    try:
        values = [float(v) for row in rows[0] for v in row.split(",")]
        index = [float(v) for v in group.complex["index_1"][0][0].split(",")] if "index_1" in group.complex else None
    except ValueError:
        raise ValueError("%s holds %s" % (where, rows[0]))
    return values, index


def table_value(group, where, load, templates):
    values, index = numbers(group, where)
    if index is None and group.names and group.names[0] in templates:
        index = templates[group.names[0]]
    if len(values) == 1:
        return values[0]
    if index is None or len(index) != len(values):
        raise ValueError("%s has %d values and no matching load index" % (where, len(values)))
    # Linear in the load, extrapolated from the end segments as the timer does
    slot = min(max(bisect.bisect_right(index, load) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (load - low) / (high - low)


def arc(pins, port, clock, timing_type):
    pin = pins.get(port)
    if pin is None:
        return None
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == timing_type:
            return timing
    return None


def liberty_figure(pins, templates, kind, port, edge, clock, load):
    where = "%s %s %s" % (kind, port, edge)
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}[kind]
    timing = arc(pins, port, clock, timing_type)
    if timing is None:
        raise LookupError("no %s arc from %s to %s" % (timing_type, clock, port))
    if kind == "clock_to_output":
        table = "cell_%s" % edge
    else:
        table = "%s_constraint" % edge
    groups = timing.find(table)
    return table_value(groups[0] if groups else None, "%s %s" % (where, table), load, templates)


def read_measured(path):
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise ReadError("%s: malformed line %r" % (path, line))
                rows.append(fields)
    except OSError as error:
        raise ReadError("cannot open %s (%s)" % (path, error.strerror))
    if not rows:
        raise ReadError("%s holds no figure" % path)
    return rows


def unread_inputs(config):
    names = set()
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError("cannot read %s (%s)" % (config, error))
    for allow in settings.get("allow", []):
        if allow.get("what") == "unread_input":
            names.update(allow.get("names", []))
    return names


def missing_arcs(pins, unread):
    """Interface and scan ports of the cell that have no arc to a clock."""
    missing = []
    for name, pin in sorted(pins.items()):
        if not name.startswith(GROUPS):
            continue
        if name in unread or name.split("[")[0] in unread:
            continue
        types = {timing.attributes.get("timing_type") for timing in pin.find("timing")}
        if pin.attributes.get("direction") == "input":
            wanted = {"setup_rising", "hold_rising"}
        else:
            wanted = {"rising_edge"}
        if not wanted <= types:
            missing.append("%s (%s)" % (name, ", ".join(sorted(wanted - types))))
    return missing


def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            raise ReadError("%s %r is not CORNER=FILE" % (what, value))
        corner, path = value.split("=", 1)
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="Liberty models against the block's own timing.")
    parser.add_argument("--model", action="append", default=[], help="CORNER=MODEL.lib")
    parser.add_argument("--measured", action="append", default=[], help="CORNER=TIMING.tsv from compare_views.tcl")
    parser.add_argument("--cell", default="croaker_wge")
    parser.add_argument("--config", default="signoff/croaker_wge.toml", help="for the inputs that no register reads")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF, as the SDC sets it")
    args = parser.parse_args()

    try:
        models = pairs(args.model, "--model")
        measured = pairs(args.measured, "--measured")
        unread = unread_inputs(args.config)
        libraries = {corner: parse_liberty(path) for corner, path in models.items()}
        timings = {corner: read_measured(path) for corner, path in measured.items()}
        cells = {corner: model_pins(library, args.cell) for corner, library in libraries.items()}
    except ReadError as error:
        print("FAIL: %s" % error)
        return 2
    if not measured or set(measured) - set(models):
        print("FAIL: every measured corner needs its model (models %s, measured %s)" % (
            " ".join(sorted(models)), " ".join(sorted(measured))))
        return 2

    failures = 0
    outputs = {}
    for corner in models:
        templates = {}
        for template in libraries[corner].find("lu_table_template"):
            if "index_1" in template.complex:
                templates[template.names[0]] = [float(v) for v in template.complex["index_1"][0][0].split(",")]
        missing = missing_arcs(cells[corner], unread)
        for name in missing:
            print("FAIL: %s model: no arc at %s" % (corner, name))
        failures += len(missing)
        if corner not in timings:
            continue

        print("%s corner, ps (tolerance %g, outputs at %g fF)" % (corner, args.tolerance, args.load))
        print("  %-15s %-14s %-4s %-10s %10s %10s %8s %12s" % (
            "arc", "port", "edge", "clock", "liberty", "block", "diff", "block, OCV"))
        for kind, port, edge, clock, block, derated in timings[corner]:
            try:
                if block == "-":
                    raise LookupError("the block has no %s path at %s" % (kind, port))
                value = liberty_figure(cells[corner], templates, kind, port, edge, clock, args.load)
            except (LookupError, ValueError) as error:
                print("  %-15s %-14s %-4s %-10s FAIL: %s" % (kind, port, edge, clock, error))
                failures += 1
                continue
            difference = value - float(block)
            state = "" if abs(difference) <= args.tolerance else "  FAIL: off by more than %g ps" % args.tolerance
            failures += bool(state)
            print("  %-15s %-14s %-4s %-10s %10.1f %10.1f %8.1f %12.1f%s" % (
                kind, port, edge, clock, value, float(block), difference, float(derated), state))
            if kind == "clock_to_output":
                outputs.setdefault((port, edge), {})[corner] = value

    # The fast model must carry the fast corner's delays
    order = [corner for corner in ("fast", "typical", "slow") if corner in models]
    for (port, edge), values in sorted(outputs.items()):
        ranked = [values[corner] for corner in order if corner in values]
        if len(ranked) > 1 and ranked != sorted(ranked):
            print("FAIL: clock to output of %s %s is not fastest in the fast model (%s)" % (
                port, edge, ", ".join("%s %.1f" % (corner, values[corner]) for corner in order if corner in values)))
            failures += 1

    if failures:
        print("FAIL: %d arcs missing, unparsed or off" % failures)
        return 1
    print("PASS: every compared arc within %g ps at %s" % (args.tolerance, ", ".join(sorted(timings))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
