#!/usr/bin/env python3
"""Hold the synthesised cell count to the planned size of the statement of work."""

import argparse
import re
import sys

# Buffers and tie cells are left out, as the sign-off size count does
NOT_LOGIC = re.compile(r"^(BUFx|HB\dx|TIEHI|TIELO)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MODULE = re.compile(r"^\s*module\s+\\?(\S+?)\s*[(#;]")
INSTANCE = re.compile(r"^\s*\\?([A-Za-z_][\w$\\.\[\]]*)\s+(#\s*\(.*\)\s*)?\\?\S+\s*\($")


def read_modules(lines):
    modules = {}
    current = None
    for line in lines:
        match = MODULE.match(line)
        if match:
            current = match.group(1)
            modules[current] = []
            continue
        if line.strip().startswith("endmodule"):
            current = None
            continue
        if current is None:
            continue
        match = INSTANCE.match(line.rstrip())
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            modules[current].append(match.group(1))
    return modules


def count(modules, name, totals, memo):
    if name in memo:
        return memo[name]
    result = {"cells": 0, "logic": 0, "macros": 0}
    for child in modules.get(name, []):
        if child in modules:
            sub = count(modules, child, totals, memo)
            for key in result:
                result[key] += sub[key]
        elif KIT_CELL.search(child):
            result["cells"] += 1
            if not NOT_LOGIC.match(child):
                result["logic"] += 1
        elif child.startswith("fakeram7_"):
            result["macros"] += 1
        else:
            totals["unknown"].add(child)
    memo[name] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="croaker_wge")
    parser.add_argument("--max", type=int, required=True)
    args = parser.parse_args()

    try:
        lines = open(args.netlist).read().splitlines()
    except OSError as error:
        print(f"SIZE FAIL: cannot read {args.netlist}: {error}")
        return 1

    modules = read_modules(lines)
    if args.top not in modules:
        print(f"SIZE FAIL: no module {args.top} in {args.netlist}")
        return 1

    totals = {"unknown": set()}
    result = count(modules, args.top, totals, {})
    print(f"cells {result['cells']}, logic cells {result['logic']}, macros {result['macros']}, limit {args.max}")

    if totals["unknown"]:
        print("SIZE FAIL: instances of unknown cells: " + ", ".join(sorted(totals["unknown"])[:10]))
        return 1
    if result["cells"] == 0 or result["macros"] != 14:
        print("SIZE FAIL: the netlist holds no kit cells or not 14 SRAM macros")
        return 1
    if result["logic"] > args.max:
        print(f"SIZE FAIL: {result['logic']} logic cells exceed {args.max}")
        return 1
    print("SIZE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
