#!/usr/bin/env python3
"""Pin activities of one device instance in a Verilator SAIF, as a Tcl list.

    tests/scripts/idle_ratio_activity.py IN.saif SCOPE START_NS OUT.tcl

OUT holds "pin density duty" triples (transitions per second) for the ports of the
device and the pins of its cells. We read the SAIF ourselves because its instance
names carry the flat netlist's slashes, which the SAIF reader of the timer can't
parse. Verilator books the time before $dumpvars as T0 of every net, so that time
is taken off DURATION and T0 here. It also counts a net that is high when the dump
starts as one toggle, which we drop for nets that stay high over the whole window.
"""

import re
import sys

SCALE = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}
ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$")


def main():
    source, scope, start_ns, target = sys.argv[1], sys.argv[2].split("/"), float(sys.argv[3]), sys.argv[4]
    unit = None
    duration = None
    path = []
    kinds = []
    triples = []
    with open(source) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE (\d+)\s*(fs|ps|ns|us|ms|s)\)", text)
                unit = int(match.group(1)) * SCALE[match.group(2)]
            elif text.startswith("(DURATION"):
                duration = int(re.match(r"\(DURATION (\d+)\)", text).group(1))
            elif text.startswith("(INSTANCE "):
                path.append(text.split(None, 1)[1].replace("\\", ""))
                kinds.append("instance")
            elif text == "(NET" or text == "(PORT":
                kinds.append("list")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    path.pop()
            elif path[:len(scope)] == scope and len(path) <= len(scope) + 1:
                match = ENTRY.match(text)
                if match:
                    name = match.group(1).replace("\\", "")
                    inside = path[len(scope):]
                    triples.append(("/".join(inside + [name]), int(match.group(2)), int(match.group(3)), int(match.group(4))))

    if unit is None or duration is None:
        print("FAIL: %s has no TIMESCALE or DURATION" % source)
        return 1
    start = int(round(start_ns * 1e-9 / unit))
    window = duration - start
    if window <= 0:
        print("FAIL: window start %s ns lies after the end of %s" % (start_ns, source))
        return 1
    if not triples:
        print("FAIL: no nets under %s in %s" % ("/".join(scope), source))
        return 1
    early = [name for name, low, _, _ in triples if low < start]
    if early:
        print("FAIL: %d nets were high before the dump started, first %s" % (len(early), early[0]))
        return 1

    seconds = window * unit
    with open(target, "w") as handle:
        for name, low, high, toggles in triples:
            if high == window and toggles == 1:
                toggles = 0
            handle.write("{%s} %.6g %.4f\n" % (name, toggles / seconds, high / window))
    print("%d pins and nets over %.3f us" % (len(triples), seconds * 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
