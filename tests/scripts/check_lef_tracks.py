#!/usr/bin/env python3
"""Reserved M7 tracks in the block's abstract LEF must be free from edge to edge.

    tests/scripts/check_lef_tracks.py BLOCK.lef [--tech TECH.lef] [--pitch UM --offset UM --width UM --spacing UM]
        [--supply VDD --supply VSS --supply-layer M9]

Exit status 0 when every reserved track is free (and each named supply is a PIN
with ports on the supply layer alone), 1 when not, 2 when an input can't be read.
"""

import argparse
import decimal
import os
import re
import sys

from decimal import Decimal

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
TOKEN = re.compile(r'"[^"]*"|"[^"]*$|#.*|;|[^\s;"#]+')


class ReadError(Exception):
    pass


class Stream:
    """LEF tokens of one file, with one token of look-ahead."""

    def __init__(self, path):
        try:
            self.handle = open(path)
        except OSError as error:
            raise ReadError("cannot open %s (%s)" % (path, error.strerror))
        self.path = path
        self.tokens = self.read()
        self.ahead = None

    def read(self):
        quoted = None
        with self.handle:
            for line in self.handle:
                if quoted is not None:
                    close = line.find('"')
                    if close < 0:
                        quoted += line
                        continue
                    yield quoted + line[:close + 1]
                    quoted = None
                    line = line[close + 1:]
                for token in TOKEN.findall(line):
                    if token.startswith("#"):
                        break
                    if token.startswith('"') and (len(token) == 1 or not token.endswith('"')):
                        quoted = token
                    else:
                        yield token
        if quoted is not None:
            raise ReadError("%s ends inside a quoted string" % self.path)

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.tokens, None)
        return self.ahead

    def next(self):
        token = self.peek()
        self.ahead = None
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token is None:
                raise ReadError("%s ends inside a statement" % self.path)
            if token == ";":
                return words
            words.append(token)


def number(text, where):
    try:
        return Decimal(text)
    except decimal.InvalidOperation:
        raise ReadError("%s: %r is not a number" % (where, text))


def read_tech(path, layer):
    """Pitch, offset, width and spacing of one routing layer in um, and the fixed vias."""
    found = None
    vias = {}
    stream = Stream(path)
    while True:
        token = stream.next()
        if token is None:
            break
        if token == "LAYER" and found is None and stream.peek() == layer:
            stream.next()
            found = {}
            while True:
                word = stream.next()
                if word is None:
                    raise ReadError("%s: LAYER %s is not closed" % (path, layer))
                if word == "END":
                    stream.next()
                    break
                words = stream.statement(word)
                if words[0] in ("PITCH", "OFFSET", "WIDTH", "SPACING") and len(words) >= 2 and words[0] not in found:
                    found[words[0]] = number(words[1], "%s %s" % (layer, words[0]))
        elif token == "VIA":
            read_via(stream, vias)
    return found or {}, vias


def read_via(stream, vias):
    """A fixed via's shapes by layer. A generated via is known by name only."""
    name = stream.next()
    if stream.peek() == ";":
        stream.next()
        return
    shapes = []
    layer = None
    generated = False
    while True:
        word = stream.next()
        if word is None:
            raise ReadError("%s: via %s is not closed" % (stream.path, name))
        if word.upper() == "DEFAULT":
            continue
        if word == "END":
            stream.next()
            break
        words = stream.statement(word)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            shapes.append((layer, [number(v, "via %s" % name) for v in values[:4]]))
        elif words[0] in ("VIARULE", "POLYGON"):
            generated = True
    vias[name] = None if generated else shapes


def read_macro(path, wanted):
    """Size, origin and every shape of one macro, with the via definitions of the file."""
    macros = {}
    vias = {}
    stream = Stream(path)
    while True:
        token = stream.next()
        if token is None:
            break
        if token == "VIA":
            read_via(stream, vias)
        elif token == "MACRO":
            name = stream.next()
            macros[name] = read_macro_body(stream, name)
    if not macros:
        raise ReadError("%s holds no MACRO" % path)
    if wanted is None:
        if len(macros) > 1:
            raise ReadError("%s holds %d macros, name one with --macro" % (path, len(macros)))
        wanted = next(iter(macros))
    if wanted not in macros:
        raise ReadError("%s has no MACRO %s" % (path, wanted))
    macro = macros[wanted]
    if macro["size"] is None:
        raise ReadError("MACRO %s has no SIZE" % wanted)
    return wanted, macro, vias


def read_macro_body(stream, name):
    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "shapes": [], "pins": {}}
    where = "MACRO %s" % name
    section = None
    pin = None
    layer = None
    while True:
        token = stream.next()
        if token is None:
            raise ReadError("%s is not closed" % where)
        if token == "END":
            if section == "PORT":
                section = "PIN"
                continue
            if section == "OBS":
                section = None
                continue
            closing = stream.next()
            if section == "PIN" and closing == pin:
                section = None
                continue
            if section is None and closing == name:
                return macro
            raise ReadError("%s: unexpected END %s" % (where, closing))
        if token == "PIN":
            pin = stream.next()
            section = "PIN"
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "ports": 0}
            continue
        if token in ("PORT", "OBS"):
            if token == "PORT":
                macro["pins"][pin]["ports"] += 1
            section = token
            layer = None
            continue
        words = stream.statement(token)
        if words[0] == "SIZE" and len(words) == 4:
            macro["size"] = (number(words[1], where), number(words[3], where))
        elif words[0] == "ORIGIN" and len(words) == 3:
            macro["origin"] = (number(words[1], where), number(words[2], where))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("USE", "DIRECTION") and section == "PIN" and len(words) > 1:
            macro["pins"][pin][words[0].lower()] = words[1]
        elif words[0] in ("RECT", "POLYGON", "VIA") and section in ("PORT", "OBS"):
            owner = "OBS" if section == "OBS" else "PIN %s" % pin
            values = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            if words[0] == "VIA":
                macro["shapes"].append((owner, "VIA", values))
                continue
            points = [number(v, where) for v in values]
            if len(points) < 4 or len(points) % 2:
                raise ReadError("%s: malformed %s in %s" % (where, words[0], owner))
            xs, ys = points[0::2], points[1::2]
            macro["shapes"].append((owner, layer, [min(xs), min(ys), max(xs), max(ys)]))


def pin_summary(macro, supplies, supply_layer):
    """Signal pins by side and layer, and the faults of the named supply pins."""
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    right, top = left + macro["size"][0], bottom + macro["size"][1]
    boxes = {}
    for owner, layer, values in macro["shapes"]:
        if owner.startswith("PIN ") and layer != "VIA":
            boxes.setdefault(owner[4:], []).append((layer, values))
    sides = {}
    faults = []
    for name, pin in sorted(macro["pins"].items()):
        shapes = boxes.get(name, [])
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not shapes:
            faults.append("PIN %s has no shape" % name)
            continue
        layer, box = shapes[0]
        if box[0] <= left:
            side = "W"
        elif box[2] >= right:
            side = "E"
        elif box[1] <= bottom:
            side = "S"
        elif box[3] >= top:
            side = "N"
        else:
            side = "inside"
        key = "%s %s" % (side, "/".join(sorted({shape[0] for shape in shapes})))
        sides[key] = sides.get(key, 0) + 1
    for name in supplies:
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append("no PIN %s" % name)
            continue
        layers = {shape[0] for shape in boxes.get(name, [])}
        if pin["use"] not in ("POWER", "GROUND"):
            faults.append("PIN %s has USE %s" % (name, pin["use"]))
        if layers != {supply_layer}:
            faults.append("PIN %s has ports on %s, not on %s alone" % (
                name, " ".join(sorted(layers)) or "no layer", supply_layer))
    counts = ", ".join("%s %d" % (key, count) for key, count in sorted(sides.items()))
    supply_counts = ", ".join("%s %d rectangles" % (name, len(boxes.get(name, []))) for name in supplies)
    return counts, supply_counts, faults


def main():
    parser = argparse.ArgumentParser(description="Reserved M7 tracks must be free in the abstract LEF.")
    parser.add_argument("lef")
    parser.add_argument("--tech", default=TECH_LEF, help="technology LEF for the track grid")
    parser.add_argument("--macro", help="macro to check when the LEF holds several")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=4, help="one reserved track in this many")
    parser.add_argument("--pitch", type=Decimal)
    parser.add_argument("--offset", type=Decimal)
    parser.add_argument("--width", type=Decimal)
    parser.add_argument("--spacing", type=Decimal)
    parser.add_argument("--supply", action="append", default=[], help="supply PIN that must be on --supply-layer")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    try:
        tech, vias = read_tech(args.tech, args.layer) if args.tech else ({}, {})
        pitch = args.pitch if args.pitch is not None else tech.get("PITCH")
        width = args.width if args.width is not None else tech.get("WIDTH")
        spacing = args.spacing if args.spacing is not None else tech.get("SPACING")
        if pitch is None or width is None or spacing is None:
            raise ReadError("no %s pitch, width or spacing in %s or on the command line" % (args.layer, args.tech))
        # A LEF layer without OFFSET has its first track half a pitch in
        offset = args.offset if args.offset is not None else tech.get("OFFSET", pitch / 2)
        name, macro, macro_vias = read_macro(args.lef, args.macro)
        vias.update(macro_vias)
    except ReadError as error:
        print("FAIL: %s" % error)
        return 2

    # Track grid in the macro's own coordinates, which start at minus ORIGIN
    left = -macro["origin"][0]
    right = left + macro["size"][0]
    first = left + offset
    step = args.every * pitch
    tracks = 0
    while first + tracks * step < right:
        tracks += 1
    if tracks == 0:
        print("FAIL: MACRO %s is too narrow for a reserved track" % name)
        return 2

    # A shape must keep the layer's spacing from the wire on a reserved track
    reach = width / 2 + spacing
    shapes = []
    try:
        for owner, layer, values in macro["shapes"]:
            if layer != "VIA":
                if layer == args.layer:
                    shapes.append((owner, values))
                continue
            via = vias.get(values[2]) if len(values) == 3 else None
            if via is None:
                raise ReadError("%s places via %s, whose shapes are unknown" % (owner, " ".join(values)))
            x, y = number(values[0], owner), number(values[1], owner)
            for via_layer, box in via:
                if via_layer == args.layer:
                    shapes.append((owner, [x + box[0], y + box[1], x + box[2], y + box[3]]))
    except ReadError as error:
        print("FAIL: %s" % error)
        return 2

    offending = 0
    counts = {"OBS": 0, "PIN": 0}
    for owner, box in shapes:
        counts["OBS" if owner == "OBS" else "PIN"] += 1
        low = max(0, int((box[0] - reach - first) // step))
        high = min(tracks - 1, int((box[2] + reach - first) // step) + 1)
        hits = []
        for track in range(low, high + 1):
            x = first + track * step
            if box[0] < x + reach and box[2] > x - reach:
                hits.append((track, x, max(box[0] - (x + width / 2), (x - width / 2) - box[2])))
        if not hits:
            continue
        offending += 1
        shape = "%s %s rectangle %s" % (owner, args.layer, " ".join(str(v) for v in box))
        if len(hits) > 1:
            print("FAIL: %s covers %d reserved tracks, %d to %d (x = %s to %s um)" % (
                shape, len(hits), hits[0][0], hits[-1][0], hits[0][1].normalize(), hits[-1][1].normalize()))
            continue
        track, x, gap = hits[0]
        if gap < 0:
            where = "covers"
        elif gap == 0:
            where = "touches the wire on"
        else:
            where = "lies %s um from the wire on" % gap.normalize()
        print("FAIL: %s %s reserved track %d at x = %s um" % (shape, where, track, x.normalize()))

    sides, supply_counts, faults = pin_summary(macro, args.supply, args.supply_layer)
    print("lef_pins: %d pins; signal pins by side and layer: %s" % (len(macro["pins"]), sides))
    if args.supply:
        print("lef_pins: supplies on %s: %s" % (args.supply_layer, supply_counts))
    for fault in faults:
        print("FAIL: %s" % fault)
    obstructions = {}
    for owner, layer, values in macro["shapes"]:
        if owner == "OBS":
            obstructions[layer] = obstructions.get(layer, 0) + 1
    print("lef_obs: %s" % ", ".join("%s %d" % item for item in sorted(obstructions.items())))

    print("lef_tracks: MACRO %s, %d reserved %s tracks (pitch %s, offset %s, every %d), %d OBS and %d PIN rectangles on %s" % (
        name, tracks, args.layer, pitch, offset, args.every, counts["OBS"], counts["PIN"], args.layer))
    if offending:
        print("FAIL: %d %s rectangles lie on reserved tracks" % (offending, args.layer))
        return 1
    if faults:
        return 1
    print("PASS: every reserved %s track is free from edge to edge" % args.layer)
    return 0


if __name__ == "__main__":
    sys.exit(main())
