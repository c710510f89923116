#!/usr/bin/env python3
"""Verilog of the chip trial top, without supplies: one buffer between each signal pin
of the block's abstract and a top port, and feed-through pairs across the block.

    tests/chip/make_top.py BLOCK.lef OUT.v [--feedthroughs 8] [--buffer BUFx2_ASAP7_75t_L]
"""

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.M)


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    macro = MACRO.search(text)
    if macro is None:
        raise ValueError("no MACRO in %s" % path)
    pins = []
    for match in PIN.finditer(text):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins.append((name, direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL"))
    return macro.group(1), pins


def split_name(name):
    bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if bit:
        return bit.group(1), int(bit.group(2))
    return name, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("verilog")
    parser.add_argument("--feedthroughs", type=int, default=8)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--top", default="chip_trial")
    args = parser.parse_args()

    try:
        macro, pins = read_pins(args.lef)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 2

    # Ports grouped into buses, signal pins only
    ports = {}
    for name, direction, use in pins:
        if use not in ("SIGNAL", "CLOCK"):
            continue
        if direction not in ("INPUT", "OUTPUT"):
            print("FAIL: signal pin %s is %s" % (name, direction))
            return 2
        base, index = split_name(name)
        entry = ports.setdefault(base, {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            print("FAIL: bus %s mixes directions" % base)
            return 2
        entry["bits"].add(index)
    if not ports:
        print("FAIL: no signal pin in %s" % args.lef)
        return 2
    for base, entry in ports.items():
        if entry["bits"] != {None} and entry["bits"] != set(range(max(entry["bits"]) + 1)):
            print("FAIL: bus %s has gaps" % base)
            return 2

    def width(bits):
        return "" if bits == {None} else "[%d:0] " % max(bits)

    lines = ["// Trial top around one %s block, without supplies or a power grid" % macro,
             "module %s (" % args.top]
    declarations = []
    for base in sorted(ports):
        entry = ports[base]
        kind = "input" if entry["direction"] == "INPUT" else "output"
        declarations.append("  %s %s%s" % (kind, width(entry["bits"]), base))
    if args.feedthroughs:
        declarations.append("  input [%d:0] feed_in" % (args.feedthroughs - 1))
        declarations.append("  output [%d:0] feed_out" % (args.feedthroughs - 1))
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")

    for base in sorted(ports):
        lines.append("  wire %s%s_block;" % (width(ports[base]["bits"]), base))
    lines.append("")

    # Port buffers
    buffers = 0
    for base in sorted(ports):
        entry = ports[base]
        for index in sorted(entry["bits"], key=lambda bit: -1 if bit is None else bit):
            bit = "" if index is None else "[%d]" % index
            suffix = "" if index is None else "_%d" % index
            if entry["direction"] == "INPUT":
                lines.append("  %s in_%s%s (.A(%s%s), .Y(%s_block%s));" % (args.buffer, base, suffix, base, bit, base, bit))
            else:
                lines.append("  %s out_%s%s (.A(%s_block%s), .Y(%s%s));" % (args.buffer, base, suffix, base, bit, base, bit))
            buffers += 1
    lines.append("")

    connections = ["    .%s(%s_block)" % (base, base) for base in sorted(ports)]
    lines.append("  %s block (\n%s\n  );" % (macro, ",\n".join(connections)))
    lines.append("")

    # Feed-throughs, south buffer to north buffer over the block
    if args.feedthroughs:
        lines.append("  wire [%d:0] feed_cross;" % (args.feedthroughs - 1))
        for index in range(args.feedthroughs):
            lines.append("  %s feed_south_%d (.A(feed_in[%d]), .Y(feed_cross[%d]));" % (args.buffer, index, index, index))
            lines.append("  %s feed_north_%d (.A(feed_cross[%d]), .Y(feed_out[%d]));" % (args.buffer, index, index, index))
            buffers += 2
        lines.append("")
    lines.append("endmodule")

    with open(args.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    signals = sum(len(entry["bits"]) for entry in ports.values())
    print("%s: %d signal pins, %d feed-throughs, %d buffers" % (args.verilog, signals, args.feedthroughs, buffers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
