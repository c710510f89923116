#!/usr/bin/env python3
"""Rule report of a routed block, with the power of its idle bench run.

    tests/scripts/rule_report.py --db DESIGN.odb --idle-run DIR --out REPORT.rst [--build DIR]

DIR is the build folder of tests/scripts/idle_ratio.sh. The report is written only
when every input could be read, and the exit status is 1 when a rule count is not
zero or an idle figure is beyond its limit.
"""

import argparse
import filecmp
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
IDLE_LIMIT_PCT = 15.0
GATED_LIMIT_PCT = 90.0
ANNOTATED_MIN = 0.9

RULES = [
    ("trunk_layer", "1", "clock trunk runs below M6 longer than a pin-access stub"),
    ("padding", "2", "padded cells less than one site from a neighbour"),
    ("reserved_track", "3", "M7 shapes of the block over a reserved track"),
]


class InputError(Exception):
    pass


def shown(path):
    """A path relative to the checkout when it lies inside it."""
    path = os.path.abspath(path)
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def read(path):
    if not os.path.isfile(path):
        raise InputError("no file %s" % shown(path))
    with open(path, errors="replace") as handle:
        return handle.read()


def bench_window(folder, run):
    path = os.path.join(folder, "%s.sim.log" % run)
    text = read(path)
    match = re.search(r"^WINDOW (\S+) from ([\d.]+) ns to ([\d.]+) ns, (\d+) core cycles, (\d+) bench errors, (\d+) headers taken",
                      text, re.M)
    if not match:
        raise InputError("the %s run never closed its window (%s)" % (run, shown(path)))
    if int(match.group(5)):
        raise InputError("the bench found %s errors in the %s run (%s)" % (match.group(5), run, shown(path)))
    return {"from": float(match.group(2)), "to": float(match.group(3)), "cycles": int(match.group(4)),
            "headers": int(match.group(6))}


def window_power(folder, run):
    """Total power of each group in mW, and the share of pins with activity."""
    path = os.path.join(folder, "%s.power.log" % run)
    text = read(path)
    power = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        match = re.search(r"^%s[ \t]+(\S+)[ \t]+(\S+)[ \t]+(\S+)[ \t]+(\S+)[ \t]" % group, text, re.M)
        try:
            power[group] = 1e3 * float(match.group(4))
        except (AttributeError, ValueError):
            raise InputError("no %s total in %s" % (group, shown(path)))
    annotated = re.search(r"^activity set on (\d+) of (\d+) pins", text, re.M)
    if not annotated or int(annotated.group(2)) == 0:
        raise InputError("no activity annotation line in %s" % shown(path))
    share = int(annotated.group(1)) / int(annotated.group(2))
    if share < ANNOTATED_MIN:
        raise InputError("only %.1f%% of the pins got activity in %s" % (100 * share, shown(path)))
    power["cells"] = power["Sequential"] + power["Combinational"] + power["Clock"]
    power["annotated"] = share
    parasitics = re.search(r"^parasitics from (\S+)", text, re.M)
    power["parasitics"] = shown(parasitics.group(1)) if parasitics else "estimated from placement"
    return power


def idle_run_design(folder, design):
    """Netlist of the idle run, after checking that it was written from this database."""
    listed = read(os.path.join(folder, "netlist.txt")).strip()
    netlist = listed if os.path.isfile(listed) else os.path.join(folder, os.path.basename(listed))
    if not os.path.isfile(netlist):
        raise InputError("the idle run's netlist %s is gone" % listed)

    script = read(os.path.join(folder, "write_netlist.tcl"))
    match = re.search(r"^read_db \{(.*)\}", script, re.M)
    if not match:
        raise InputError("no read_db line in %s" % shown(os.path.join(folder, "write_netlist.tcl")))
    source = match.group(1)

    # The run records the path it was given, which a copied build folder no longer has
    if os.path.realpath(source) != os.path.realpath(design):
        if not os.path.isfile(source) or not filecmp.cmp(source, design, shallow=False):
            raise InputError("the idle run simulated a netlist of %s, not of %s" % (source, shown(design)))
    if os.path.getmtime(netlist) < os.path.getmtime(design):
        raise InputError("the idle run's netlist %s is older than %s" % (shown(netlist), shown(design)))
    return netlist


def gated_flops(netlist, build):
    log = os.path.join(build, "gated_flops.log")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "scripts", "gated_flops.py"), netlist,
                             "--build", os.path.join(build, "gated_flops")],
                            cwd=ROOT, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    match = re.search(r"^(?:PASS|FAIL): (\d+) of (\d+) core_clk flops", result.stdout, re.M)
    if not match:
        raise InputError("no gated-flop count in %s" % shown(log))
    return int(match.group(1)), int(match.group(2)), log


def rule_counts(design, build):
    """Counts of the three rules from make rules, and the lines naming each violation."""
    log = os.path.join(build, "rules.log")
    result = subprocess.run(["make", "--no-print-directory", "-C", ROOT, "rules", "RULES_DB=%s" % design],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(text)
    counts = {}
    for key, _, _ in RULES:
        match = re.search(r"^RULES %s (\d+)$" % key, text, re.M)
        if not match:
            raise InputError("no count for %s in %s" % (key, shown(log)))
        counts[key] = int(match.group(1))
    if result.returncode != 0 and not sum(counts.values()):
        raise InputError("make rules failed with every count at zero (%s)" % shown(log))
    found = re.findall(r"^rule \d: .*$", text, re.M)
    return counts, found, log


def commit(skip):
    def git(*words):
        result = subprocess.run(["git", "-C", ROOT] + list(words), capture_output=True, text=True)
        if result.returncode != 0:
            raise InputError("git %s: %s" % (" ".join(words), result.stderr.strip()))
        return result.stdout
    head = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line[3:] != skip]
    return head, changed


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--idle-run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "rule_report"))
    args = parser.parse_args()
    design = os.path.abspath(args.db)
    folder = os.path.abspath(args.idle_run)
    out = os.path.abspath(args.out)

    # Idle run first, because it is quick to read
    windows = {run: bench_window(folder, run) for run in ("idle", "workload")}
    power = {run: window_power(folder, run) for run in ("idle", "workload")}
    if power["workload"]["cells"] <= 0:
        raise InputError("no workload standard-cell power")
    if not os.path.isfile(design):
        raise InputError("no database %s" % shown(design))
    netlist = idle_run_design(folder, design)
    head, changed = commit(os.path.relpath(out, ROOT))

    os.makedirs(args.build, exist_ok=True)
    gated, flops, gated_log = gated_flops(netlist, args.build)
    counts, found, rules_log = rule_counts(design, args.build)

    ratio = 100 * power["idle"]["cells"] / power["workload"]["cells"]
    gated_pct = 100.0 * gated / flops
    state = "with uncommitted changes to %d files" % len(changed) if changed else "with a clean tree"

    text = [
        ".. Generated by ``make rule-report``. Do not edit by hand: run it again instead.",
        "",
        "Rule report",
        "===========",
        "",
        "The routed block ``%s`` was read at commit %s, %s." % (shown(design), head[:12], state),
        "The idle figures come from the idle-ratio check's bench runs of that block's netlist.",
        "",
        "Manufacturability rules",
        "-----------------------",
        "",
    ]
    text += table(["rule", "counted", "count"],
                  [[number, what, counts[key]] for key, number, what in RULES])
    if found:
        shown_count = "" if len(found) <= 20 else " (first 20 of %d)" % len(found)
        text += ["", "Violations named by the rule script%s::" % shown_count, ""]
        text += ["    " + line for line in found[:20]]
    if counts["reserved_track"] > len([line for line in found if line.startswith("rule 3")]):
        text += ["", "Rule 3 also counts special-wire shapes, which the script does not name."]

    text += ["", "Idle power", "----------", ""]
    rows = []
    for run in ("idle", "workload"):
        window, figures = windows[run], power[run]
        rows.append([run, "%.1f to %.1f ns" % (window["from"], window["to"]), "{:,}".format(window["cycles"]),
                     window["headers"], "%.3f" % figures["cells"], "%.3f" % figures["Sequential"],
                     "%.3f" % figures["Combinational"], "%.3f" % figures["Clock"], "%.3f" % figures["Macro"],
                     "%.1f%%" % (100 * figures["annotated"])])
    text += table(["run", "window", "cycles", "headers", "cells mW", "seq. mW", "comb. mW", "clock mW",
                   "macros mW", "annotated"], rows)
    text += [
        "",
        "Power is in mW at the typical corner, and the standard cells are sequential, combinational",
        "and clock power together. The macros use the kit's typical-only SRAM views, so their",
        "figures are estimates.",
        "",
    ]
    text += table(["figure", "limit", "measured", "result"], [
        ["idle standard-cell power against the workload's", "%g%%" % IDLE_LIMIT_PCT, "%.1f%%" % ratio,
         "pass" if ratio <= IDLE_LIMIT_PCT else "miss"],
        ["core_clk flops behind a clock gate", "%g%%" % GATED_LIMIT_PCT,
         "{:,} of {:,} ({:.1f}%)".format(gated, flops, gated_pct),
         "pass" if gated_pct >= GATED_LIMIT_PCT else "miss"],
    ])

    text += ["", "Inputs", "------", ""]
    text += table(["input", "path"], [
        ["routed database", shown(design)],
        ["rule counts (make rules)", shown(rules_log)],
        ["idle-ratio run", shown(folder)],
        ["netlist simulated", shown(netlist)],
        ["parasitics of the power runs", power["idle"]["parasitics"]],
        ["gated-flop count", shown(gated_log)],
    ])
    if changed:
        text += ["", "Files changed against the commit: %s." % ", ".join(sorted(changed)[:12])]

    # Written whole, so that a failed run leaves the old report as it was
    with open(out + ".part", "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(out + ".part", out)

    print("rules: " + ", ".join("%s %d" % (key, counts[key]) for key, _, _ in RULES))
    print("idle ratio %.1f%% (limit %g%%), gated flops %.1f%% (limit %g%%)" % (ratio, IDLE_LIMIT_PCT, gated_pct, GATED_LIMIT_PCT))
    print("report written to %s" % shown(out))
    failed = False
    if sum(counts.values()):
        print("FAIL: manufacturability rules broken, %s" % ", ".join("%s %d" % item for item in counts.items() if item[1]))
        failed = True
    if ratio > IDLE_LIMIT_PCT or gated_pct < GATED_LIMIT_PCT:
        print("FAIL: idle figures beyond their limits")
        failed = True
    if failed:
        return 1
    print("PASS: rule report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print("FAIL: %s, so no report was written" % error)
        sys.exit(1)
