#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or database.

    tests/scripts/vt_share.py DESIGN.odb|NETLIST.v [--limit PCT] [--build DIR]

Tap, filler and decap cells are left out of the count, and so are the spare cells,
which are counted apart. A hierarchical netlist is counted through its module
instances.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SPARE_PREFIX = "spare_c"


def count(modules, name, memo, stack=()):
    if name in memo:
        return memo[name]
    if name in stack:
        raise netlist.CheckError("module %s instantiates itself" % name)
    totals = collections.Counter()
    for cell, instance, _ in modules[name].instances:
        match = netlist.KIT_CELL.search(cell)
        if cell in modules:
            totals.update(count(modules, cell, memo, stack + (name,)))
        elif match:
            if instance.startswith(SPARE_PREFIX):
                totals["spare " + FLAVOURS[match.group(1)]] += 1
            elif not netlist.PHYSICAL.match(cell):
                totals[FLAVOURS[match.group(1)]] += 1
        elif not cell.startswith("fakeram7_"):
            raise netlist.CheckError("%s is neither a kit cell, a macro nor a module of the netlist" % cell)
    memo[name] = totals
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=28.0)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "vt_share"))
    args = parser.parse_args()

    modules = netlist.read_netlist(netlist.netlist_path(args.design, args.build))
    children = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise netlist.CheckError("expected one top module, found %s" % tops)
    totals = count(modules, tops[0], {})
    cells = sum(number for flavour, number in totals.items() if not flavour.startswith("spare"))
    if not cells:
        raise netlist.CheckError("no standard cell in %s" % args.design)
    for flavour in ("LVT", "RVT", "SLVT"):
        print("%-5s %7d  %5.1f%%" % (flavour, totals[flavour], 100.0 * totals[flavour] / cells))
    spares = {flavour: number for flavour, number in totals.items() if flavour.startswith("spare")}
    print("spare cells, not counted above: %s" % (", ".join("%d %s" % (n, f.split()[1]) for f, n in sorted(spares.items())) or "none"))
    share = 100.0 * totals["SLVT"] / cells
    if share > args.limit:
        print("FAIL: SLVT is %.1f%% of %d cells, above %.0f%%" % (share, cells, args.limit))
        return 1
    print("PASS: SLVT is %.1f%% of %d cells, limit %.0f%%" % (share, cells, args.limit))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.CheckError as error:
        print("FAIL: %s" % error)
        sys.exit(1)
