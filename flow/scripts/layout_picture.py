#!/usr/bin/env python3
"""Draw the placed block as a PNG, with macros and cells coloured by unit, the
spare-cell clusters as yellow squares, and the clock trunk's wires on top (M6
and M7 in black, any other layer in red). Given a metal-only change's table of
connections, the clusters whose spares it uses are drawn in magenta, and the
used spares with the wires of its new nets in cyan.

Two steps, because odb and KLayout's view live in different Pythons:
    openroad -python -exit flow/scripts/layout_picture.py dump DB.odb BOXES.json [CONNECTIONS.tsv]
    $PYTHON_EXE flow/scripts/layout_picture.py draw BOXES.json PICTURE.png
"""
import json
import sys

UNITS = ["u_loader", "u_buffers", "u_scanner", "u_gather", "u_array", "u_partial", "u_control"]
COLOURS = {
    "macro": 0x707070,
    "u_loader": 0x1f77b4,
    "u_buffers": 0x17becf,
    "u_scanner": 0x2ca02c,
    "u_gather": 0xbcbd22,
    "u_array": 0xd62728,
    "u_partial": 0x9467bd,
    "u_control": 0xff7f0e,
    "other": 0xc0c0c0,
    "spare": 0xffd700,
    "trunk": 0x000000,
    "trunk_low": 0xff0000,
    "spare_used": 0xff00ff,
    "change": 0x00b0f0,
}
SPARE_PREFIX = "spare_c"
PORTS = ["core_clk", "fabric_clk"]


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "/") or name.startswith(unit + "."):
            return unit
    return "other"


def trunk_nets(block):
    """Nets from the clock ports down to the clock gates through buffers and
    inverters, as flow/scripts/rules.tcl finds them."""
    trunk = []

    def search(net):
        reaches = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if name.startswith("ICG"):
                reaches = True
            elif name.startswith(("BUF", "INV", "CKINV", "HB")):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and search(output.getNet()):
                        reaches = True
        if reaches:
            trunk.append(net)
        return reaches

    for port in PORTS:
        bterm = block.findBTerm(port)
        if bterm is not None and bterm.getNet() is not None:
            search(bterm.getNet())
    return trunk


def wire_segments(net, scale):
    """Straight runs of a routed net, as [layer, x0, y0, x1, y1] in um."""
    import odb

    segments = []
    if net.getWire() is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if previous is not None and previous[2] == layer and (x, y) != previous[:2]:
                segments.append([layer, previous[0] / scale, previous[1] / scale, x / scale, y / scale])
            previous = (x, y, layer)
        elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            previous = None
    return segments


def used_spares(connections):
    """Instances and new nets that a table of connections names."""
    spares, nets = set(), set()
    with open(connections) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith(SPARE_PREFIX):
                spares.add(fields[0])
            if fields[2].startswith("eco"):
                nets.add(fields[2])
    return spares, nets


def dump(database, out, connections=None):
    import odb

    used, new_nets = used_spares(connections) if connections else (set(), set())

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    boxes = {"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale]}
    clusters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
            continue
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        if inst.getName() in used:
            boxes.setdefault("change", []).append(
                [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale])
        if inst.getName().startswith(SPARE_PREFIX):
            cluster = clusters.setdefault(inst.getName().split("_")[1], [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
            cluster[:] = [min(cluster[0], box.xMin()), min(cluster[1], box.yMin()),
                          max(cluster[2], box.xMax()), max(cluster[3], box.yMax())]
            continue
        kind = "macro" if master.isBlock() else unit_of(inst.getName())
        boxes.setdefault(kind, []).append(
            [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale])

    # Spare clusters, at least 4 um square to show at the picture's scale
    used_clusters = {name.split("_")[1] for name in used}
    for cluster, (x0, y0, x1, y1) in clusters.items():
        x, y = (x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale
        half_width = max((x1 - x0) / 2 / scale, 2.0)
        half_height = max((y1 - y0) / 2 / scale, 2.0)
        kind = "spare_used" if cluster in used_clusters else "spare"
        boxes.setdefault(kind, []).append([x - half_width, y - half_height, x + half_width, y + half_height])

    # New nets of the change, widened like the trunk
    for name in sorted(new_nets):
        net = block.findNet(name)
        if net is None:
            raise SystemExit("net %s of the table is not in %s" % (name, database))
        for layer, x0, y0, x1, y1 in wire_segments(net, scale):
            boxes.setdefault("change", []).append(
                [min(x0, x1) - 0.2, min(y0, y1) - 0.2, max(x0, x1) + 0.2, max(y0, y1) + 0.2])

    # Trunk wires, widened to show at the picture's scale
    half = 0.35
    for net in trunk_nets(block):
        for layer, x0, y0, x1, y1 in wire_segments(net, scale):
            kind = "trunk" if layer in ("M6", "M7") else "trunk_low"
            boxes.setdefault(kind, []).append(
                [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half])
    with open(out, "w") as handle:
        json.dump(boxes, handle)


def draw(boxes_file, picture):
    import klayout.db as kdb
    import klayout.lay as klay

    boxes = json.load(open(boxes_file))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("croaker_wge")
    view = klay.LayoutView()

    die_layer = layout.layer(0, 0)
    x0, y0, x1, y1 = boxes.pop("die")
    top.shapes(die_layer).insert(kdb.DBox(x0, y0, x1, y1))

    order = ["other"] + UNITS + ["macro", "spare", "spare_used", "trunk", "trunk_low", "change"]
    layers = {}
    for number, kind in enumerate(order, start=1):
        layers[kind] = layout.layer(number, 0)
        for x0, y0, x1, y1 in boxes.get(kind, []):
            top.shapes(layers[kind]).insert(kdb.DBox(x0, y0, x1, y1))

    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "croaker_wge"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for kind, layer in [("die", die_layer)] + list(layers.items()):
        info = layout.get_info(layer)
        props = klay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        colour = 0x000000 if kind == "die" else COLOURS[kind]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if kind == "die" else 0
        props.name = kind
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 620)


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("dump", "draw") or (sys.argv[1] == "draw" and len(sys.argv) == 5):
        sys.exit(__doc__)
    if sys.argv[1] == "dump":
        dump(*sys.argv[2:])
    else:
        draw(sys.argv[2], sys.argv[3])
