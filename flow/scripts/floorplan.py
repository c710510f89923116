#!/usr/bin/env python3
"""Croaker-WGE floorplan: outline, macro table and pin sides.

    floorplan.py die | core [SYNTH_STAT]    coordinates for DIE_AREA and CORE_AREA
    floorplan.py outline [SYNTH_STAT]       the outline and the areas it comes from
    floorplan.py macros | pins [SYNTH_STAT] Tcl that places the SRAMs or the ports
    floorplan.py table [SYNTH_STAT]         the macro table in core coordinates

SYNTH_STAT is Yosys's area report. Without it the plan's cell estimate is used.
"""
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN = 2.16

# Outline: cells and macros at 53%, 1.5:1, until the RTL is frozen
CELL_AREA_ESTIMATE = 7800.0
UTILIZATION = 0.53
ASPECT = 1.5
MACROS = {"fakeram7_2048x39": 2, "fakeram7_64x256": 6, "fakeram7_256x32": 6}

KMAP_CHANNEL = 16.0
KMAP_FREE_HEIGHT = 14.0
PARTIAL_CHANNEL = 24.0
SOUTH_CHANNEL = 12.0
BACK_GAP = 4.0


def macro_size(master):
    with open(os.path.join(KIT, "lef", master + ".lef")) as lef:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M)
    return float(match.group(1)), float(match.group(2))


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def macro_area():
    total = 0.0
    for master, count in MACROS.items():
        width, height = macro_size(master)
        total += count * width * height
    return total


def cell_area(report):
    """Standard-cell area of the synthesized top, without the SRAMs' Liberty area."""
    if not report or not os.path.exists(report):
        return CELL_AREA_ESTIMATE
    with open(report) as handle:
        text = handle.read()
    top = re.findall(r"Chip area for top module '\\?croaker_wge': ([\d.]+)", text)
    if not top:
        sys.exit("floorplan.py: no top area in %s" % report)
    hierarchy = text[text.rfind("=== design hierarchy ==="):]
    srams = re.findall(r"^\s+\d+\s+([\d.E+]+)\s+fakeram7_\w+\s*$", hierarchy, re.M)
    return float(top[-1]) - sum(float(area) for area in srams)


def outline(report=None):
    area = (macro_area() + cell_area(report)) / UTILIZATION
    height = snap(math.sqrt(area / ASPECT), ROW_HEIGHT)

    # The kernel-map macros need their own height and 14 um of free rows
    least = macro_size("fakeram7_2048x39")[1] + KMAP_FREE_HEIGHT
    if height < least:
        height = snap(least + ROW_HEIGHT, ROW_HEIGHT)
    width = snap(height * ASPECT, SITE_WIDTH)
    return width, height


def macro_table(width, height):
    """Rows of (instance, master, x, y, orientation) in core coordinates."""
    kmap_w, kmap_h = macro_size("fakeram7_2048x39")
    wide_w, wide_h = macro_size("fakeram7_64x256")
    small_w, small_h = macro_size("fakeram7_256x32")
    rows = []

    # Kernel map at the east edge, flush north, pins west
    kmap_0 = width - kmap_w
    kmap_1 = kmap_0 - KMAP_CHANNEL - kmap_w
    rows.append(("u_buffers/u_kmap_0/u_macro", "fakeram7_2048x39", kmap_0, height - kmap_h, "R0"))
    rows.append(("u_buffers/u_kmap_1/u_macro", "fakeram7_2048x39", kmap_1, height - kmap_h, "R0"))

    # Partial row along the north edge, each lane group between its two macros
    y = height - wide_h
    x = 12.0
    for name, orient, gap in (("u_partial_a_lo", "MY", PARTIAL_CHANNEL),
                              ("u_partial_b_lo", "R0", BACK_GAP),
                              ("u_partial_a_hi", "MY", PARTIAL_CHANNEL),
                              ("u_partial_b_hi", "R0", 0.0)):
        rows.append(("u_partial/%s/u_macro" % name, "fakeram7_64x256", x, y, orient))
        x += wide_w + gap

    # Masks face the scanner between them
    y = 60.0
    x = 40.0
    rows.append(("u_buffers/u_mask_0/u_macro", "fakeram7_64x256", x, y, "MY"))
    rows.append(("u_buffers/u_mask_1/u_macro", "fakeram7_64x256", x + wide_w + 30.0, y, "R0"))

    # Feature and gradient pairs along the south edge, pins facing across a channel
    x = 108.0
    pairs = (("u_feature_0_0", "u_feature_0_1"),
             ("u_feature_1_0", "u_feature_1_1"),
             ("u_gradient_0", "u_gradient_1"))
    for left, right in pairs:
        rows.append(("u_buffers/%s/u_macro" % left, "fakeram7_256x32", x, 0.0, "MY"))
        x += small_w + SOUTH_CHANNEL
        rows.append(("u_buffers/%s/u_macro" % right, "fakeram7_256x32", x, 0.0, "R0"))
        x += small_w + BACK_GAP

    return [(name, master, round(x, 3), round(y, 3), orient) for name, master, x, y, orient in rows]


def south_pin_span(width, height):
    first = min(x for _, master, x, _, _ in macro_table(width, height) if master == "fakeram7_256x32")
    return MARGIN + 4.0, MARGIN + first - 4.0


def macros_tcl(width, height):
    lines = ["set block [ord::get_db_block]"]
    for name, master, x, y, orient in macro_table(width, height):
        lines.append("set found [$block findInst {%s}]" % name)
        lines.append("if {$found eq \"NULL\" || [[$found getMaster] getName] ne \"%s\"} {" % master)
        lines.append("  utl::error FLW 901 \"no %s at %s\"" % (master, name))
        lines.append("}")
        lines.append("place_in_core {%s} %.3f %.3f %s" % (name, x + MARGIN, y + MARGIN, orient))
    return "\n".join(lines)


def pins_tcl(width, height):
    low, high = south_pin_span(width, height)
    west = "fill_* drain_*"
    south = "ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_* test_mode"
    return "\n".join([
        "set_io_pin_constraint -region left:* -pin_names [get_ports {%s}]" % west,
        "set_io_pin_constraint -region bottom:%.2f-%.2f -pin_names [get_ports {%s}]" % (low, high, south),
    ])


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    what = sys.argv[1]
    report = sys.argv[2] if len(sys.argv) == 3 else None
    width, height = outline(report)
    if what == "die":
        print("0 0 %.3f %.3f" % (width + 2 * MARGIN, height + 2 * MARGIN))
    elif what == "core":
        print("%.3f %.3f %.3f %.3f" % (MARGIN, MARGIN, width + MARGIN, height + MARGIN))
    elif what == "outline":
        cells = cell_area(report)
        print("core %.3f x %.3f um from %.0f um2 of cells%s and %.0f um2 of macros at %.0f%%"
              % (width, height, cells, "" if report and os.path.exists(report) else " (estimate)",
                 macro_area(), 100 * UTILIZATION))
    elif what == "macros":
        print(macros_tcl(width, height))
    elif what == "pins":
        print(pins_tcl(width, height))
    elif what == "table":
        for row in macro_table(width, height):
            print("%-32s %-18s %9.3f %9.3f %s" % row)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
