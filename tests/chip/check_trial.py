#!/usr/bin/env python3
"""Chip trial around the block's abstract: routed clean, connected, off the block's
obstructions and out of it below M7, and the feed-throughs across it on reserved M7 tracks.

Run with OpenROAD's Python:
    openroad -python -exit -no_init tests/chip/check_trial.py WORK [--instance block] [--every 4]

WORK holds chip_trial.odb, chip_trial.log and the detailed router's drc.rpt-N.rpt
files. Exit status 0 when every check passes, 1 when one fails, 2 when an input
can't be read.
"""

import argparse
import glob
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_abstract import ORIENTS  # noqa: E402

GRID = 2000
NEAR_UM = 1.0
MARKER = re.compile(r"violation type: (\S+)\s*\n\s*srcs:[^\n]*\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlapping(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def wire_shapes(net):
    """Routed shapes of a net as (layer, box, via number), the via number shared by
    every box of one via and None for a wire."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    vias = 0
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                vias += 1
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None:
                        shapes.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), vias))
            else:
                shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), None))
    return shapes


def terminal_shapes(net):
    """Pin shapes of each terminal of a net: {name: [(layer, box)]}."""
    terminals = {}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        transform = inst.getTransform()
        rotate = ORIENTS[transform.getOrient()]
        dx, dy = transform.getOffset()
        boxes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                x1, y1 = rotate(box.xMin(), box.yMin())
                x2, y2 = rotate(box.xMax(), box.yMax())
                boxes.append((layer.getName(), (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)))
        terminals["%s/%s" % (inst.getName(), iterm.getMTerm().getName())] = boxes
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        terminals["port %s" % bterm.getName()] = boxes
    return terminals


def open_terminals(net):
    """Terminals of a net that its routed shapes leave apart from the first one's
    group, or every terminal when the net has no wire."""
    shapes = wire_shapes(net)
    terminals = terminal_shapes(net)
    if not shapes:
        return sorted(terminals)
    groups = Groups(len(shapes))
    by_layer = {}
    first_of_via = {}
    for index, (layer, box, via) in enumerate(shapes):
        by_layer.setdefault(layer, []).append(index)
        if via is not None:
            if via in first_of_via:
                groups.join(index, first_of_via[via])
            else:
                first_of_via[via] = index
    for members in by_layer.values():
        for position, a in enumerate(members):
            for b in members[position + 1:]:
                if touching(shapes[a][1], shapes[b][1]):
                    groups.join(a, b)
    reached = {}
    for name, boxes in terminals.items():
        found = set()
        for layer, box in boxes:
            for index in by_layer.get(layer, ()):
                if touching(shapes[index][1], box):
                    found.add(groups.find(index))
        reached[name] = found
    # Terminals are joined through any group they share
    names = sorted(reached)
    if not names:
        return []
    linked = {names[0]}
    seen_groups = set(reached[names[0]])
    changed = True
    while changed:
        changed = False
        for name in names:
            if name not in linked and reached[name] & seen_groups:
                linked.add(name)
                seen_groups |= reached[name]
                changed = True
    if not seen_groups:
        return names
    return [name for name in names if name not in linked]


def pin_depth(master):
    """How far the deepest signal pin of a macro reaches in from its outline."""
    width, height = master.getWidth(), master.getHeight()
    depth = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                depth = max(depth, min(box.xMax(), box.yMax(), width - box.xMin(), height - box.yMin()))
    return depth


def drt_iterations(text):
    """Violation counts after each detailed-route iteration, with the rule table."""
    iterations = []
    for match in re.finditer(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.\n((?:Viol/Layer[^\n]*\n(?:[^\[\n][^\n]*\n)*)?)", text):
        table = {}
        lines = match.group(2).splitlines()
        if lines:
            layers = lines[0].split()[1:]
            for line in lines[1:]:
                words = line.rsplit(None, len(layers))
                if len(words) != len(layers) + 1 or not all(word.isdigit() for word in words[1:]):
                    break
                for layer, count in zip(layers, words[1:]):
                    if int(count):
                        table[(words[0], layer)] = int(count)
        iterations.append((int(match.group(1)), table))
    return iterations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("work")
    parser.add_argument("--instance", default="block")
    parser.add_argument("--every", type=int, default=4, help="every this many M7 tracks is reserved")
    args = parser.parse_args()

    faults = []
    odb_path = os.path.join(args.work, "chip_trial.odb")
    log_path = os.path.join(args.work, "chip_trial.log")
    try:
        with open(log_path) as handle:
            log = handle.read()
    except OSError as error:
        print("FAIL: no trial log (%s)" % error)
        return 2
    if "chip_trial: done" not in log:
        print("FAIL: the trial session did not finish (no 'chip_trial: done' in %s)" % log_path)
        return 2
    if not os.path.isfile(odb_path):
        print("FAIL: no routed database %s" % odb_path)
        return 2

    # Global route
    overflow = re.findall(r"\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log)
    if not overflow:
        faults.append("no global route congestion report in the log")
    elif int(overflow[-1][2]) != 0:
        faults.append("global route ends with overflow %s" % overflow[-1][2])
    crossing = re.search(r"chip_trial: the global route took (\d+) of (\d+) feed-throughs", log)

    # Detailed route, by drt's own count
    iterations = drt_iterations(log)
    if not iterations:
        faults.append("no detailed route iteration in the log")
    else:
        print("detailed route violations by iteration: %s" % ", ".join(str(count) for count, table in iterations))
        if iterations[-1][0] != 0:
            faults.append("detailed route ends with %d violations" % iterations[-1][0])

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print("FAIL: no block in %s" % odb_path)
        return 2
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    macro = block.findInst(args.instance)
    if macro is None:
        print("FAIL: no instance %s" % args.instance)
        return 2
    outline = macro.getBBox()
    outline = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    depth = pin_depth(macro.getMaster())
    inner = (outline[0] + depth, outline[1] + depth, outline[2] - depth, outline[3] - depth)
    m7 = tech.findLayer("M7")
    track_pitch = m7.getPitch()
    reserved_offset = track_pitch // 2
    reserved_pitch = args.every * track_pitch
    half_width = m7.getWidth() // 2
    lower_layers = set()
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() < m7.getRoutingLevel():
            lower_layers.add(layer.getName())
        elif layer.getType() == "CUT" and layer.getUpperLayer() is not None and layer.getUpperLayer().getRoutingLevel() <= m7.getRoutingLevel() - 1:
            lower_layers.add(layer.getName())

    def um(value):
        return "%.3f" % (value / dbu)

    # Every net connected, the block's pins included
    nets = 0
    opens = 0
    feed_nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        if net.getName().startswith("feed_cross"):
            feed_nets.append(net)
        apart = open_terminals(net)
        if apart:
            opens += 1
            faults.append("net %s is open: %s not connected" % (net.getName(), ", ".join(apart)))

    # Below M7, nothing deeper in the block than its pins
    intruders = {}
    for net in block.getNets():
        for layer, box, via in wire_shapes(net):
            if layer in lower_layers and overlapping(box, inner):
                intruders.setdefault((net.getName(), layer), box)
    for (name, layer), box in sorted(intruders.items()):
        faults.append("net %s has %s at %s %s %s %s um, inside the block beyond the %s um pin depth"
                      % (name, layer, um(box[0]), um(box[1]), um(box[2]), um(box[3]), um(depth)))

    # Nothing on the block's obstructions. The detailed router lets a net reach
    # its pin through an obstruction that covers the pin, so this is not left to it.
    transform = macro.getTransform()
    rotate = ORIENTS[transform.getOrient()]
    dx, dy = transform.getOffset()
    obstructions = {}
    for box in macro.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            continue
        x1, y1 = rotate(box.xMin(), box.yMin())
        x2, y2 = rotate(box.xMax(), box.yMax())
        obstructions.setdefault(layer.getName(), []).append((min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy))
    covered = {}
    for net in block.getNets():
        for layer, box, via in wire_shapes(net):
            if (net.getName(), layer) in covered or not overlapping(box, outline):
                continue
            for obstruction in obstructions.get(layer, ()):
                if overlapping(box, obstruction):
                    covered[(net.getName(), layer)] = (box, obstruction)
                    break
    for (name, layer), (box, obstruction) in sorted(covered.items()):
        faults.append("net %s has %s at %s %s %s %s um on the block's obstruction %s %s %s %s um"
                      % (name, layer, um(box[0]), um(box[1]), um(box[2]), um(box[3]),
                         um(obstruction[0]), um(obstruction[1]), um(obstruction[2]), um(obstruction[3])))

    # M7 over the block on reserved tracks alone, and each feed-through across it
    def reserved(box):
        centre = (box[0] + box[2]) // 2
        return box[2] - box[0] == 2 * half_width and (centre - outline[0] - reserved_offset) % reserved_pitch == 0

    for net in block.getNets():
        for layer, box, via in wire_shapes(net):
            if layer == "M7" and overlapping(box, outline) and not reserved(box):
                faults.append("net %s has M7 at %s %s %s %s um over the block off the reserved tracks"
                              % (net.getName(), um(box[0]), um(box[1]), um(box[2]), um(box[3])))
    expected = 0
    while block.findBTerm("feed_in[%d]" % expected) is not None:
        expected += 1
    if expected == 0 or len(feed_nets) != expected:
        faults.append("%d feed-through nets for %d feed_in ports" % (len(feed_nets), expected))
    for net in sorted(feed_nets, key=lambda net: net.getName()):
        spans = {}
        for layer, box, via in wire_shapes(net):
            if layer == "M7" and via is None:
                spans.setdefault(((box[0] + box[2]) // 2, box[2] - box[0]), []).append((box[1], box[3]))
        across = []
        for (centre, width), runs in spans.items():
            runs.sort()
            low, high = runs[0]
            for start, end in runs[1:]:
                if start > high:
                    break
                high = max(high, end)
            if low <= outline[1] and high >= outline[3]:
                across.append((centre, width))
        if not across:
            faults.append("feed-through %s does not cross the block on M7" % net.getName())
            continue
        for centre, width in across:
            offset = centre - outline[0]
            if (offset - reserved_offset) % reserved_pitch or width != 2 * half_width:
                faults.append("feed-through %s crosses the block on M7 at x = %s um from its west edge, off the reserved tracks"
                              % (net.getName(), um(offset)))
            else:
                print("feed-through %s crosses on reserved track %d (x = %s um from the block's west edge)"
                      % (net.getName(), (offset - reserved_offset) // reserved_pitch, um(offset)))

    # End-of-line keep-out, as read, and the router's markers at the block
    rules = []
    for layer in tech.getLayers():
        count = len(layer.getTechLayerEolKeepOutRules()) if layer.getType() == "ROUTING" else 0
        if count:
            rule = layer.getTechLayerEolKeepOutRules()[0]
            rules.append("%s %s" % (layer.getName(), um(rule.getEolWidth())))
    print("LEF58_EOLKEEPOUT read on: %s" % (", ".join(rules) if rules else "no layer"))
    for number, (count, table) in enumerate(iterations):
        keepout = sum(value for (rule, layer), value in table.items() if rule == "eolKeepOut")
        if table:
            print("iteration %d: %d violations, %s" % (number, count, ", ".join(
                "%s %s %d" % (rule, layer, value) for (rule, layer), value in sorted(table.items()))))
        elif count:
            print("iteration %d: %d violations" % (number, count))
        if keepout:
            print("iteration %d: %d end-of-line keep-out markers" % (number, keepout))
    pins = []
    for mterm in macro.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                pins.append((outline[0] + box.xMin(), outline[1] + box.yMin(), outline[0] + box.xMax(), outline[1] + box.yMax()))
    near = int(NEAR_UM * dbu)
    reports = sorted(glob.glob(os.path.join(args.work, "drc.rpt-*.rpt")),
                     key=lambda path: int(re.search(r"-(\d+)\.rpt$", path).group(1)))
    if os.path.isfile(os.path.join(args.work, "drc.rpt")):
        reports.append(os.path.join(args.work, "drc.rpt"))
    for path in reports:
        with open(path) as handle:
            text = handle.read()
        counts = {}
        for match in MARKER.finditer(text):
            box = tuple(int(round(float(value) * dbu)) for value in match.group(2, 3, 4, 5))
            grown = (box[0] - near, box[1] - near, box[2] + near, box[3] + near)
            if touching(grown, outline) or any(touching(grown, pin) for pin in pins):
                key = (match.group(1), match.group(6))
                counts[key] = counts.get(key, 0) + 1
        iteration = re.search(r"-(\d+)\.rpt$", path)
        iteration = "iteration %s" % iteration.group(1) if iteration else "the last iteration"
        print("markers within %.1f um of the block after %s: %s" % (NEAR_UM, iteration, ", ".join(
            "%s %s %d" % (rule, layer, value) for (rule, layer), value in sorted(counts.items())) or "none"))
    if not reports:
        faults.append("no marker report of the detailed route")

    if crossing:
        print("global route: %s of %s feed-throughs over the block on M7 before their guides were laid again" % crossing.groups())
    print("%d nets, %d open, %d feed-throughs" % (nets, opens, len(feed_nets)))
    for fault in faults:
        print("FAIL: %s" % fault)
    if faults:
        return 1
    print("PASS: routed with 0 violations, every net connected, nothing on the block's obstructions "
          "or below M7 inside it, every feed-through across on a reserved M7 track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
