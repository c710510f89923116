#!/usr/bin/env python3
"""Hold a placed Croaker-WGE database to the floorplan and scan targets.

Run with OpenROAD's Python:
    openroad -python -exit tests/check_floorplan.py PLACED.odb [EDITS.json]
EDITS.json damages the database before the checks, so that a bad layout can be
shown to fail without a second placement run.
"""
import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "scripts"))
import floorplan  # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MAX_DENSITY = 0.65
MACRO_KEEPOUT_UM = 1.0
PARTIAL_CHANNEL_UM = 20.0
KMAP_CHANNEL_UM = 14.0
CHAINS = 8
WEST_PORTS = re.compile(r"^(fill_|drain_)")
SOUTH_PORTS = re.compile(r"^(ahb_|scan_|test_mode$|core_clk$|fabric_clk$|core_rst_n$|fabric_rst_n$)")


def clock_tied(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return False
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIE")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def apply_edits(block, edits):
    for edit in edits:
        if edit["kind"] == "orient":
            inst = block.findInst(edit["instance"])
            inst.setPlacementStatus("PLACED")
            inst.setOrient(edit["orient"])
        elif edit["kind"] == "move":
            inst = block.findInst(edit["instance"])
            inst.setPlacementStatus("PLACED")
            inst.setLocation(int(edit["x"]), int(edit["y"]))
        elif edit["kind"] == "pin_north":
            for pin in block.findBTerm(edit["port"]).getBPins():
                for box in pin.getBoxes():
                    height = box.yMax() - box.yMin()
                    top = block.getDieArea().yMax()
                    odb.dbBox_create(pin, box.getTechLayer(), box.xMin(), top - height, box.xMax(), top)
                    odb.dbBox_destroy(box)
        elif edit["kind"] == "cut_chain":
            block.findInst(edit["instance"]).findITerm("SI").disconnect()
        elif edit["kind"] == "drop_obstructions":
            for obstruction in list(block.getObstructions()):
                if obstruction.getBBox().getTechLayer().getName() == edit["layer"]:
                    odb.dbObstruction_destroy(obstruction)
        else:
            raise ValueError("unknown edit %s" % edit["kind"])


def clock_root(net, memo):
    if net is None:
        return ""
    name = net.getName()
    if name in memo:
        return memo[name]
    memo[name] = ""
    root = ""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            root = bterm.getName()
    if not root:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            for other in iterm.getInst().getITerms():
                if other.isInputSignal() and other.getMTerm().getName() in ("A", "CLK"):
                    root = clock_root(other.getNet(), memo) or root
    memo[name] = root
    return root


def check(block, tech, failures):
    dbu = tech.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Utilisation of the area that macros leave
    core_area = core.dx() * core.dy()
    macro_area = sum(m.getBBox().getDX() * m.getBBox().getDY() for m in macros)
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                    for i in insts if not i.getMaster().isBlock())
    density = cell_area / float(core_area - macro_area)
    print("utilisation %.1f%% of the core, %.1f%% of the area beside macros"
          % (100.0 * (cell_area + macro_area) / core_area, 100.0 * density))
    if density > MAX_DENSITY:
        failures.append("cells fill %.1f%% of the free core, above %.0f%%" % (100 * density, 100 * MAX_DENSITY))

    # Macros against the table
    width = core.dx() / float(dbu)
    height = core.dy() / float(dbu)
    table = {name: (x, y, orient) for name, _, x, y, orient in floorplan.macro_table(width, height)}
    found = {m.getName(): m for m in macros}
    if sorted(found) != sorted(table):
        failures.append("macros %s, table %s" % (sorted(found), sorted(table)))
    for name, (x, y, orient) in table.items():
        inst = found.get(name)
        if inst is None:
            continue
        if inst.getOrient() != orient:
            failures.append("%s is %s, the table says %s" % (name, inst.getOrient(), orient))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            failures.append("%s is %s, not fixed" % (name, inst.getPlacementStatus()))
        box = inst.getBBox()
        want_x = core.xMin() + round(x * dbu)
        want_y = core.yMin() + round(y * dbu)
        if abs(box.xMin() - want_x) > dbu or abs(box.yMin() - want_y) > dbu:
            failures.append("%s at (%.2f, %.2f), the table says (%.2f, %.2f)" % (
                name, box.xMin() / dbu, box.yMin() / dbu, want_x / dbu, want_y / dbu))

    def span(name):
        box = found[name].getBBox()
        return box.xMin(), box.xMax()

    # Channels
    if all(n in found for n in table):
        pairs = [("u_partial/u_partial_a_lo/u_macro", "u_partial/u_partial_b_lo/u_macro", PARTIAL_CHANNEL_UM),
                 ("u_partial/u_partial_a_hi/u_macro", "u_partial/u_partial_b_hi/u_macro", PARTIAL_CHANNEL_UM),
                 ("u_buffers/u_kmap_1/u_macro", "u_buffers/u_kmap_0/u_macro", KMAP_CHANNEL_UM)]
        for left, right, least in pairs:
            width = (span(right)[0] - span(left)[1]) / dbu
            if width < least:
                failures.append("channel between %s and %s is %.2f um, under %.0f" % (left, right, width, least))
        # place_macro puts the pins on M4 tracks, so flush means within one M4 pitch
        slack = tech.findLayer("M4").getPitch()
        for name in ("u_buffers/u_kmap_0/u_macro", "u_buffers/u_kmap_1/u_macro"):
            box = found[name].getBBox()
            if abs(box.yMax() - core.yMax()) > slack and abs(box.yMin() - core.yMin()) > slack:
                failures.append("%s is not flush with a core edge" % name)

    # Keep-outs: no cell within the halo of a macro
    keep = round(MACRO_KEEPOUT_UM * dbu)
    intruders = []
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            mb = macro.getBBox()
            if (box.xMin() < mb.xMax() + keep and mb.xMin() - keep < box.xMax()
                    and box.yMin() < mb.yMax() + keep and mb.yMin() - keep < box.yMax()):
                intruders.append("%s is inside the keep-out of %s" % (inst.getName(), macro.getName()))
                break
    if intruders:
        failures.append("%d cells lie in macro keep-outs, such as: %s" % (len(intruders), intruders[0]))

    # Pin sides and supply pins
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {"M9"}:
                failures.append("supply pin %s is on %s, not M9" % (name, sorted(layers)))
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            failures.append("port %s is not placed" % name)
            continue
        box = boxes[0]
        # A pin in a corner touches two edges and counts for neither
        if WEST_PORTS.match(name):
            if box.xMin() != die.xMin() or box.yMin() <= die.yMin() or box.yMax() >= die.yMax():
                failures.append("port %s is not on the west edge" % name)
        elif SOUTH_PORTS.match(name):
            if box.yMin() != die.yMin() or box.xMin() <= die.xMin() or box.xMax() >= die.xMax():
                failures.append("port %s is not on the south edge" % name)
        else:
            failures.append("port %s has no side" % name)

    # Scan chains
    # Unused spare flops have their clock tied off and join no chain
    flops = {i.getName(): i for i in insts
             if i.getMaster().getName().startswith("SDFH") and not clock_tied(i)}
    others = [i.getName() for i in insts if re.match(r"^(DFF|DHL|DLL|SDFL)", i.getMaster().getName())]
    if others:
        failures.append("%d flops are not scan flops, such as %s" % (len(others), others[0]))
    memo = {}
    on_chain = set()
    for index in range(CHAINS):
        bterm = block.findBTerm("scan_in[%d]" % index)
        net = bterm.getNet() if bterm else None
        domain = "fabric_clk" if index == 0 else "core_clk"
        length = 0
        last = None
        while net is not None:
            nxt = None
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getName() in flops:
                    nxt = inst
                elif iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF") and last is None and length == 0:
                    nxt = inst
            if nxt is None:
                break
            if nxt.getName() in flops:
                if nxt.getName() in on_chain:
                    failures.append("chain %d loops at %s" % (index, nxt.getName()))
                    break
                on_chain.add(nxt.getName())
                length += 1
                last = nxt
                root = clock_root(nxt.findITerm("CLK").getNet(), memo)
                if root != domain:
                    failures.append("chain %d holds %s on %s" % (index, nxt.getName(), root or "no clock"))
                net = nxt.findITerm("QN").getNet()
            else:
                net = nxt.findITerm("Y").getNet()
        # The chain end may reach its port through repair buffers
        reaches_out = False
        ends = [net] if net is not None else []
        seen = set()
        while ends and not reaches_out:
            end = ends.pop()
            if end is None or end.getName() in seen:
                continue
            seen.add(end.getName())
            reaches_out = ("scan_out[%d]" % index) in [b.getName() for b in end.getBTerms()]
            for iterm in end.getITerms():
                if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
                    ends.append(iterm.getInst().findITerm("Y").getNet())
        print("chain %d: %d flops" % (index, length))
        if not length or not reaches_out:
            failures.append("chain %d does not run from scan_in[%d] to scan_out[%d]" % (index, index, index))
        if last is not None and re.search(r"u_sync[^/]*/first", last.getName()):
            failures.append("chain %d ends on the synchronizer stage %s" % (index, last.getName()))
    missing = len(flops) - len(on_chain)
    if missing:
        failures.append("%d scan flops are on no chain" % missing)

    # Routing layers and reserved M7 tracks
    if block.getMaxRoutingLayer() and tech.findRoutingLayer(block.getMaxRoutingLayer()).getName() not in ("M7", None):
        failures.append("signal routing goes above M7")
    m7 = tech.findLayer("M7")
    blocked = [o for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M7"]
    expected = int((die.dx() - m7.getPitch() // 2) // (4 * m7.getPitch())) + 1
    if abs(len(blocked) - expected) > 1:
        failures.append("%d reserved M7 tracks are blocked, %d expected" % (len(blocked), expected))
    grid = block.findTrackGrid(m7)
    tracks = set(grid.getGridX()) if grid else set()
    off_track = [o for o in blocked if (o.getBBox().xMin() + o.getBBox().xMax()) // 2 not in tracks]
    if off_track:
        failures.append("%d M7 blockages lie between router tracks" % len(off_track))
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in odb.getWireShapes(wire) if hasattr(odb, "getWireShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > 7:
                failures.append("%s is routed on %s" % (net.getName(), layer.getName()))
                break


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("-")]
    if not args:
        sys.exit(__doc__)
    db = load(args[0])
    block = db.getChip().getBlock()
    if len(args) > 1:
        with open(args[1]) as handle:
            apply_edits(block, json.load(handle))
    failures = []
    check(block, db.getTech(), failures)
    for failure in failures[:60]:
        print("FAIL: " + failure)
    if failures:
        print("FAIL: %d floorplan or scan targets missed" % len(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
