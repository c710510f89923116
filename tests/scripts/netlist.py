"""Flat gate netlists and the kit's Liberty functions, shared by the netlist checks."""

import glob
import gzip
import os
import re
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    """Raised when an input can't be read, so that the check fails."""


# Netlists

def netlist_path(path, build):
    """A Verilog netlist for PATH, written by OpenROAD when PATH is a database."""
    if not os.path.exists(path):
        raise CheckError("no such file: %s" % path)
    if not path.endswith(".odb"):
        return path
    os.makedirs(build, exist_ok=True)
    out = os.path.join(build, os.path.basename(path)[:-4] + ".v")
    if os.path.exists(out) and os.path.getmtime(out) > os.path.getmtime(path):
        return out
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_db {%s}\nwrite_verilog {%s.part}\n" % (os.path.abspath(path), out))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out + ".part"):
        raise CheckError("openroad could not write a netlist from %s:\n%s" % (path, result.stdout[-2000:] + result.stderr[-2000:]))
    os.replace(out + ".part", out)
    return out


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[.(){},=:])")


def tokens(text, where):
    position = 0
    found = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError("%s: can't read '%s'" % (where, text[position:position + 60]))
        found.append(match.group(1))
        position = match.end()
    return found


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, [bit names])
        self.instances = []   # (cell, name, {pin: net or [nets]})
        self.assigns = []     # (left net, right net)


def read_expression(items, index, where):
    """One connection: a net, a bit of a bus, a constant or a concatenation."""
    token = items[index]
    if token == "{":
        nets = []
        index += 1
        while items[index] != "}":
            net, index = read_expression(items, index, where)
            nets.extend(net if isinstance(net, list) else [net])
            if items[index] == ",":
                index += 1
        return nets, index + 1
    if token == ")":
        return None, index
    net = name_of(token)
    index += 1
    if index < len(items) and items[index].startswith("["):
        net += items[index]
        index += 1
    return net, index


def read_netlist(path):
    """Modules of a structural Verilog netlist, one statement at a time."""
    if not os.path.exists(path):
        raise CheckError("no such file: %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?<![\\\w])endmodule\b", "endmodule;", text)
    modules = {}
    module = None
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        where = "%s, statement %d" % (path, number + 1)
        items = tokens(statement, where)
        head = items[0]
        if head == "module":
            module = Module(name_of(items[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise CheckError("%s: '%s' outside a module" % (where, statement[:60]))
        elif head in ("input", "output", "inout"):
            width = [b for b in items[1:] if b.startswith("[")]
            for item in items[1:]:
                if item.startswith("[") or item == ",":
                    continue
                bits = [name_of(item)]
                if width:
                    high, low = (int(v) for v in width[0][1:-1].split(":"))
                    step = 1 if high >= low else -1
                    bits = ["%s[%d]" % (name_of(item), i) for i in range(low, high + step, step)]
                module.ports[name_of(item)] = (head, bits)
        elif head in ("wire", "reg", "supply0", "supply1"):
            continue
        elif head == "assign":
            left, index = read_expression(items, 1, where)
            if items[index] != "=":
                raise CheckError("%s: can't read '%s'" % (where, statement[:60]))
            right, index = read_expression(items, index + 1, where)
            module.assigns.append((left, right))
        else:
            if len(items) < 3 or items[2] != "(":
                raise CheckError("%s: can't read '%s'" % (where, statement[:60]))
            cell, name = name_of(items[0]), name_of(items[1])
            conns = {}
            index = 3
            while index < len(items) and items[index] != ")":
                if items[index] == ",":
                    index += 1
                    continue
                if items[index] != "." or items[index + 2] != "(":
                    raise CheckError("%s: only named connections are read, in '%s'" % (where, statement[:60]))
                pin = name_of(items[index + 1])
                net, index = read_expression(items, index + 3, where)
                if items[index] != ")":
                    raise CheckError("%s: can't read the connection of %s in '%s'" % (where, pin, statement[:60]))
                conns[pin] = net
                index += 1
            module.instances.append((cell, name, conns))
    if not modules:
        raise CheckError("%s holds no module" % path)
    return modules


def flat_top(modules):
    """The one module that instantiates cells; a hierarchical netlist is refused."""
    tops = [m for m in modules.values() if m.instances]
    if len(tops) != 1:
        raise CheckError("expected one flat module with instances, found %d" % len(tops))
    return tops[0]


# Liberty

def liberty_files(corner="TT"):
    files = []
    for family in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (family, vt, corner))))
            if not found:
                raise CheckError("no %s %s %s Liberty under %s" % (family, vt, corner, LIB_DIR))
            files.append(found[0])
    return files


GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|enable|data_in|clear|preset|clock_gating_integrated_cell|state_function)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(files, wanted):
    """Pins, functions and storage of the cells named in WANTED."""
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            stack = []
            cell = None
            for line in handle:
                match = GROUP.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    stack.append((kind, argument, depth))
                    if kind == "cell":
                        cell = None
                        if argument in wanted and argument not in cells:
                            cell = {"pins": {}, "ff": None, "latch": None, "icg": None, "other": []}
                            cells[argument] = cell
                    elif cell is not None and kind == "pin":
                        cell["pins"].setdefault(argument, {})
                    elif cell is not None and kind in ("ff", "latch"):
                        cell[kind] = {"state": [s.strip() for s in argument.split(",")]}
                    elif cell is not None:
                        cell["other"].append(kind)
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        group = stack[-1]
                        if key == "clock_gating_integrated_cell":
                            cell["icg"] = value
                        elif group[0] == "pin" and key in ("direction", "function", "state_function"):
                            cell["pins"][group[1]][key] = value
                        elif group[0] in ("ff", "latch"):
                            cell[group[0]][key] = value
                depth += line.count("{") - line.count("}")
                while stack and depth <= stack[-1][2]:
                    stack.pop()
    return cells


def verilog_expression(function, where):
    """A Liberty function in Verilog; only the forms the kit uses are taken."""
    if re.search(r"[^A-Za-z0-9_ ()!*+^]", function) or re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", function):
        raise CheckError("%s: can't translate the function '%s'" % (where, function))
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return "1'b0" if text.strip() == "0" else "1'b1" if text.strip() == "1" else text


def cell_model(name, cell):
    """A zero-delay Verilog model of one kit cell."""
    if cell is None:
        if not PHYSICAL.match(name):
            raise CheckError("%s is in no Liberty file that was read" % name)
        return "module %s ();\nendmodule\n" % name
    # Internal pins, such as a clock gate's latch node, are not ports
    pins = {p: i for p, i in cell["pins"].items() if i.get("direction") != "internal"}
    ports = ", ".join(pins)
    lines = ["module %s (%s);" % (name, ports)]
    for pin, info in pins.items():
        direction = info.get("direction")
        if direction not in ("input", "output"):
            raise CheckError("%s/%s has direction %s" % (name, pin, direction))
        lines.append("  %s %s;" % (direction, pin))
    if cell["icg"]:
        # The latch holds the enable while CLK is low, as the cell's statetable does
        if cell["icg"] != "latch_posedge_precontrol" or set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            raise CheckError("%s: clock gate of kind %s is not modelled" % (name, cell["icg"]))
        lines += ["  reg open;", "  always @(CLK or ENA or SE)", "    if (!CLK)", "      open <= ENA | SE;",
                  "  assign GCLK = CLK & open;"]
    elif cell["latch"] or cell["other"]:
        raise CheckError("%s: %s storage is not modelled" % (name, cell["other"] or "latch"))
    elif cell["ff"]:
        flop = cell["ff"]
        if "clear" in flop or "preset" in flop:
            raise CheckError("%s: a flop with clear or preset is not modelled" % name)
        state, inverse = flop["state"]
        clocked_on = flop.get("clocked_on", "")
        if not re.fullmatch(r"\w+", clocked_on):
            raise CheckError("%s: clock '%s' is not modelled" % (name, clocked_on))
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                  "  always @(posedge %s)" % clocked_on,
                  "    %s <= %s;" % (state, verilog_expression(flop["next_state"], name))]
    for pin, info in pins.items():
        if info.get("direction") == "output" and not cell["icg"]:
            if "function" not in info:
                raise CheckError("%s/%s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, verilog_expression(info["function"], name)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
    if cell is None or cell["ff"] or cell["latch"] or cell["icg"]:
        return None
    inputs = [p for p, i in cell["pins"].items() if i.get("direction") == "input"]
    outputs = [p for p, i in cell["pins"].items() if i.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
    if function in (inputs[0], "(%s)" % inputs[0]):
        return "buffer"
    if function in ("!" + inputs[0], "(!%s)" % inputs[0]):
        return "inverter"
    return None


class Connectivity:
    """Drivers and loads of every net of a flat module, with assigns folded in."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            lefts = left if isinstance(left, list) else [left]
            rights = right if isinstance(right, list) else [right]
            if len(lefts) != len(rights):
                raise CheckError("assign of unequal widths to %s" % lefts[0])
            for a, b in zip(lefts, rights):
                self.alias[a] = b
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for cell, name, conns in module.instances:
            self.instances[name] = (cell, conns)
            info = cells.get(cell)
            for pin, net in conns.items():
                if net is None or isinstance(net, list):
                    continue
                net = self.net(net)
                direction = info["pins"].get(pin, {}).get("direction") if info else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers[self.net(bit)] = (None, bit)
        self.outputs = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "output":
                    self.outputs.setdefault(self.net(bit), []).append(bit)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None or isinstance(net, list) else self.net(net)

    def cell_of(self, instance):
        return self.cells.get(self.instances[instance][0])
