#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of the block, with the kit's layer names."""
import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def kit_layer_names(platform):
    names = {}
    path = os.path.join(platform, "KLayout", "asap7.lyp")
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.*\S)", entry.findtext("name", ""))
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label.group(1)

    # The technology's layer map names a few layers that the properties leave out (DIEAREA)
    technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        return None, "cannot read %s (%s)" % (path, str(error).splitlines()[0])
    top = layout.cell(top_name) if layout.has_cell(top_name) else None
    if top is None:
        return None, "%s has no cell %s" % (path, top_name)
    return (layout, top), None


def region(side, key, store):
    layout, top = side
    index = layout.find_layer(kdb.LayerInfo(*key))
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index), store)


def texts(side, key):
    """Labels of the flattened top cell as a multiset of (string, x, y)."""
    layout, top = side
    found = collections.Counter()
    index = layout.find_layer(kdb.LayerInfo(*key))
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def allowed_layers(words, names):
    """Turns M6, "M6 drawing", 60 or 60/0 into a test on layer/datatype pairs."""
    keys = set()
    numbers = set()
    for word in words:
        pair = re.fullmatch(r"(\d+)(?:/(\d+))?", word)
        if pair and pair.group(2) is None:
            numbers.add(int(pair.group(1)))
        elif pair:
            keys.add((int(pair.group(1)), int(pair.group(2))))
        else:
            named = {key for key, name in names.items() if word.lower() in (name.lower(), name.split()[0].lower())}
            if not named:
                raise ValueError("no kit layer is called %s" % word)
            keys |= named
    return lambda key: key in keys or key[0] in numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("top")
    parser.add_argument("--allowed", nargs="+", metavar="LAYER",
                        help="layers that may differ, by name (M6, \"M6 drawing\") or number (60, 60/0)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    start = time.time()

    names = kit_layer_names(args.platform)
    try:
        allowed = allowed_layers(args.allowed, names) if args.allowed else None
    except ValueError as error:
        print("FAIL: %s" % error)
        return 1

    # Both files and their top cell
    sides = []
    for path in (args.base, args.eco):
        side, problem = read_layout(path, args.top)
        if problem:
            print("FAIL: " + problem)
            return 1
        sides.append(side)
    base, eco = sides
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        print("FAIL: database units differ (%g and %g um)" % (base[0].dbu, eco[0].dbu))
        return 1
    dbu = base[0].dbu

    keys = set()
    for layout, _ in sides:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # One hierarchical XOR per layer. The store keeps the hierarchy of both files
    # for every layer, because building it again took 2 s a layer.
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    print("MASK_DIFF %s against %s, top cell %s, %d layers, %d threads"
          % (args.base, args.eco, args.top, len(keys), args.threads))
    print("%-9s %-16s %10s %14s" % ("layer", "name", "shapes", "area um2"))
    differing = []
    for key in sorted(keys):
        difference = region(base, key, store) ^ region(eco, key, store)
        shapes = difference.count()
        area = difference.area() * dbu * dbu
        base_texts = texts(base, key)
        eco_texts = texts(eco, key)
        shapes += sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        name = names.get(key, "-")
        print("%-9s %-16s %10d %14.4f" % ("%d/%d" % key, name, shapes, area))
        if shapes:
            differing.append((key, name, shapes, area))
    print("MASK_DIFF %d of %d layers differ, %.1f s, peak memory %.0f MB"
          % (len(differing), len(keys), time.time() - start,
             resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024))

    if allowed is None:
        return 0
    failures = ["%d/%d %s differs outside the allowed layers (%d shapes, %.4f um2)" % (key + (name, shapes, area))
                for key, name, shapes, area in differing if not allowed(key)]
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS: only the allowed layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
