#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate netlist and check what comes out.

    tests/scripts/scan_shift.py DESIGN.odb|NETLIST.v [--build DIR] [--seed N]

The chains are traced from scan_in[i] to scan_out[i] through buffers and inverters,
and the netlist is then simulated in Verilator with zero-delay cell models written
from the kit's Liberty functions. Each clock runs alone in its own phase, so a flop
on the wrong clock holds its bit and breaks its chain.
"""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACRO_MODELS = ["models/fakeram7_256x32.sv", "models/fakeram7_64x256.sv", "models/fakeram7_2048x39.sv"]
CHAINS = 8
MARGIN = 300


def clock_tied(connect, name):
    """Whether a flop's clock comes from a tie cell, as an unused spare flop's does."""
    driver = connect.drivers.get(connect.pin_net(name, "CLK"))
    if driver is None or driver[0] is None:
        return False
    return connect.instances[driver[0]][0].startswith("TIE")


def evaluate(function, values):
    """Value of a Liberty function of single names, with '!' only before a name."""
    if "!(" in function.replace(" ", ""):
        raise netlist.CheckError("can't evaluate '%s'" % function)
    text = re.sub(r"!\s*(\w+)", r"(1^\1)", function).replace("*", "&").replace("+", "|")
    text = re.sub(r"[A-Za-z_]\w*", lambda m: str(values.get(m.group(0), 0)), text)
    return eval(text) & 1  # noqa: S307 - digits and operators only


def flop_output(cell):
    """The flop's output pin and whether it carries the SI bit inverted in shift."""
    flop = cell["ff"]
    state = flop["state"]
    captured = evaluate(flop["next_state"], {"SE": 1, "SI": 1, "D": 0})
    if captured != evaluate(flop["next_state"], {"SE": 1, "SI": 1, "D": 1}) or \
            captured == evaluate(flop["next_state"], {"SE": 1, "SI": 0, "D": 0}):
        raise netlist.CheckError("next state '%s' does not follow SI in shift" % flop["next_state"])
    for pin, info in cell["pins"].items():
        function = info.get("function", "").strip()
        if info.get("direction") == "output" and function in state:
            stored = captured if function == state[0] else 1 - captured
            return pin, stored == 0
    raise netlist.CheckError("flop has no output of its state")


def trace(connect, index):
    """Flops of chain INDEX in shift order, and the number of inversions on the way."""
    port = "scan_in[%d]" % index
    net = connect.net(port)
    if connect.drivers.get(net) != (None, port):
        raise netlist.CheckError("no input port %s" % port)
    flops = []
    inversions = 0
    seen = set()
    while True:
        targets = []
        stack = [(net, 0)]
        while stack:
            current, inverted = stack.pop()
            for bit in connect.outputs.get(current, []):
                if bit.startswith("scan_out["):
                    targets.append(("port", bit, inverted))
            for instance, pin in connect.loads.get(current, []):
                cell = connect.cell_of(instance)
                if cell is None:
                    continue
                if cell["ff"] and pin == "SI":
                    targets.append(("flop", instance, inverted))
                kind = netlist.buffer_kind(cell)
                if kind:
                    output = [p for p, i in cell["pins"].items() if i.get("direction") == "output"][0]
                    after = connect.pin_net(instance, output)
                    if after is not None:
                        stack.append((after, inverted ^ (kind == "inverter")))
        if len(targets) != 1:
            where = flops[-1] if flops else port
            raise netlist.CheckError("chain %d after %s reaches %d scan inputs or outputs: %s"
                                     % (index, where, len(targets), [t[1] for t in targets][:4]))
        kind, name, inverted = targets[0]
        inversions += inverted
        if kind == "port":
            if name != "scan_out[%d]" % index:
                raise netlist.CheckError("chain %d ends on %s" % (index, name))
            return flops, inversions % 2
        if name in seen:
            raise netlist.CheckError("chain %d loops at %s" % (index, name))
        seen.add(name)
        flops.append(name)
        output, inverts = flop_output(connect.cell_of(name))
        inversions += inverts
        net = connect.pin_net(name, output)
        if net is None:
            raise netlist.CheckError("chain %d: %s/%s drives nothing" % (index, name, output))


def write_bench(path, top, core_cycles, fabric_cycles):
    inputs = [(name, bits) for name, (direction, bits) in top.ports.items() if direction == "input"]
    outputs = [(name, bits) for name, (direction, bits) in top.ports.items() if direction == "output"]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "fabric_rst_n": "1'b1"}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, bits in inputs + outputs:
        width = "[%d:0] " % (len(bits) - 1) if len(bits) > 1 else ""
        lines.append("  logic %s%s;" % (width, name))
    lines += ["  logic [6:0] core_pattern [0:%d];" % (core_cycles - 1),
              "  logic fabric_pattern [0:%d];" % (fabric_cycles - 1), ""]
    lines.append("  %s dut (" % top.name)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name, _ in inputs + outputs))
    lines += ["  );", "", "  initial begin",
              '    $readmemb("core.mem", core_pattern);', '    $readmemb("fabric.mem", fabric_pattern);']
    for name, bits in inputs:
        if name not in ("scan_in",):
            lines.append("    %s = %s;" % (name, held.get(name, "'0")))
    lines += ["    scan_in = '0;", "    #5;", "",
              "    // Core chains, fabric clock stopped",
              "    for (int k = 0; k < %d; k++) begin" % core_cycles,
              '      $display("core %0d %b", k, scan_out[7:1]);',
              "      scan_in[7:1] = core_pattern[k];",
              "      #5 core_clk = 1'b1;", "      #5 core_clk = 1'b0;", "    end", "",
              "    // Fabric chain, core clock stopped",
              "    for (int k = 0; k < %d; k++) begin" % fabric_cycles,
              '      $display("fabric %0d %b", k, scan_out[0]);',
              "      scan_in[0] = fabric_pattern[k];",
              "      #5 fabric_clk = 1'b1;", "      #5 fabric_clk = 1'b0;", "    end",
              '    $display("done");', "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-3000:]
        raise netlist.CheckError("%s failed (see %s):\n%s" % (command[0], log, tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Netlist, cells and chains
    modules = netlist.read_netlist(netlist.netlist_path(args.design, build))
    top = netlist.flat_top(modules)
    used = {cell for cell, _, _ in top.instances}
    cells = netlist.read_liberty(netlist.liberty_files(), used)
    connect = netlist.Connectivity(top, cells)
    chains = []
    for index in range(CHAINS):
        flops, parity = trace(connect, index)
        if not flops:
            raise netlist.CheckError("chain %d holds no flop" % index)
        chains.append((flops, parity))
        print("chain %d: %d flops, %s" % (index, len(flops), "inverted" if parity else "not inverted"))
    all_flops = [name for cell, name, _ in top.instances if cells.get(cell) and cells[cell]["ff"]]
    spares = [name for name in all_flops if clock_tied(connect, name)]
    all_flops = [name for name in all_flops if name not in spares]
    on_chains = sum(len(flops) for flops, _ in chains)
    print("%d of %d flops on the chains, %d unused spare flops (clock tied) left out" % (on_chains, len(all_flops), len(spares)))

    # Cell models and bench
    with open(os.path.join(build, "cells.v"), "w") as handle:
        for cell in sorted(used):
            if not cell.startswith("fakeram7_"):
                handle.write(netlist.cell_model(cell, cells.get(cell)))
    randomness = random.Random(args.seed)
    core_cycles = max(len(flops) for flops, _ in chains[1:]) + MARGIN
    fabric_cycles = len(chains[0][0]) + MARGIN
    core_in = [[randomness.randint(0, 1) for _ in range(core_cycles)] for _ in range(CHAINS)]
    fabric_in = [randomness.randint(0, 1) for _ in range(fabric_cycles)]
    with open(os.path.join(build, "core.mem"), "w") as handle:
        for k in range(core_cycles):
            handle.write("".join(str(core_in[c][k]) for c in range(7, 0, -1)) + "\n")
    with open(os.path.join(build, "fabric.mem"), "w") as handle:
        handle.write("\n".join(str(bit) for bit in fabric_in) + "\n")
    write_bench(os.path.join(build, "scan_shift_tb.sv"), top, core_cycles, fabric_cycles)

    # Simulation
    sources = [os.path.join(build, "scan_shift_tb.sv"), os.path.join(build, "cells.v"),
               os.path.abspath(netlist.netlist_path(args.design, build))]
    sources += [os.path.join(ROOT, model) for model in MACRO_MODELS if any(c.startswith("fakeram7_") for c in used)]
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-O1", "--x-assign", "unique", "--x-initial", "unique",
         "-Mdir", "obj", "-o", "scan_shift"] + sources, build, os.path.join(build, "verilator.log"))
    run([os.path.join(build, "obj", "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed],
        build, os.path.join(build, "simulation.log"))

    # Compare
    seen = {"core": [], "fabric": []}
    with open(os.path.join(build, "simulation.log")) as handle:
        for line in handle:
            match = re.match(r"^(core|fabric) (\d+) ([01]+)$", line.strip())
            if match:
                seen[match.group(1)].append(match.group(3))
    if len(seen["core"]) != core_cycles or len(seen["fabric"]) != fabric_cycles:
        raise netlist.CheckError("the simulation printed %d core and %d fabric cycles of %d and %d"
                                 % (len(seen["core"]), len(seen["fabric"]), core_cycles, fabric_cycles))
    failures = 0
    for index, (flops, parity) in enumerate(chains):
        if index == 0:
            sent, got = fabric_in, [int(bits) for bits in seen["fabric"]]
        else:
            sent, got = core_in[index], [int(bits[7 - index]) for bits in seen["core"]]
        length = len(flops)
        wrong = [k for k in range(len(sent) - length) if got[k + length] != sent[k] ^ parity]
        if wrong:
            failures += 1
            delays = [d for d in range(1, len(sent) - 64) for p in (0, 1)
                      if all(got[k + d] == sent[k] ^ p for k in range(len(sent) - d))]
            print("FAIL: chain %d: %d of %d bits wrong after %d shifts, first at bit %d; the output follows the input after %s"
                  % (index, len(wrong), len(sent) - length, length, wrong[0],
                     "%d shifts" % delays[0] if delays else "no shift count"))
        else:
            print("chain %d: %d bits shifted through %d flops" % (index, len(sent) - length, length))
    if on_chains != len(all_flops):
        failures += 1
        print("FAIL: %d flops are on no chain" % (len(all_flops) - on_chains))
    if failures:
        print("FAIL: scan shift")
        return 1
    print("PASS: scan shift, %d chains, %d flops" % (len(chains), on_chains))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.CheckError as error:
        print("FAIL: %s" % error)
        sys.exit(1)
