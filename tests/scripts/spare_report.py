#!/usr/bin/env python3
"""Spare cells of a placed or routed Croaker-WGE database, held to their targets.

Run with OpenROAD's Python:
    openroad -python -exit tests/scripts/spare_report.py DB.odb [--edits EDITS.json]
EDITS.json damages the database first, so that the report can be seen to fail.
"""
import argparse
import json
import os
import sys

import numpy
import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MIX = os.path.join(ROOT, "flow", "spares.tsv")
TIE = "TIELOx1_ASAP7_75t_L"
PREFIX = "spare_c"


def read_mix():
    mix = {}
    with open(MIX) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            master, count = line.split("\t")[:2]
            mix[master] = int(count)
    return mix


def release(inst):
    """Clears dont_touch on an instance and its nets, which odb needs for an edit."""
    held = [inst] + [t.getNet() for t in inst.getITerms() if t.getNet() is not None and t.getNet().isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    return held


def apply_edits(block, edits):
    for edit in edits:
        if edit["kind"] == "remove_kind":
            for inst in list(block.getInsts()):
                if inst.getMaster().getName() == edit["master"] and inst.getName().startswith(PREFIX) \
                        and not inst.getName().startswith("spare_%s_" % edit["keep"]):
                    release(inst)
                    odb.dbInst_destroy(inst)
            continue
        inst = block.findInst(edit["instance"])
        if inst is None:
            raise ValueError("no instance %s" % edit["instance"])
        held = release(inst)
        if edit["kind"] == "remove":
            odb.dbInst_destroy(inst)
            held = held[1:]
        elif edit["kind"] == "untie":
            inst.findITerm(edit["pin"]).disconnect()
        elif edit["kind"] == "load":
            # the output drives the first input of another instance
            target = block.findInst(edit["load"])
            held += release(target)
            output = inst.findITerm(edit["pin"])
            net = output.getNet() or odb.dbNet_create(block, "damage_" + edit["instance"])
            output.connect(net)
            target.findITerm(edit["load_pin"]).connect(net)
        elif edit["kind"] == "master":
            master = block.getDataBase().findMaster(edit["master"])
            inst.swapMaster(master)
        elif edit["kind"] == "move":
            inst.setPlacementStatus("PLACED")
            inst.setLocation(int(edit["x"]), int(edit["y"]))
        elif edit["kind"] == "unpower":
            inst.findITerm("VDD").disconnect()
        elif edit["kind"] == "touchable":
            held = held[1:]
        else:
            raise ValueError("unknown edit %s" % edit["kind"])
        for item in held:
            item.setDoNotTouch(True)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--edits")
    parser.add_argument("--share", type=float, nargs=2, default=[1.0, 3.0],
                        help="spare area as a percentage of the other standard cells' area")
    parser.add_argument("--max-area", type=float,
                        help="largest area in um2 of the standard cells without the spares")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="largest Manhattan distance in um from a logic cell to a spare of each kind")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if args.edits:
        with open(args.edits) as edits:
            apply_edits(block, json.load(edits))
    dbu = db.getTech().getDbUnitsPerMicron()
    mix = read_mix()
    failures = []

    # Spares and the rest
    spares = []
    logic = []
    area = {"spare": 0.0, "other": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() not in ("CORE", "CORE_TIELOW", "CORE_TIEHIGH"):
            continue
        cell_area = master.getWidth() * master.getHeight() / dbu / dbu
        if inst.getName().startswith(PREFIX):
            spares.append(inst)
            area["spare"] += cell_area
        else:
            logic.append(inst)
            area["other"] += cell_area
    if not spares:
        print("FAIL: no spare cells in %s" % args.database)
        return 1

    # Count by kind and cluster
    clusters = {}
    for inst in spares:
        cluster = inst.getName()[len("spare_"):].split("_")[0]
        master = inst.getMaster().getName()
        clusters.setdefault(cluster, {}).setdefault(master, []).append(inst)
    kinds = {}
    for cluster, members in sorted(clusters.items()):
        inputs = sum(len([t for t in inst.getITerms() if t.isInputSignal()])
                     for insts in members.values() for inst in insts
                     if inst.getMaster().getName() != TIE)
        for master, count in mix.items():
            found = len(members.get(master, []))
            if found != count:
                failures.append("cluster %s has %d %s, the mix gives %d" % (cluster, found, master, count))
        for master in members:
            if master not in mix and master != TIE:
                failures.append("cluster %s holds %s, which the mix does not name" % (cluster, master))
        ties = len(members.get(TIE, []))
        if ties == 0 and inputs:
            failures.append("cluster %s has no tie cell" % cluster)
        for master, insts in members.items():
            kinds.setdefault(master, []).extend(insts)

    print("SPARES %d cells in %d clusters" % (len(spares), len(clusters)))
    print("%-24s %8s %10s" % ("kind", "cells", "area um2"))
    for master in sorted(kinds):
        insts = kinds[master]
        kind_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts) / dbu / dbu
        print("%-24s %8d %10.2f" % (master, len(insts), kind_area))
    share = 100.0 * area["spare"] / area["other"]
    print("SPARES area %.2f um2, %.2f%% of the other standard cells' %.1f um2 (%.1f um2 in all)"
          % (area["spare"], share, area["other"], area["spare"] + area["other"]))
    if args.max_area is not None and area["other"] > args.max_area:
        failures.append("standard cells without the spares take %.1f um2, over %g um2" % (area["other"], args.max_area))
    low, high = args.share
    if not low <= share <= high:
        failures.append("spare area is %.2f%% of the standard-cell area, outside %g to %g%%" % (share, low, high))

    # Each spare: held, low-leakage, inputs tied, outputs open
    for inst in spares:
        name = inst.getName()
        master = inst.getMaster().getName()
        if master.endswith("_SL"):
            failures.append("%s is SLVT (%s)" % (name, master))
        if not inst.isDoNotTouch():
            failures.append("%s is not dont_touch" % name)
        if not inst.isPlaced():
            failures.append("%s is not placed" % name)
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                supply = iterm.getNet()
                if supply is None or supply.getSigType() != mterm.getSigType():
                    failures.append("%s/%s is on no supply net" % (name, mterm.getName()))
                continue
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            pin = "%s/%s" % (name, mterm.getName())
            if iterm.isInputSignal():
                driver = None
                if net is not None:
                    driver = [t for t in net.getITerms() if t.isOutputSignal()]
                if not driver or len(driver) != 1 or not driver[0].getInst().getMaster().getName().startswith("TIE") \
                        or not driver[0].getInst().getName().startswith(PREFIX):
                    failures.append("%s is not tied by a spare tie cell" % pin)
            elif iterm.isOutputSignal() and net is not None:
                loads = [t for t in net.getITerms() if t.isInputSignal()]
                if master == TIE:
                    others = [t for t in loads if not t.getInst().getName().startswith(PREFIX)]
                    if others:
                        failures.append("%s also ties %s" % (pin, others[0].getInst().getName()))
                    if not net.isDoNotTouch():
                        failures.append("tie net %s is not dont_touch" % net.getName())
                elif loads or net.getBTerms():
                    failures.append("%s drives %s" % (pin, net.getName()))

    # Reach: every logic cell to the nearest spare of each kind
    points = numpy.array([centre(inst) for inst in logic], dtype=float)
    names = [inst.getName() for inst in logic]
    print("%-24s %14s  %s" % ("kind", "farthest um", "cell"))
    for master in sorted(mix):
        insts = kinds.get(master, [])
        if not insts:
            failures.append("no spare %s at all" % master)
            continue
        sites = numpy.array([centre(inst) for inst in insts], dtype=float)
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in sites:
            nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
        worst = int(numpy.argmax(nearest))
        distance = nearest[worst] / dbu
        print("%-24s %14.1f  %s" % (master, distance, names[worst]))
        if distance > args.reach:
            failures.append("%s lies %.1f um from the nearest %s, over %g um" % (names[worst], distance, master, args.reach))

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        print("FAIL: %d spare targets missed" % len(failures))
        return 1
    print("PASS: spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
