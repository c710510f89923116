#!/usr/bin/env python3
"""Hold-repair cells of a flow build, counted by endpoint class and repair pass.

    openroad -python -exit tests/scripts/hold_cells.py --build FLOW_BUILD --out DIR [--eco-log LOG] [--tree-log LOG]
"""

import argparse
import collections
import os
import re
import sys
import time

import odb

DESIGN = os.path.join("asap7", "croaker_wge")
HOLD_NAME = re.compile(r"(?:^|/)hold(\d+)$")
PORT_HOLD_NAME = re.compile(r"(?:^|/)port_hold(\d+)$")
END_HOLD_NAME = re.compile(r"(?:^|/)end_hold(\d+)$")
BUFFER_MASTER = re.compile(r"^(BUFx|HB\d)")
CLASSES = ["scan input", "SRAM input", "register data", "clock gate enable", "output port", "other"]
TOP_GROUPS = 10
LOGIC_LEVELS = 8

HOLD_FOUND = re.compile(r"^\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations\.$")
HOLD_INSERTED = re.compile(r"^\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$")
HOLD_NONE = re.compile(r"^\[INFO RSZ-0033\] No hold violations found\.$")
PORT_PASS = re.compile(r"^\[INFO FLW-0976\] (\d+) buffers on input hold paths")
MODE_MARK = re.compile(r"^ECO (\w+) mode\b")


class InputError(Exception):
    pass


# Log reading

def repair_passes(path):
    """Every hold repair in a log, in order, as (kind, mode, buffers)."""
    if not os.path.isfile(path):
        raise InputError("no log %s" % path)
    passes = []
    mode = "flow"
    current = None

    def close_without_count(number):
        # A pass that found endpoints prints its count only when it inserted
        # buffers, so a missing count is taken as 0 only when the pass's own
        # progress table ends at 0.
        if current["table"] != 0:
            raise InputError("%s line %d: hold repair from line %d printed no count of buffers"
                             % (path, number, current["line"]))
        passes.append(("hold", current["mode"], 0))

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            mark = MODE_MARK.match(line)
            port = PORT_PASS.match(line)
            if mark or port:
                if current:
                    close_without_count(number)
                    current = None
                if mark:
                    mode = mark.group(1)
                else:
                    passes.append(("port", mode, int(port.group(1))))
            elif "RSZ-0046" in line:
                found = HOLD_FOUND.match(line)
                if not found:
                    raise InputError("%s line %d: not understood: %s" % (path, number, line))
                if current:
                    close_without_count(number)
                current = {"mode": mode, "line": number, "table": None, "column": None}
            elif "RSZ-0032" in line:
                inserted = HOLD_INSERTED.match(line)
                if not inserted:
                    raise InputError("%s line %d: not understood: %s" % (path, number, line))
                if not current:
                    raise InputError("%s line %d: buffer count outside a hold repair" % (path, number))
                count = int(inserted.group(1))
                if current["table"] is not None and current["table"] != count:
                    raise InputError("%s line %d: %d hold buffers, but the progress table ends at %d"
                                     % (path, number, count, current["table"]))
                passes.append(("hold", current["mode"], count))
                current = None
            elif "RSZ-0033" in line:
                if not HOLD_NONE.match(line):
                    raise InputError("%s line %d: not understood: %s" % (path, number, line))
                if current:
                    close_without_count(number)
                    current = None
                passes.append(("hold", mode, 0))
            elif current:
                cells = [cell.strip() for cell in line.split("|")]
                if cells[0] == "Iteration" and "Buffers" in cells:
                    current["column"] = cells.index("Buffers")
                elif cells[0] == "final" and current["column"] is not None:
                    try:
                        current["table"] = int(cells[current["column"]])
                    except (IndexError, ValueError):
                        raise InputError("%s line %d: not understood: %s" % (path, number, line))
        if current:
            close_without_count(number)
    if not any(kind == "hold" for kind, _, _ in passes):
        raise InputError("%s: no hold repair found" % path)
    return passes


def pass_labels(passes):
    """Labels such as func 1, shift, func 2 and port, in log order."""
    names = []
    for kind, mode, _ in passes:
        if kind == "port":
            names.append("port")
        else:
            names.append("func" if mode == "flow" else mode)
    totals = collections.Counter(names)
    seen = collections.Counter()
    labels = []
    for name in names:
        seen[name] += 1
        labels.append("%s %d" % (name, seen[name]) if totals[name] > 1 else name)
    return labels


# Databases

def load(path):
    if not os.path.isfile(path):
        raise InputError("no database %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def instance_names(path):
    db = load(path)
    names = {inst.getName() for inst in db.getChip().getBlock().getInsts()}
    odb.dbDatabase.destroy(db)
    return names


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_buffer(inst):
    name = inst.getName()
    return bool(BUFFER_MASTER.match(inst.getMaster().getName())
                or HOLD_NAME.search(name) or PORT_HOLD_NAME.search(name))


def on_clock_net(inst):
    return any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal())


def new_hold_cells(block, before):
    """Hold-repair cells of block whose names are not in before, and those on clock nets."""
    cells = []
    clocked = []
    for inst in block.getInsts():
        name = inst.getName()
        if name in before:
            continue
        hold = HOLD_NAME.search(name)
        port = PORT_HOLD_NAME.search(name)
        end = END_HOLD_NAME.search(name)
        if not hold and not port and not end:
            continue
        if on_clock_net(inst):
            clocked.append(name)
        elif hold:
            cells.append((inst, "hold", int(hold.group(1))))
        elif port:
            cells.append((inst, "port", int(port.group(1))))
        else:
            cells.append((inst, "endpoint", int(end.group(1))))
    return cells, clocked


def sinks(inst):
    """The first pins past inst that are not buffers or hold cells, and output ports."""
    found = []
    seen = set()
    pending = [output_net(inst)]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_buffer(iterm.getInst()):
                pending.append(output_net(iterm.getInst()))
            else:
                found.append(iterm)
    return found


def pin_name(sink):
    if isinstance(sink, odb.dbBTerm):
        return sink.getName()
    return "%s/%s" % (sink.getInst().getName(), sink.getMTerm().getName())


def endpoint_class(sink):
    if isinstance(sink, odb.dbBTerm):
        return "output port"
    master = sink.getInst().getMaster()
    pin = sink.getMTerm().getName()
    if master.isBlock():
        return "SRAM input"
    terms = {term.getName() for term in master.getMTerms()}
    if "GCLK" in terms:
        return "clock gate enable" if pin in ("ENA", "SE") else "other"
    if master.isSequential() and pin == "SI":
        return "scan input"
    if master.isSequential() and pin == "D":
        return "register data"
    return "other"


def without_index(name):
    return re.sub(r"(\\?\[\d+\\?\])+$", "", name).replace("\\", "")


def register_group(inst_name):
    return without_index(re.sub(r"\$_\w+_$", "", inst_name))


def clock_driver(flop):
    for iterm in flop.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None:
            return net_driver(iterm.getNet())
    return None


def scan_link(si_pin):
    """Whether the flop that launches into si_pin shares its leaf clock driver."""
    net = si_pin.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "from a chain input port"
        driver = net_driver(net)
        if driver is None:
            return "no launching cell"
        if is_buffer(driver):
            net = input_net(driver)
            continue
        if not driver.getMaster().isSequential():
            return "launched by logic"
        launch = clock_driver(driver)
        capture = clock_driver(si_pin.getInst())
        if launch is None or capture is None:
            return "flop without clock driver"
        return "same leaf driver" if launch.getName() == capture.getName() else "different leaf drivers"
    return "no launching cell"


def group_of(kind, sink):
    if kind == "register data":
        return register_group(sink.getInst().getName())
    if kind == "SRAM input":
        return without_index(sink.getMTerm().getName())
    if kind == "scan input":
        return scan_link(sink)
    if kind == "output port":
        return without_index(sink.getName())
    if kind == "clock gate enable":
        return sink.getMTerm().getName()
    return "%s/%s" % (sink.getInst().getMaster().getName(), sink.getMTerm().getName())


def is_terminal(sink):
    if isinstance(sink, odb.dbBTerm):
        return True
    master = sink.getInst().getMaster()
    return master.isBlock() or master.isSequential()


def past_logic(gates):
    """Timing endpoints nearest past the given gate pins, level by level."""
    seen = set()
    level = gates
    for _ in range(LOGIC_LEVELS):
        reached = []
        following = []
        for sink in level:
            net = output_net(sink.getInst())
            if net is None or net.getId() in seen or net.getSigType() == "CLOCK":
                continue
            seen.add(net.getId())
            reached.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
            for iterm in net.getITerms():
                if iterm.isInputSignal():
                    (reached if is_terminal(iterm) else following).append(iterm)
        if reached:
            return reached
        level = following
    return []


def majority(found):
    votes = collections.Counter(endpoint_class(sink) for sink in found)
    # Ties go to the class listed first
    kind = max(CLASSES, key=lambda name: (votes[name], -CLASSES.index(name)))
    first = next(sink for sink in found if endpoint_class(sink) == kind)
    return kind, first, len(votes) > 1


def described(kind, sink):
    sram = sink.getInst().getName() if kind == "SRAM input" else ""
    return {"class": kind, "endpoint": pin_name(sink), "group": group_of(kind, sink), "sram": sram}


def classify(inst):
    """A cell's endpoint class from its first sinks, and again past any logic gate among them."""
    found = sorted(sinks(inst), key=pin_name)
    if not found:
        empty = {"class": "other", "endpoint": "", "group": "no sink", "sram": ""}
        return empty, dict(empty), False
    kind, first, mixed = majority(found)
    direct = described(kind, first)
    gates = [sink for sink in found if not is_terminal(sink)]
    beyond = sorted(past_logic(gates), key=pin_name) if kind == "other" and gates else []
    if not beyond:
        return direct, dict(direct), mixed
    kind, first, _ = majority(beyond)
    return direct, described(kind, first), mixed


def stage_rows(cells, stage, label_of):
    rows = []
    for inst, _, _ in cells:
        direct, protected, mixed = classify(inst)
        rows.append({"name": inst.getName(), "stage": stage, "pass": label_of(inst.getName()),
                     "direct": direct, "protected": protected, "mixed": mixed})
    return rows


# Stages

def read_pass_list(path):
    """The ECO's own list of its hold-repair cells, as (pass, name) in order."""
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise InputError("%s line %d: not understood: %s" % (path, number, line.rstrip()))
            entries.append((fields[0], fields[1]))
    return entries


def listed_eco_rows(args, routed, entries):
    db = load(os.path.join(args.results, "eco", "6_final.odb"))
    block = db.getChip().getBlock()
    cells, clocked = new_hold_cells(block, routed)
    label_of = {}
    for label, name in entries:
        if name in label_of:
            raise InputError("%s names %s twice" % (args.eco_passes, name))
        label_of[name] = label
    found = {inst.getName() for inst, _, _ in cells} | set(clocked)
    missing = sorted(found - set(label_of))
    extra = sorted(set(label_of) - found)
    if missing or extra:
        raise InputError("%s lists %d cells that the ECO's block does not hold as new (%s) and leaves out %d that it does (%s)"
                         % (args.eco_passes, len(extra), " ".join(extra[:3]), len(missing), " ".join(missing[:3])))
    rows = stage_rows(cells, "ECO", label_of.get)
    holds = {inst.getName() for inst in block.getInsts() if HOLD_NAME.search(inst.getName())}
    odb.dbDatabase.destroy(db)
    columns = list(dict.fromkeys(label for label, _ in entries))
    counts = collections.Counter(label for label, _ in entries)
    return rows, clocked, holds, columns, counts


def eco_rows(args, routed, passes):
    db = load(os.path.join(args.results, "eco", "6_final.odb"))
    block = db.getChip().getBlock()
    cells, clocked = new_hold_cells(block, routed)
    # The log counts no endpoint cells (eco.tcl's last hold pass); only the ECO's
    # pass list, which make hold-table reads by default, names them
    cells = [cell for cell in cells if cell[1] != "endpoint"]
    pools = {kind: sorted((cell for cell in cells if cell[1] == kind), key=lambda cell: cell[2])
             for kind in ("hold", "port")}
    for kind, pool in pools.items():
        numbers = [cell[2] for cell in pool]
        logged = [count for logged_kind, _, count in passes if logged_kind == kind]
        if len(set(numbers)) != len(numbers):
            raise InputError("new %s cells of the ECO share numbers, so their order is not known" % kind)
        if sum(logged) != len(pool):
            raise InputError("ECO log %s counts %d %s buffers (%s), the databases hold %d new %s cells"
                             % (args.eco_log, sum(logged), kind, " + ".join(map(str, logged)), len(pool), kind))

    # The resizer numbers every cell it makes from one counter, so each pass
    # takes the next run of numbers of its kind, and the runs must follow each
    # other in log order across the kinds too.
    label_of = {}
    taken = {"hold": 0, "port": 0}
    last = None
    for label, (kind, _, count) in zip(pass_labels(passes), passes):
        run = pools[kind][taken[kind]:taken[kind] + count]
        taken[kind] += count
        if not run:
            continue
        if last is not None and run[0][2] < last:
            raise InputError("ECO %s cells start at %s, before the cells of the pass ahead of it"
                             % (label, run[0][0].getName()))
        last = run[-1][2]
        for inst, _, _ in run:
            label_of[inst.getName()] = label

    rows = stage_rows(cells, "ECO", label_of.get)
    holds = {inst.getName() for inst in block.getInsts() if HOLD_NAME.search(inst.getName())}
    odb.dbDatabase.destroy(db)
    return rows, clocked, holds


def tree_rows(args, logged):
    placed = instance_names(os.path.join(args.results, "base", "3_place.odb"))
    db = load(os.path.join(args.results, "base", "4_cts.odb"))
    block = db.getChip().getBlock()
    cells, clocked = new_hold_cells(block, placed)
    rows = stage_rows(cells, "tree", lambda name: "tree")

    links = collections.Counter()
    for inst in block.getInsts():
        scan_in = inst.findITerm("SI") if inst.getMaster().isSequential() else None
        if scan_in is not None and scan_in.getNet() is not None:
            links[scan_link(scan_in)] += 1
    odb.dbDatabase.destroy(db)
    return rows, clocked, links


# Report

def figure(value):
    return "{:,}".format(value)


def table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule])


def breakdown(rows, view, kind, field, title, limit=None):
    counts = {stage: collections.Counter(row[view][field] for row in rows
                                         if row[view]["class"] == kind and row["stage"] == stage)
              for stage in ("tree", "ECO")}
    tree, eco = counts["tree"], counts["ECO"]
    total = tree + eco
    ranked = sorted(total, key=lambda name: (-total[name], name))
    shown = ranked[:limit] if limit else ranked
    body = [[name, figure(tree[name]), figure(eco[name]), figure(total[name])] for name in shown]
    rest = ranked[len(shown):]
    if rest:
        body.append(["%d other groups" % len(rest), figure(sum(tree[name] for name in rest)),
                     figure(sum(eco[name] for name in rest)), figure(sum(total[name] for name in rest))])
    body.append(["total", figure(sum(tree.values())), figure(sum(eco.values())), figure(sum(total.values()))])
    return table([title, "tree step", "ECO", "total"], body)


def class_table(rows, view, columns):
    keys = [("tree", "tree")] + [("ECO", label) for label in columns]
    header = ["endpoint", "tree step"] + ["ECO %s" % label for label in columns] + ["total"]
    tests = [(kind, lambda row, kind=kind: row[view]["class"] == kind) for kind in CLASSES]
    tests.append(("total", lambda row: True))
    if view == "direct":
        tests.append(("of which mixed", lambda row: row["mixed"]))
    body = []
    for title, test in tests:
        counts = [sum(1 for row in rows if (row["stage"], row["pass"]) == key and test(row)) for key in keys]
        body.append([title] + [figure(count) for count in counts] + [figure(sum(counts))])
    return table(header, body)


def report(rows, columns):
    sections = [
        "By the first pins past buffers and hold cells:",
        class_table(rows, "direct", columns),
        "Where those pins are logic gates, by the nearest register, SRAM or port pins past them:",
        class_table(rows, "protected", columns),
        "The first pins that are logic gates:",
        breakdown(rows, "direct", "other", "group", "gate pin"),
        "Breakdowns past logic gates:",
        breakdown(rows, "protected", "register data", "group", "register group", TOP_GROUPS),
        breakdown(rows, "protected", "SRAM input", "group", "SRAM pin group"),
        breakdown(rows, "protected", "SRAM input", "sram", "SRAM"),
        breakdown(rows, "protected", "scan input", "group", "scan link"),
        breakdown(rows, "protected", "clock gate enable", "group", "clock gate pin"),
        breakdown(rows, "protected", "other", "group", "other endpoint"),
    ]
    return "\n\n".join(sections) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="flow build folder")
    parser.add_argument("--out", required=True, help="folder for the cell list")
    parser.add_argument("--eco-log", help="ECO log, by default the build's own")
    parser.add_argument("--eco-passes", help="the ECO's list of its cells by pass, by default the build's own")
    parser.add_argument("--tree-log", help="tree step log, by default the build's own")
    parser.add_argument("--max", type=int, help="fail above this many cells, tree step and ECO together")
    args = parser.parse_args()
    args.results = os.path.join(args.build, "results", DESIGN)
    logs = os.path.join(args.build, "logs", DESIGN)
    # A log given on the command line is read even where the ECO wrote its list
    use_list = args.eco_passes is not None or args.eco_log is None
    args.eco_log = args.eco_log or os.path.join(logs, "eco", "6_0_eco.log")
    args.tree_log = args.tree_log or os.path.join(logs, "base", "4_1_cts.log")
    args.eco_passes = args.eco_passes or os.path.join(args.build, "reports", DESIGN, "eco", "eco_hold_passes.tsv")
    start = time.time()

    try:
        tree_logged = sum(count for kind, _, count in repair_passes(args.tree_log) if kind == "hold")
        routed = instance_names(os.path.join(args.results, "base", "6_final.odb"))
        # ECOs before release 1.1 wrote no list; their passes are split by the
        # counts in the log, which then must add up to the cells found
        if use_list and os.path.isfile(args.eco_passes):
            eco, eco_clocked, eco_holds, columns, counts = listed_eco_rows(
                args, routed, read_pass_list(args.eco_passes))
            eco_source = "%s: %s" % (args.eco_passes, " + ".join("%s %d" % (label, counts[label]) for label in columns))
        else:
            eco_passes = repair_passes(args.eco_log)
            eco, eco_clocked, eco_holds = eco_rows(args, routed, eco_passes)
            columns = pass_labels(eco_passes)
            eco_source = "in its log: " + " + ".join(
                "%s %d" % (label, count) for label, (_, _, count) in zip(columns, eco_passes))
        tree, tree_clocked, links = tree_rows(args, tree_logged)
    except InputError as error:
        print("FAIL: %s" % error)
        return 1

    rows = tree + eco
    tree_names = [row["name"] for row in tree]
    print("Hold-repair cells of %s" % os.path.abspath(args.build))
    print()
    print("tree step: %s new hold cells, %d of them on clock nets and left out; its log counts %s (the"
          " resizer's count restarts when it takes a buffer back)" % (figure(len(tree)), len(tree_clocked), figure(tree_logged)))
    print("ECO: %s new cells, %d of them on clock nets and left out; by pass %s"
          % (figure(len(eco)), len(eco_clocked), eco_source))
    print("tree step cells kept in the routed block %s, in the ECO's block %s"
          % (figure(sum(name in routed for name in tree_names)), figure(sum(name in eco_holds for name in tree_names))))
    print("scan links in the tree step's block: %s" % ", ".join(
        "%s %s" % (figure(count), name) for name, count in sorted(links.items(), key=lambda item: -item[1])))
    print()
    text = report(rows, columns)
    print(text, end="")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "hold_cells.tsv"), "w") as handle:
        handle.write("name\tstage\tpass\tclass\tendpoint\tgroup\tclass past logic\tendpoint past logic\tgroup past logic\n")
        for row in rows:
            fields = [row["name"], row["stage"], row["pass"]]
            for view in ("direct", "protected"):
                fields += [row[view][key] for key in ("class", "endpoint", "group")]
            handle.write("\t".join(fields) + "\n")
    with open(os.path.join(args.out, "hold_table.rst"), "w") as handle:
        handle.write(text)
    print()
    print("%s cells listed in %s, %.0f s" % (figure(len(rows)), os.path.join(args.out, "hold_cells.tsv"),
                                             time.time() - start))
    if args.max is not None and len(rows) > args.max:
        print("FAIL: %s hold-repair cells, above %s" % (figure(len(rows)), figure(args.max)))
        return 1
    if args.max is not None:
        print("PASS: %s hold-repair cells, at most %s" % (figure(len(rows)), figure(args.max)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
