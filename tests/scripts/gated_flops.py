#!/usr/bin/env python3
"""Share of core_clk flops whose clock passes a clock gate, from a flat netlist or database.

    tests/scripts/gated_flops.py DESIGN.odb|NETLIST.v [--limit PCT] [--clock PORT] [--build DIR]

Each flop's clock is traced back through buffers, inverters and clock gates to a
port. A gate whose enable and test enable are both tied high gates nothing and is
passed over.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def tied_high(connect, net):
    if net in ("1'b1", "1'h1"):
        return True
    driver = connect.drivers.get(net)
    if driver is None or driver[0] is None:
        return False
    cell = connect.cell_of(driver[0])
    return cell is not None and cell["pins"].get(driver[1], {}).get("function", "").strip() == "1"


def clock_source(connect, net, memo):
    """(root port or a reason, number of working clock gates) for a clock net."""
    if net in memo:
        return memo[net]
    memo[net] = ("a loop", 0)
    driver = connect.drivers.get(net)
    if driver is None:
        result = ("no driver", 0)
    elif driver[0] is None:
        result = (driver[1], 0)
    else:
        instance, pin = driver
        cell = connect.cell_of(instance)
        kind = netlist.buffer_kind(cell)
        if cell is not None and cell["icg"]:
            root, gates = clock_source(connect, connect.pin_net(instance, "CLK"), memo)
            works = not (tied_high(connect, connect.pin_net(instance, "ENA")) and
                         tied_high(connect, connect.pin_net(instance, "SE")))
            result = (root, gates + works)
        elif kind:
            source = [p for p, i in cell["pins"].items() if i.get("direction") == "input"][0]
            result = clock_source(connect, connect.pin_net(instance, source), memo)
        else:
            result = ("logic %s" % connect.instances[instance][0], 0)
    memo[net] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "gated_flops"))
    args = parser.parse_args()

    top = netlist.flat_top(netlist.read_netlist(netlist.netlist_path(args.design, args.build)))
    used = {cell for cell, _, _ in top.instances}
    cells = netlist.read_liberty(netlist.liberty_files(), used)
    connect = netlist.Connectivity(top, cells)

    roots = collections.Counter()
    gated = 0
    free = []
    memo = {}
    for cell, name, _ in top.instances:
        info = cells.get(cell)
        if not info or not (info["ff"] or info["latch"]) or info["icg"]:
            continue
        clock_pin = info["ff"]["clocked_on"] if info["ff"] else info["latch"].get("enable", "")
        root, gates = clock_source(connect, connect.pin_net(name, clock_pin.strip("!() ")), memo)
        roots[root] += 1
        if root == args.clock:
            if gates:
                gated += 1
            else:
                free.append(name)
    for root, number in sorted(roots.items()):
        print("flops on %s: %d" % (root, number))
    total = roots[args.clock]
    if not total:
        raise netlist.CheckError("no flop is clocked from %s" % args.clock)
    print("ungated %s flops, first few: %s" % (args.clock, ", ".join(sorted(free)[:6])))
    share = 100.0 * gated / total
    if share < args.limit:
        print("FAIL: %d of %d %s flops (%.1f%%) sit behind a clock gate, under %.0f%%"
              % (gated, total, args.clock, share, args.limit))
        return 1
    print("PASS: %d of %d %s flops (%.1f%%) sit behind a clock gate, limit %.0f%%"
          % (gated, total, args.clock, share, args.limit))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.CheckError as error:
        print("FAIL: %s" % error)
        sys.exit(1)
