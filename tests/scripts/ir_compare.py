#!/usr/bin/env python3
"""Static IR drop of two sign-off runs, compared by place and by the power drawn there.

    python3 tests/scripts/ir_compare.py maps BEFORE AFTER [--grid UM] [--rows N]
    python3 tests/scripts/ir_compare.py spot BEFORE AFTER --at X Y [--radius UM] [--rows N]
    openroad -python -exit tests/scripts/ir_compare.py grid BEFORE.odb AFTER.odb --at X Y [--radius UM] [--nets NET ...]

BEFORE and AFTER are sign-off folders of the block (signoff/croaker_wge of a build), or
for grid the two blocks' databases.
"""

import argparse
import collections
import csv
import math
import os
import re
import sys

NETS = ("VDD", "VSS")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')


def plain(name):
    return name.replace("\\", "")


# Sign-off outputs

def solver_setup(folder):
    """Power per instance and supply voltage, as the IR script handed them to the solver."""
    watts = {}
    volts = None
    with open(os.path.join(folder, "ir", "VDD.tcl")) as handle:
        for line in handle:
            if line.startswith("set ::so::watts "):
                items = QUOTED.findall(line)
                watts = {plain(items[i]): float(items[i + 1]) for i in range(0, len(items), 2)}
            elif line.startswith("set ::so::volts "):
                volts = float(QUOTED.findall(line)[0])
    if not watts or volts is None:
        sys.exit("%s: no power list or voltage in ir/VDD.tcl" % folder)
    return watts, volts


def cell_types(folder):
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        return {row["instance"]: row["cell"] for row in csv.DictReader(handle, delimiter="\t")}


def drops(folder, net, volts):
    """Every node of the voltage map as (instance, layer, x, y, drop in V)."""
    nodes = []
    with open(os.path.join(folder, "ir", net + ".voltage.csv")) as handle:
        reader = csv.reader(handle)
        next(reader)
        for instance, _, layer, x, y, voltage in reader:
            voltage = float(voltage)
            drop = volts - voltage if net != "VSS" else voltage
            nodes.append((plain(instance), layer, float(x), float(y), drop))
    return nodes


def places(nodes):
    """Each instance at the mean of its supply nodes."""
    sums = {}
    for instance, _, x, y, _ in nodes:
        total = sums.setdefault(instance, [0.0, 0.0, 0])
        total[0] += x
        total[1] += y
        total[2] += 1
    return {name: (sx / count, sy / count) for name, (sx, sy, count) in sums.items()}


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.watts, self.volts = solver_setup(folder)
        self.cells = cell_types(folder)
        self.nodes = {net: drops(folder, net, self.volts) for net in NETS}
        self.places = places(self.nodes["VDD"])
        self.worst_pin = {}
        for net in NETS:
            worst = self.worst_pin.setdefault(net, {})
            for instance, _, _, _, drop in self.nodes[net]:
                if drop > worst.get(instance, -1.0):
                    worst[instance] = drop


def cell_of(runs, name):
    kinds = sorted({run.cells.get(name, "-") for run in runs})
    return "/".join(kinds)


# Drop maps by region

def region_table(run, grid):
    regions = collections.defaultdict(lambda: {"VDD": 0.0, "VSS": 0.0, "watts": 0.0, "cells": 0})
    for net in NETS:
        for _, _, x, y, drop in run.nodes[net]:
            region = regions[(int(x // grid), int(y // grid))]
            region[net] = max(region[net], drop)
    for name, watts in run.watts.items():
        if name not in run.places:
            continue
        x, y = run.places[name]
        region = regions[(int(x // grid), int(y // grid))]
        region["watts"] += watts
        region["cells"] += 1
    return regions


def show_maps(before, after, grid, rows):
    print("total power fed to the solver: %.3f mW before, %.3f mW after, at %.2f V"
          % (1e3 * sum(before.watts.values()), 1e3 * sum(after.watts.values()), after.volts))
    unplaced = [name for name in after.watts if name not in after.places]
    if unplaced:
        print("after: %d powered instances have no node in the voltage map, left out of the regions" % len(unplaced))

    print("\nworst node per net")
    for net in NETS:
        for label, run in (("before", before), ("after", after)):
            instance, layer, x, y, drop = max(run.nodes[net], key=lambda node: node[4])
            print("  %-3s %-6s %6.3f mV (%.2f%%) %s %s x %.3f y %.3f (%s)"
                  % (net, label, 1e3 * drop, 100 * drop / run.volts, layer, instance, x, y, cell_of([run], instance)))

    old = region_table(before, grid)
    new = region_table(after, grid)
    keys = sorted(set(old) | set(new))
    blank = {"VDD": 0.0, "VSS": 0.0, "watts": 0.0, "cells": 0}

    def line(key):
        a = old.get(key, blank)
        b = new.get(key, blank)
        return ("  %3.0f-%-3.0f %3.0f-%-3.0f  %5.2f %5.2f  %5.2f %5.2f  %6.3f %6.3f %+6.3f  %5d %5d"
                % (key[0] * grid, (key[0] + 1) * grid, key[1] * grid, (key[1] + 1) * grid,
                   1e3 * a["VDD"], 1e3 * b["VDD"], 1e3 * a["VSS"], 1e3 * b["VSS"],
                   1e3 * a["watts"] / before.volts, 1e3 * b["watts"] / after.volts,
                   1e3 * (b["watts"] / after.volts - a["watts"] / before.volts), a["cells"], b["cells"]))

    header = ("  x (um)  y (um)     VDD max (mV) VSS max (mV)  current (mA)          instances\n"
              "                     before after before after  before  after change  before after")

    def worst(key, region):
        return max(region.get(key, blank)["VDD"], region.get(key, blank)["VSS"])

    print("\n%g um regions, by worst drop after" % grid)
    print(header)
    for key in sorted(keys, key=lambda key: -worst(key, new))[:rows]:
        print(line(key))

    print("\n%g um regions, by rise of the worst drop" % grid)
    print(header)
    for key in sorted(keys, key=lambda key: -(worst(key, new) - worst(key, old)))[:rows]:
        print(line(key))

    print("\n%g um regions, by change of current" % grid)
    print(header)
    change = {key: abs(new.get(key, blank)["watts"] - old.get(key, blank)["watts"]) for key in keys}
    for key in sorted(keys, key=lambda key: -change[key])[:rows]:
        print(line(key))

    rises = sorted(worst(key, new) - worst(key, old) for key in keys)
    print("\nregions: %d; worst drop rose in %d, fell in %d; median change %+.3f mV"
          % (len(keys), sum(1 for rise in rises if rise > 0), sum(1 for rise in rises if rise < 0),
             1e3 * rises[len(rises) // 2]))


# Instances around a spot

def show_spot(before, after, x, y, radius, rows):
    names = set()
    for run in (before, after):
        for name in run.watts:
            if name in run.places and math.dist(run.places[name], (x, y)) <= radius:
                names.add(name)
    print("instances within %.1f um of x %.3f y %.3f: %d" % (radius, x, y, len(names)))
    print("  %-58s %-22s %7s %7s %8s  %-17s %-17s %s" % (
        "instance", "cell", "uW", "uW", "change", "place before", "place after", "worst pin drop VDD/VSS mV, before; after"))

    def power(run, name):
        return 1e6 * run.watts.get(name, 0.0)

    def where(run, name):
        return "%7.3f %7.3f" % run.places[name] if name in run.places else "-"

    def pin(run, name):
        return "%.2f/%.2f" % tuple(1e3 * run.worst_pin[net].get(name, 0.0) for net in NETS)

    total = [0.0, 0.0]
    ranked = sorted(names, key=lambda name: -max(power(before, name), power(after, name)))
    for name in ranked:
        total[0] += power(before, name)
        total[1] += power(after, name)
    for name in ranked[:rows]:
        print("  %-58s %-22s %7.3f %7.3f %+8.3f  %-17s %-17s %s; %s" % (
            name, cell_of([before, after], name), power(before, name), power(after, name),
            power(after, name) - power(before, name), where(before, name), where(after, name),
            pin(before, name), pin(after, name)))
    print("  total %.3f uW before, %.3f uW after (%+.3f uW, %+.2f uA at %.2f V)"
          % (total[0], total[1], total[1] - total[0], (total[1] - total[0]) / after.volts, after.volts))

    print("\ninstances with the largest change of power in the block")
    changes = []
    for name in set(before.watts) | set(after.watts):
        changes.append((power(after, name) - power(before, name), name))
    changes.sort(key=lambda item: -abs(item[0]))
    for change, name in changes[:rows]:
        place = after.places.get(name) or before.places.get(name)
        distance = math.dist(place, (x, y)) if place else float("nan")
        print("  %-58s %-22s %7.3f %7.3f %+8.3f  %6.1f um from the spot"
              % (name, cell_of([before, after], name), power(before, name), power(after, name), change, distance))


# Supply shapes and cells, from the databases (OpenROAD's python)

def supply_shapes(block, net_name):
    """Wires as (layer, box) and vias as (via, box) of one supply net."""
    shapes = collections.Counter()
    net = block.findNet(net_name)
    if not net:
        return shapes
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                key = ("via " + via.getName(),)
            else:
                key = (box.getTechLayer().getName(),)
            shapes[key + (box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


def in_window(shape, window):
    x0, y0, x1, y1 = shape[1:]
    return x1 >= window[0] and x0 <= window[2] and y1 >= window[1] and y0 <= window[3]


def driven_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet():
            return iterm.getNet()
    return None


def net_summary(net, dbu):
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    wire = net.getWire()
    length = wire.getLength() / dbu if wire else 0.0
    return "%s, %d sinks, %.1f um of wire" % (net.getName(), len(sinks), length)


def show_grid(paths, x, y, radius, nets):
    import odb

    blocks = []
    for path in paths:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        blocks.append(db.getChip().getBlock())
    dbu = blocks[0].getDbUnitsPerMicron()
    window = [round((x - radius) * dbu), round((y - radius) * dbu), round((x + radius) * dbu), round((y + radius) * dbu)]

    print("supply shapes per net and layer (before, after, only before, only after)")
    for net in NETS:
        old, new = (supply_shapes(block, net) for block in blocks)
        for kind in sorted({shape[0] for shape in old} | {shape[0] for shape in new}):
            a = collections.Counter({s: n for s, n in old.items() if s[0] == kind})
            b = collections.Counter({s: n for s, n in new.items() if s[0] == kind})
            print("  %-3s %-28s %7d %7d %5d %5d" % (net, kind, sum(a.values()), sum(b.values()),
                                                   sum((a - b).values()), sum((b - a).values())))
        local = collections.Counter(s[0] for s in new if in_window(s, window))
        print("  %s within %.1f um of the spot, after: %s" % (net, radius, ", ".join(
            "%s %d" % item for item in sorted(local.items()))))

    print("\ncells within %.1f um of x %.3f y %.3f" % (radius, x, y))
    found = []
    for block in blocks:
        cells = {}
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMax() >= window[0] and box.xMin() <= window[2] and box.yMax() >= window[1] and box.yMin() <= window[3]:
                cells[inst.getName()] = (inst.getMaster().getName(), box.xMin() / dbu, box.yMin() / dbu)
        found.append(cells)
    old, new = found
    physical = re.compile(r"(FILLER|TAP|PHY_EDGE)")
    for label, cells in (("before", old), ("after", new)):
        kinds = collections.Counter()
        for name, (master, _, _) in cells.items():
            if physical.match(name):
                continue
            kinds["cells"] += 1
            kinds["HB cells"] += master.startswith("HB")
            kinds["hold cells"] += bool(re.search(r"(^|/)(port_)?hold\d+$", name))
            kinds["tree buffers"] += bool(re.match(r"(clkbuf_|core_clk_)", name))
            kinds["SRAM clock buffers"] += name.startswith("sram_clock_buffer_")
        print("  %-6s %s" % (label, ", ".join("%s %d" % (kind, kinds[kind]) for kind in
                                              ("cells", "tree buffers", "SRAM clock buffers", "HB cells", "hold cells"))))
    for name in sorted(set(old) | set(new)):
        a, b = old.get(name), new.get(name)
        if a == b or (physical.match(name) and (a is None or b is None)):
            continue
        state = "only after" if a is None else "only before" if b is None else "changed"
        print("  %-11s %-48s %s -> %s" % (state, name, a and "%s %.3f %.3f" % a, b and "%s %.3f %.3f" % b))

    print("\nclock nets driven from the window")
    for name in sorted(set(old) | set(new)):
        if not re.match(r"(clkbuf_|core_clk_|sram_clock_buffer_)|.*icg", name):
            continue
        for label, block in zip(("before", "after"), blocks):
            inst = block.findInst(name)
            net = driven_net(inst) if inst else None
            if net:
                print("  %-6s %-32s %s" % (label, name, net_summary(net, dbu)))
    for net_name in nets:
        for label, block in zip(("before", "after"), blocks):
            net = block.findNet(net_name)
            if not net:
                print("  %-6s %s: no such net" % (label, net_name))
                continue
            sinks = sorted("%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())
                           for iterm in net.getITerms() if iterm.isInputSignal())
            print("  %-6s %s\n           %s" % (label, net_summary(net, dbu), " ".join(sinks)))

    print("\nSRAMs")
    for inst in blocks[0].getInsts():
        if not inst.getMaster().isBlock():
            continue
        other = blocks[1].findInst(inst.getName())
        places = []
        for one in (inst, other):
            box = one.getBBox() if one else None
            places.append("%.3f %.3f %s" % (box.xMin() / dbu, box.yMin() / dbu, one.getOrient()) if one else "-")
        print("  %-36s %-18s %-26s %-26s %s" % (inst.getName(), inst.getMaster().getName(), places[0], places[1],
                                               "same" if places[0] == places[1] else "moved"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("maps", "spot", "grid"))
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--grid", type=float, default=10.0)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"))
    parser.add_argument("--radius", type=float, default=5.0)
    parser.add_argument("--nets", nargs="*", default=[])
    args = parser.parse_args()

    if args.mode in ("spot", "grid") and not args.at:
        parser.error("%s needs --at X Y" % args.mode)
    if args.mode == "grid":
        show_grid([args.before, args.after], args.at[0], args.at[1], args.radius, args.nets)
        return
    before = Run(args.before)
    after = Run(args.after)
    if args.mode == "maps":
        show_maps(before, after, args.grid, args.rows)
    else:
        show_spot(before, after, args.at[0], args.at[1], args.radius, args.rows)


if __name__ == "__main__":
    main()
