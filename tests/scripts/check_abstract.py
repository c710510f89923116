#!/usr/bin/env python3
"""The abstract LEF must read cleanly, block every routed shape of the block, and
keep the reserved tracks and the pins' approaches as clear as the spacing rules ask.

Run with OpenROAD's Python:
    openroad -python -exit -no_init tests/scripts/check_abstract.py BLOCK.odb BLOCK.lef [--tech TECH.lef]
        [--reserved M7 --every 4]

Exit status 0 when every check passes, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import os
import subprocess
import sys
import tempfile

from decimal import Decimal

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef_tracks import TECH_LEF, ReadError, Stream, number, read_macro, read_tech  # noqa: E402

GRID = 2000
ORIENTS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MYR90": lambda x, y: (-y, -x),
    "MXR90": lambda x, y: (y, x),
}


def read_in_fresh_session(tech_lef, lef, macro):
    """Faults of a fresh OpenROAD session that reads the technology LEF and the abstract."""
    for path in (tech_lef, lef):
        if not os.path.isfile(path):
            return ["no file %s" % path]
    script = "\n".join([
        "read_lef {%s}" % tech_lef,
        "read_lef {%s}" % lef,
        "set master [[ord::get_db] findMaster {%s}]" % macro,
        'if {$master eq "NULL"} { puts "abstract_read: no master" } else {',
        '  puts "abstract_read: [$master getName] [llength [$master getMTerms]] terminals'
        ' [llength [$master getObstructions]] obstructions" }',
        "",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", handle.name],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    finally:
        os.unlink(handle.name)
    faults = []
    summary = None
    for line in run.stdout.splitlines():
        if "[WARNING" in line or "[ERROR" in line or line.startswith("Error"):
            faults.append("read_lef says: %s" % line.strip())
        if line.startswith("abstract_read: "):
            summary = line
    if run.returncode != 0:
        faults.append("openroad ended with status %d reading the LEFs" % run.returncode)
    if summary is None or "no master" in summary:
        faults.append("openroad did not read MACRO %s" % macro)
    else:
        print(summary)
    return faults


def lef_layers(path):
    """Every layer a LAYER statement of the file names, and the DESIGNRULEWIDTH or
    SPACING that the OBS statements give each layer (None where they give neither)."""
    stream = Stream(path)
    names = set()
    options = {}
    obs = False
    while True:
        token = stream.next()
        if token is None:
            return names, options
        if token == "OBS":
            obs = True
        elif token == "END":
            obs = False
        elif token == "LAYER":
            words = stream.statement(token)
            if len(words) < 2:
                raise ReadError("%s: LAYER without a name" % path)
            names.add(words[1])
            if not obs:
                continue
            option = None
            if len(words) == 4 and words[2] in ("DESIGNRULEWIDTH", "SPACING"):
                option = (words[2], number(words[3], "OBS LAYER %s" % words[1]))
            elif len(words) != 2:
                raise ReadError("%s: OBS LAYER %s has %s, which this check does not read" % (
                    path, words[1], " ".join(words[2:])))
            options.setdefault(words[1], set()).add(option)


def read_spacing_rules(path):
    """Width, plain SPACING statements and PARALLELRUNLENGTH table of every routing
    layer of the technology LEF, in um."""
    rules = {}
    stream = Stream(path)
    while True:
        token = stream.next()
        if token is None:
            return rules
        if token != "LAYER":
            continue
        name = stream.next()
        if stream.peek() == ";":
            continue
        layer = {"type": None, "width": None, "spacing": [], "table": None}
        where = "%s: LAYER %s" % (path, name)
        while True:
            word = stream.next()
            if word is None:
                raise ReadError("%s is not closed" % where)
            if word == "END":
                stream.next()
                break
            words = stream.statement(word)
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and layer["width"] is None:
                layer["width"] = number(words[1], where)
            elif words[0] == "SPACING" and len(words) == 2:
                layer["spacing"].append((number(words[1], where), None))
            elif words[0] == "SPACING" and len(words) == 5 and words[2] == "RANGE":
                layer["spacing"].append((number(words[1], where), (number(words[3], where), number(words[4], where))))
            elif words[0] == "SPACINGTABLE":
                layer["table"] = spacing_table(words, where)
        if layer["type"] == "ROUTING":
            rules[name] = layer


def spacing_table(words, where):
    """Run lengths and (width, spacings) rows of a PARALLELRUNLENGTH table."""
    if len(words) < 2 or words[1] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
        raise ReadError("%s: SPACINGTABLE %s is not read by this check" % (where, " ".join(words[1:3])))
    first = words.index("WIDTH")
    lengths = [number(value, where) for value in words[2:first]]
    rows = []
    for start in range(first, len(words), len(lengths) + 2):
        row = words[start:start + len(lengths) + 2]
        if len(row) != len(lengths) + 2 or row[0] != "WIDTH":
            raise ReadError("%s: SPACINGTABLE row %s does not match its %d run lengths" % (
                where, " ".join(row), len(lengths)))
        rows.append((number(row[1], where), [number(value, where) for value in row[2:]]))
    if not lengths or not rows:
        raise ReadError("%s: empty SPACINGTABLE" % where)
    return lengths, rows


def required_spacing(layer, width, run):
    """Spacing in um that a layer asks next to metal of this width (the wider of the
    two) over this parallel run. A table row or column applies once width or run
    exceeds its value, as OpenROAD reads it, and the first always."""
    spacing = Decimal(0)
    for value, limits in layer["spacing"]:
        if limits is None or limits[0] <= width <= limits[1]:
            spacing = max(spacing, value)
    if layer["table"] is not None:
        lengths, rows = layer["table"]
        column = max(i for i, length in enumerate(lengths) if i == 0 or run > length)
        row = max(i for i, (limit, _) in enumerate(rows) if i == 0 or width > limit)
        spacing = max(spacing, rows[row][1][column])
    return spacing


def gap_and_run(box, other):
    """Gaps in x and y between two rectangles, and the length over which they face
    each other (negative when they only meet at a corner)."""
    dx = max(0, other[0] - box[2], box[0] - other[2])
    dy = max(0, other[1] - box[3], box[1] - other[3])
    run = max(min(box[2], other[2]) - max(box[0], other[0]), min(box[3], other[3]) - max(box[1], other[1]))
    return dx, dy, run


class Cover:
    """The abstract's rectangles on one layer, filed in a coarse grid. An entry is
    the rectangle itself or a tuple that starts with it."""

    def __init__(self):
        self.cells = {}
        self.count = 0

    def add(self, box, entry=None):
        self.count += 1
        for i in range(box[0] // GRID, box[2] // GRID + 1):
            for j in range(box[1] // GRID, box[3] // GRID + 1):
                self.cells.setdefault((i, j), []).append(box if entry is None else entry)

    def candidates(self, box):
        found = []
        seen = set()
        for i in range(box[0] // GRID, box[2] // GRID + 1):
            for j in range(box[1] // GRID, box[3] // GRID + 1):
                for other in self.cells.get((i, j), ()):
                    if other not in seen:
                        seen.add(other)
                        found.append(other)
        return found


def inside(box, other):
    return other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]


def uncovered(box, rects):
    """Parts of box that no rectangle of rects covers."""
    left = [box]
    for rect in rects:
        pieces = []
        for part in left:
            if rect[0] >= part[2] or rect[2] <= part[0] or rect[1] >= part[3] or rect[3] <= part[1]:
                pieces.append(part)
                continue
            x1, y1 = max(part[0], rect[0]), max(part[1], rect[1])
            x2, y2 = min(part[2], rect[2]), min(part[3], rect[3])
            for piece in ((part[0], part[1], part[2], y1), (part[0], y2, part[2], part[3]),
                          (part[0], y1, x1, y2), (x2, y1, part[2], y2)):
                if piece[2] > piece[0] and piece[3] > piece[1]:
                    pieces.append(piece)
        left = pieces
        if not left:
            break
    return left


def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def block_shapes(block):
    """Routed shapes of the block as (layer, owner, box): wires and special wires
    with their vias' metal, then the routing-layer pins and obstructions of every
    placed cell and macro."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for layer, box in via_boxes(via, x, y):
                        yield layer, name, box
                else:
                    yield sbox.getTechLayer().getName(), name, (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for layer, box in via_boxes(via, x, y):
                        yield layer, name, box
                else:
                    yield shape.getTechLayer().getName(), name, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    # Cell geometry once per master, then placed
    masters = {}
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        master = inst.getMaster()
        shapes = masters.get(master.getName())
        if shapes is None:
            shapes = []
            for box in master.getObstructions():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), None, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            shapes.append((layer.getName(), mterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            masters[master.getName()] = shapes
        transform = inst.getTransform()
        rotate = ORIENTS[transform.getOrient()]
        dx, dy = transform.getOffset()
        for layer, terminal, box in shapes:
            x1, y1 = rotate(box[0], box[1])
            x2, y2 = rotate(box[2], box[3])
            owner = "%s/%s" % (inst.getName(), terminal) if terminal else "%s (obstruction)" % inst.getName()
            iterm = inst.findITerm(terminal) if terminal else None
            if iterm is not None and iterm.getNet() is not None:
                owner = iterm.getNet().getName()
            yield layer, owner, (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def to_dbu(value, dbu):
    return int((value * dbu).to_integral_value())


def microns(value, dbu):
    return "{:f}".format((Decimal(value) / dbu).normalize())


def main():
    parser = argparse.ArgumentParser(description="The abstract LEF must read cleanly, block every routed shape and keep its clearances.")
    parser.add_argument("odb")
    parser.add_argument("lef")
    parser.add_argument("--tech", default=TECH_LEF)
    parser.add_argument("--macro", help="macro to check when the LEF holds several")
    parser.add_argument("--reserved", default="M7", help="layer with reserved tracks")
    parser.add_argument("--every", type=int, default=4, help="one reserved track in this many")
    parser.add_argument("--show", type=int, default=10, help="faulty shapes listed at most per layer")
    args = parser.parse_args()

    try:
        name, macro, _ = read_macro(args.lef, args.macro)
        named_layers, obs_options = lef_layers(args.lef)
        spacing_rules = read_spacing_rules(args.tech)
        track_grid, _ = read_tech(args.tech, args.reserved)
        if not all(key in track_grid for key in ("PITCH", "WIDTH")):
            raise ReadError("no %s pitch or width in %s" % (args.reserved, args.tech))
    except ReadError as error:
        print("FAIL: %s" % error)
        return 2
    if not os.path.isfile(args.odb):
        print("FAIL: no database %s" % args.odb)
        return 2
    faults = read_in_fresh_session(args.tech, args.lef, name)
    if not macro["shapes"]:
        faults.append("MACRO %s has no RECT in %s" % (name, args.lef))

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    die = block.getDieArea()
    die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

    # Layers: routing and cut alone
    for layer_name in sorted(named_layers):
        layer = tech.findLayer(layer_name)
        if layer is None:
            faults.append("LAYER %s is not a layer of the technology" % layer_name)
        elif layer.getType() not in ("ROUTING", "CUT"):
            faults.append("LAYER %s is of type %s" % (layer_name, layer.getType()))

    # Spacing rules in database units: next to metal of a width over a run, and
    # what an obstruction asks by its DESIGNRULEWIDTH or SPACING
    def spacing(layer, width, run):
        return to_dbu(required_spacing(spacing_rules[layer], Decimal(width) / dbu, Decimal(run) / dbu), dbu)

    obs_rule = {}
    for layer, options in sorted(obs_options.items()):
        if len(options) > 1:
            faults.append("the OBS statements of %s differ in DESIGNRULEWIDTH or SPACING (%s)" % (
                layer, ", ".join(sorted(" ".join(str(v) for v in option) if option else "neither" for option in options))))
        option = next(iter(options))
        if option is not None:
            obs_rule[layer] = (option[0], to_dbu(option[1], dbu))
    reach = {layer: to_dbu(required_spacing(rules, Decimal(10 ** 6), Decimal(10 ** 6)), dbu)
             for layer, rules in spacing_rules.items()}
    for layer, option in obs_rule.items():
        if option[0] == "SPACING" and layer in reach:
            reach[layer] = max(reach[layer], option[1])

    # The abstract's rectangles in database units, in the block's coordinates
    origin = macro["origin"]
    covers = {}
    obstructions = {}
    sized = {}
    halos = {}
    counts = {}
    signal_pins = []
    for owner, layer, values in macro["shapes"]:
        if layer == "VIA":
            faults.append("%s places a via (%s), which this check does not expand" % (owner, " ".join(values)))
            continue
        box = [(value + shift) * dbu for value, shift in zip(values, (origin[0], origin[1]) * 2)]
        if any(value != value.to_integral_value() for value in box):
            faults.append("%s %s rectangle %s is off the database grid" % (owner, layer, " ".join(str(v) for v in values)))
            continue
        box = tuple(int(value) for value in box)
        kind = "OBS" if owner == "OBS" else "PIN"
        counts[(layer, kind)] = counts.get((layer, kind), 0) + 1
        covers.setdefault(layer, Cover()).add(box)
        if layer not in spacing_rules:
            continue
        width, fixed = min(box[2] - box[0], box[3] - box[1]), None
        if kind == "OBS":
            obstructions.setdefault(layer, Cover()).add(box)
            option = obs_rule.get(layer)
            if option is not None and option[0] == "DESIGNRULEWIDTH":
                width = option[1]
            elif option is not None:
                fixed = option[1]
        sized.setdefault(layer, Cover()).add(box, (box, owner, width, fixed))
        if kind == "PIN" and macro["pins"][owner[4:]]["use"] not in ("POWER", "GROUND"):
            signal_pins.append((layer, owner, box))
        # A pin's own wire may run inside the spacing kept clear around it
        if kind == "PIN":
            bterm = block.findBTerm(owner[4:])
            net = bterm.getNet().getName() if bterm is not None and bterm.getNet() is not None else owner[4:]
            clear = spacing(layer, width, max(box[2] - box[0], box[3] - box[1]))
            halos.setdefault((layer, net), []).append((box[0] - clear, box[1] - clear, box[2] + clear, box[3] + clear))
    print("abstract: MACRO %s, %s" % (name, ", ".join(
        "%s %d OBS %d PIN" % (layer, counts.get((layer, "OBS"), 0), counts.get((layer, "PIN"), 0))
        for layer in sorted({key[0] for key in counts}, key=lambda n: tech.findLayer(n).getNumber()
                            if tech.findLayer(n) else 0))))
    print("abstract: OBS rule widths %s" % (", ".join(
        "%s %s %s" % (layer, option[0], microns(option[1], dbu)) for layer, option in sorted(obs_rule.items()))
        or "none"))

    # Wires that the chip may run: a minimum-width wire on every reserved track
    # from edge to edge, and one from the die edge along each signal pin
    wires = []
    pitch = to_dbu(track_grid["PITCH"], dbu)
    half = to_dbu(track_grid["WIDTH"], dbu) // 2
    offset = to_dbu(track_grid.get("OFFSET", track_grid["PITCH"] / 2), dbu)
    x = die[0] + offset
    while x < die[2]:
        wires.append((args.reserved, (x - half, die[1], x + half, die[3]), None,
                      "the wire on reserved track %d at x = %s um" % (len(wires), microns(x, dbu))))
        x += args.every * pitch
    tracks = len(wires)
    for layer, owner, box in signal_pins:
        if tech.findLayer(layer).getDirection() == "HORIZONTAL":
            wire = (die[0], box[1], box[2], box[3]) if box[0] - die[0] <= die[2] - box[2] else (box[0], box[1], die[2], box[3])
        else:
            wire = (box[0], die[1], box[2], box[3]) if box[1] - die[1] <= die[3] - box[3] else (box[0], box[1], box[2], die[3])
        wires.append((layer, wire, owner, "the way in to %s" % owner))

    # Every obstruction and pin as far from those wires as the rules ask
    tight = {}
    for layer, wire, own, label in wires:
        if layer not in sized:
            continue
        wire_width = min(wire[2] - wire[0], wire[3] - wire[1])
        query = (wire[0] - reach[layer], wire[1] - reach[layer], wire[2] + reach[layer], wire[3] + reach[layer])
        for box, owner, width, fixed in sized[layer].candidates(query):
            if owner == own:
                continue
            dx, dy, run = gap_and_run(wire, box)
            # Euclidean, as the technology's CLEARANCEMEASURE
            need = fixed if fixed is not None else spacing(layer, max(width, wire_width), run)
            if dx * dx + dy * dy >= need * need:
                continue
            tight[layer] = tight.get(layer, 0) + 1
            if tight[layer] <= args.show:
                where = "overlaps" if dx == dy == 0 else "is %s um from" % microns(round((dx * dx + dy * dy) ** 0.5), dbu)
                print("FAIL: %s %s rectangle %s um %s %s, where the rule asks %s um (width %s, run %s)" % (
                    layer, owner, " ".join(microns(value, dbu) for value in box), where, label,
                    microns(need, dbu), microns(max(width, wire_width), dbu), microns(run, dbu)))
    print("clearance: %d reserved %s tracks and %d ways in to signal pins checked against the spacing rules" % (
        tracks, args.reserved, len(wires) - tracks))

    # Every routed shape under an obstruction or a pin of its layer. Where the
    # obstructions carry a DESIGNRULEWIDTH or SPACING, a wider shape must also lie
    # so far inside them that a wire they let pass keeps the spacing it asks.
    checked = {}
    missing = {}
    exposed = {}
    wider = {}
    extra = {}
    by_halo = 0
    for layer, owner, box in block_shapes(block):
        checked[layer] = checked.get(layer, 0) + 1
        cover = covers.get(layer)
        rects = cover.candidates(box) if cover else []
        if layer in obs_rule:
            width = min(box[2] - box[0], box[3] - box[1])
            if (layer, width) not in extra:
                option = obs_rule[layer]
                claimed = spacing(layer, option[1], 10 ** 9) if option[0] == "DESIGNRULEWIDTH" else option[1]
                extra[(layer, width)] = spacing(layer, width, 10 ** 9) - claimed
            margin = extra[(layer, width)]
            if margin > 0:
                wider[layer] = wider.get(layer, 0) + 1
                grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
                open_part = uncovered(grown, obstructions[layer].candidates(grown) + halos.get((layer, owner), []))
                if open_part:
                    exposed[layer] = exposed.get(layer, 0) + 1
                    if exposed[layer] <= args.show:
                        print("FAIL: %s %s rectangle %s um is %s um wide and asks %s um more than the OBS %s %s,"
                              " but open space lies that near it (at %s %s um)" % (
                                  layer, owner, " ".join(microns(value, dbu) for value in box), microns(width, dbu),
                                  microns(margin, dbu), obs_rule[layer][0], microns(obs_rule[layer][1], dbu),
                                  microns(open_part[0][0], dbu), microns(open_part[0][1], dbu)))
        if any(inside(box, rect) for rect in rects):
            continue
        left = uncovered(box, rects)
        if not left:
            continue
        left = uncovered(box, rects + halos.get((layer, owner), []))
        if not left:
            by_halo += 1
            continue
        missing[layer] = missing.get(layer, 0) + 1
        if missing[layer] <= args.show:
            print("FAIL: %s %s rectangle %s um is not under an obstruction or pin (%s uncovered)" % (
                layer, owner, " ".join(str(Decimal(value) / dbu) for value in box),
                " ".join(str(Decimal(value) / dbu) for value in left[0])))
    print("block: %s" % ", ".join("%s %d" % (layer, checked[layer]) for layer in
                                  sorted(checked, key=lambda n: tech.findLayer(n).getNumber())))
    print("block: %d shapes of a pin's own net lie in the spacing kept clear around the pin" % by_halo)
    print("block: shapes that ask more spacing than their layer's OBS rule: %s" % (", ".join(
        "%s %d" % (layer, wider.get(layer, 0)) for layer in sorted(obs_rule, key=lambda n: tech.findLayer(n).getNumber()))))

    if not checked:
        faults.append("no routed shape read from %s" % args.odb)
    for layer in sorted(checked, key=lambda n: tech.findLayer(n).getNumber()):
        if layer not in covers:
            faults.append("no OBS or PIN rectangle on %s, where the block has %d shapes" % (layer, checked[layer]))
    for layer in sorted(missing, key=lambda n: tech.findLayer(n).getNumber()):
        faults.append("%d shapes on %s are not under an obstruction or pin" % (missing[layer], layer))
    for layer in sorted(tight, key=lambda n: tech.findLayer(n).getNumber()):
        faults.append("%d clearances on %s to a reserved track or a pin's way in are narrower than the rule asks" % (
            tight[layer], layer))
    for layer in sorted(exposed, key=lambda n: tech.findLayer(n).getNumber()):
        faults.append("%d shapes on %s are wider than the OBS %s and too near open space" % (
            exposed[layer], layer, obs_rule[layer][0]))
    for fault in faults:
        print("FAIL: %s" % fault)
    if faults:
        return 1
    print("PASS: the abstract reads cleanly, has routing and cut layers alone, blocks all %d shapes of the block,"
          " and keeps the reserved tracks and the pins' ways in as clear as the rules ask" % sum(checked.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
