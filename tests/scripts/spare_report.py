#!/usr/bin/env python3
"""Spare cells of a placed or routed Croaker-WGE database, held to their targets.

Run with OpenROAD's Python:
    openroad -python -exit tests/scripts/spare_report.py DB.odb [--edits EDITS.json] [--used CONNECTIONS.tsv]
EDITS.json damages the database first, so that the report can be seen to fail.
CONNECTIONS.tsv is a metal-only change's table, whose spare_c* instances are in use.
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


def read_connections(path):
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            instance, pin, net = line.rstrip("\n").split("\t")[:3]
            rows.append((instance, pin, net))
    return rows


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
        elif edit["kind"] == "tie":
            # the pin goes back onto a tie net, as a change that missed it would leave it
            net = block.findNet(edit["net"])
            if net is None:
                raise ValueError("no net %s" % edit["net"])
            if net.isDoNotTouch():
                net.setDoNotTouch(False)
                held.append(net)
            iterm = inst.findITerm(edit["pin"])
            iterm.disconnect()
            iterm.connect(net)
        else:
            raise ValueError("unknown edit %s" % edit["kind"])
        for item in held:
            item.setDoNotTouch(True)


def drivers(net):
    """Output pins and input ports on a net."""
    found = [t for t in net.getITerms() if t.isOutputSignal()]
    return found + [b for b in net.getBTerms() if b.getIoType() == "INPUT"]


def tie_driven(net, cluster=None):
    driver = drivers(net) if net is not None else []
    if len(driver) != 1 or not isinstance(driver[0], odb.dbITerm):
        return False
    inst = driver[0].getInst()
    if cluster is not None and not inst.getName().startswith("spare_%s_" % cluster):
        return False
    return inst.getMaster().getName().startswith("TIE")


def check_used(inst, named, cluster, failures):
    """A spare that a connections table puts to use."""
    name = inst.getName()
    master = inst.getMaster().getName()
    if not master.endswith("_L") and not master.endswith("_SL"):
        failures.append("%s is not LVT (%s)" % (name, master))
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = "%s/%s" % (name, mterm.getName())
        net = iterm.getNet()
        wanted = named.get(mterm.getName())
        if wanted is None:
            if not iterm.isInputSignal():
                failures.append("%s is an output of a used spare, and the table has no row for it" % pin)
            elif not tie_driven(net, cluster):
                failures.append("%s is on %s, off its cluster's tie net, and the table has no row for it"
                                % (pin, net.getName() if net else "no net"))
            continue
        if net is None:
            failures.append("listed spare left unconnected: %s is on no net, the table gives %s" % (pin, wanted))
            continue
        if tie_driven(net):
            failures.append("listed spare left unconnected: %s is still on tie net %s, the table gives %s"
                            % (pin, net.getName(), wanted))
            continue
        if net.getName() != wanted:
            failures.append("%s is on %s, the table gives %s" % (pin, net.getName(), wanted))
        if iterm.isInputSignal():
            driver = drivers(net)
            if len(driver) != 1:
                failures.append("%s is on %s, which has %d drivers" % (pin, net.getName(), len(driver)))
        elif iterm.isOutputSignal():
            loads = [t for t in net.getITerms() if t.isInputSignal()]
            ports = [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            if not loads and not ports:
                failures.append("%s drives no load on %s" % (pin, net.getName()))


def connections_off_tie(inst):
    """Pins of an unlisted spare that a change has connected."""
    found = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK") or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        if iterm.isInputSignal() and not tie_driven(net):
            found.append("%s on %s" % (iterm.getMTerm().getName(), net.getName()))
        elif iterm.isOutputSignal() and ([t for t in net.getITerms() if t.isInputSignal()] or net.getBTerms()):
            found.append("%s drives %s" % (iterm.getMTerm().getName(), net.getName()))
    return found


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
    parser.add_argument("--used", metavar="CONNECTIONS",
                        help="connections table of a metal-only change, whose spare_c* instances are in use")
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

    # Spares in use, from the change's table
    listed = {}
    if args.used:
        for instance, pin, net_name in read_connections(args.used):
            inst = block.findInst(instance)
            if inst is None:
                failures.append("%s of the table is not in the database" % instance)
                continue
            iterm = inst.findITerm(pin)
            if iterm is None:
                failures.append("%s of the table has no pin %s" % (instance, pin))
                continue
            if instance.startswith(PREFIX):
                listed.setdefault(instance, {})[pin] = net_name
            elif iterm.getNet() is None or iterm.getNet().getName() != net_name:
                failures.append("%s/%s is on %s, the table gives %s"
                                % (instance, pin, iterm.getNet().getName() if iterm.getNet() else "no net", net_name))
    used = [inst for inst in spares if inst.getName() in listed]
    left = [inst for inst in spares if inst.getName() not in listed]

    # Count by kind and cluster
    clusters = {}
    for inst in left:
        cluster = inst.getName()[len("spare_"):].split("_")[0]
        master = inst.getMaster().getName()
        clusters.setdefault(cluster, {}).setdefault(master, []).append(inst)
    taken = {}
    for inst in used:
        cluster = inst.getName()[len("spare_"):].split("_")[0]
        clusters.setdefault(cluster, {})
        taken.setdefault(cluster, {}).setdefault(inst.getMaster().getName(), []).append(inst)
    kinds = {}
    for cluster, members in sorted(clusters.items()):
        inputs = sum(len([t for t in inst.getITerms() if t.isInputSignal()])
                     for insts in members.values() for inst in insts
                     if inst.getMaster().getName() != TIE)
        inputs += sum(len([t for t in inst.getITerms() if t.isInputSignal()]) - len(listed[inst.getName()])
                      for insts in taken.get(cluster, {}).values() for inst in insts)
        for master, count in mix.items():
            found = len(members.get(master, []))
            spent = len(taken.get(cluster, {}).get(master, []))
            if args.used and found + spent != count:
                failures.append("cluster %s has %d %s left and %d used, the mix gives %d"
                                % (cluster, found, master, spent, count))
            elif not args.used and found != count:
                failures.append("cluster %s has %d %s, the mix gives %d" % (cluster, found, master, count))
        for master in members:
            if master not in mix and master != TIE:
                failures.append("cluster %s holds %s, which the mix does not name" % (cluster, master))
        ties = len(members.get(TIE, []))
        if ties == 0 and inputs:
            failures.append("cluster %s has no tie cell" % cluster)
        for master, insts in members.items():
            kinds.setdefault(master, []).extend(insts)

    def area_of(insts):
        return sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts) / dbu / dbu

    print("SPARES %d cells in %d clusters" % (len(spares), len(clusters)))
    if args.used:
        spent = {}
        for inst in used:
            spent.setdefault(inst.getMaster().getName(), []).append(inst)
        print("SPARES %d used by %s, %d left" % (len(used), args.used, len(left)))
        print("%-24s %8s %8s %12s %12s" % ("kind", "left", "used", "left um2", "used um2"))
        for master in sorted(set(kinds) | set(spent)):
            print("%-24s %8d %8d %12.2f %12.2f" % (master, len(kinds.get(master, [])), len(spent.get(master, [])),
                                                 area_of(kinds.get(master, [])), area_of(spent.get(master, []))))
    else:
        print("%-24s %8s %10s" % ("kind", "cells", "area um2"))
        for master in sorted(kinds):
            print("%-24s %8d %10.2f" % (master, len(kinds[master]), area_of(kinds[master])))
    share = 100.0 * area["spare"] / area["other"]
    print("SPARES area %.2f um2, %.2f%% of the other standard cells' %.1f um2 (%.1f um2 in all)"
          % (area["spare"], share, area["other"], area["spare"] + area["other"]))
    if args.used:
        # Used spares keep their spare_c names, so the share above still counts them
        print("SPARES area left %.2f um2, used %.2f um2 (both in the share)" % (area_of(left), area_of(used)))
    if args.max_area is not None and area["other"] > args.max_area:
        failures.append("standard cells without the spares take %.1f um2, over %g um2" % (area["other"], args.max_area))
    low, high = args.share
    if not low <= share <= high:
        failures.append("spare area is %.2f%% of the standard-cell area, outside %g to %g%%" % (share, low, high))

    # Each spare: held, low-leakage, inputs tied, outputs open
    for inst in spares:
        name = inst.getName()
        master = inst.getMaster().getName()
        cluster = name[len("spare_"):].split("_")[0]
        if master.endswith("_SL"):
            failures.append("%s is SLVT (%s)" % (name, master))
        if not inst.isDoNotTouch():
            failures.append("%s is not dont_touch" % name)
        if not inst.isPlaced():
            failures.append("%s is not placed" % name)
        # A used spare, or one that a change has connected, is held to the table instead
        connected = []
        if name in listed:
            check_used(inst, listed[name], cluster, failures)
        elif args.used and master != TIE:
            connected = connections_off_tie(inst)
            if connected:
                failures.append("used spare left off the list: %s (%s)" % (name, ", ".join(connected)))
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                supply = iterm.getNet()
                if supply is None or supply.getSigType() != mterm.getSigType():
                    failures.append("%s/%s is on no supply net" % (name, mterm.getName()))
                continue
            if mterm.getSigType() not in ("SIGNAL", "CLOCK") or name in listed or connected:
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
    # Used spares count as logic cells here, and only the spares left can serve them
    points = numpy.array([centre(inst) for inst in logic + used], dtype=float)
    names = [inst.getName() for inst in logic + used]
    print("%-24s %14s  %s" % ("kind", "farthest um", "cell"))
    for master in sorted(mix):
        insts = kinds.get(master, [])
        if not insts:
            failures.append("no spare %s %s" % (master, "left" if args.used else "at all"))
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
