#!/usr/bin/env bash
# Idle against workload standard-cell power, from bench runs of the layout's netlist
#
#   tests/scripts/idle_ratio.sh [--build DIR] [--windows FILE] [--spef FILE] [--bench FILE] DESIGN.odb
#
# --windows replaces the two runs' bench arguments (a line "idle ARGS" and a line
# "workload ARGS"). Without --spef the parasitics are estimated from placement.
# The bench is the one that design.json names, unless --bench names another.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$root/build/checks/idle_ratio"
windows=""
spef=""
bench=""
while [ $# -gt 1 ]; do
  case "$1" in
    --build) build="$2"; shift 2 ;;
    --windows) windows="$2"; shift 2 ;;
    --spef) spef="$2"; shift 2 ;;
    --bench) bench="$2"; shift 2 ;;
    *) echo "FAIL: unknown option $1"; exit 1 ;;
  esac
done
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "FAIL: no database ${1:-given}"
  exit 1
fi
design="$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
build="$(mkdir -p "$build" && cd "$build" && pwd)"
cd "$root" || exit 1
if [ -z "$bench" ]; then
  bench=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['files'][0])") || exit 1
fi
if [ ! -f "$bench" ]; then
  echo "FAIL: no bench $bench"
  exit 1
fi
limit=15

# Bench arguments of each run
# The idle window is the bench's own idle stretch, about 3,000 core cycles with
# enable set and nothing queued. The workload window runs from the header of the
# second tile to that of the last one, so the first fill and the final drain are
# left out.
idle_args="+test=idle +window=idle"
workload_args="+test=workload +window=headers +from=2 +to=10"
if [ -n "$windows" ]; then
  idle_args=$(sed -n 's/^idle[[:space:]]\+//p' "$windows")
  workload_args=$(sed -n 's/^workload[[:space:]]\+//p' "$windows")
  if [ -z "$idle_args" ] || [ -z "$workload_args" ]; then
    echo "FAIL: $windows lacks an idle or a workload line"
    exit 1
  fi
fi

# Netlist and cell models
python3 - "$design" "$build" > "$build/netlist.log" 2>&1 <<'EOF'
import os
import sys
sys.path.insert(0, "tests/scripts")
import netlist
design, build = sys.argv[1], sys.argv[2]
path = netlist.netlist_path(design, build)
top = netlist.flat_top(netlist.read_netlist(path))
used = {cell for cell, _, _ in top.instances}
cells = netlist.read_liberty(netlist.liberty_files(), used)
with open(os.path.join(build, "cells.v"), "w") as handle:
    for name in sorted(used):
        if not name.startswith("fakeram7_"):
            handle.write(netlist.cell_model(name, cells.get(name)))
with open(os.path.join(build, "netlist.txt"), "w") as handle:
    handle.write(path + "\n")
print("%s: %d instances" % (path, len(top.instances)))
EOF
if [ $? -ne 0 ]; then
  cat "$build/netlist.log"
  echo "FAIL: no netlist or cell models from $design"
  exit 1
fi
netlist=$(cat "$build/netlist.txt")

# Simulator, rebuilt only when the netlist is newer
simulator="$build/obj/idle_ratio"
if [ ! -x "$simulator" ] || [ "$netlist" -nt "$simulator" ] || [ tests/scripts/idle_ratio_top.sv -nt "$simulator" ] \
    || [ "$bench" -nt "$simulator" ]; then
  rm -rf "$build/obj"
  if ! verilator --binary --timing -j 4 --trace-saif --top-module idle_ratio_top -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -O1 --x-assign unique --x-initial unique -Mdir "$build/obj" -o idle_ratio \
      tests/scripts/idle_ratio_top.sv "$bench" "$build/cells.v" "$netlist" \
      models/fakeram7_256x32.sv models/fakeram7_64x256.sv models/fakeram7_2048x39.sv > "$build/verilator.log" 2>&1; then
    tail -20 "$build/verilator.log"
    echo "FAIL: Verilator could not build the netlist bench"
    exit 1
  fi
fi

# Both runs side by side, each cut to its window
for run in idle workload; do
  args="${run}_args"
  "$simulator" ${!args} +dump="$build/$run.saif" +verilator+rand+reset+2 > "$build/$run.sim.log" 2>&1 &
done
wait

status=0
for run in idle workload; do
  window=$(grep "^WINDOW " "$build/$run.sim.log")
  if [ -z "$window" ]; then
    grep -E "^ERROR|^BENCH" "$build/$run.sim.log" | head -5
    echo "FAIL: the $run run never closed its window (log $build/$run.sim.log)"
    exit 1
  fi
  echo "$run: $window"
  if ! echo "$window" | grep -q ", 0 bench errors,"; then
    grep "^ERROR" "$build/$run.sim.log" | head -5
    echo "FAIL: the bench found errors in the $run run"
    status=1
  fi
  start=$(echo "$window" | sed -n 's/.* from \([0-9.]*\) ns .*/\1/p')
  python3 tests/scripts/idle_ratio_activity.py "$build/$run.saif" idle_ratio_top/bench/dut "$start" \
    "$build/$run.activity.tcl" || exit 1
done
[ $status -eq 0 ] || exit 1

# Power of each window, one session a run
for run in idle workload; do
  IDLE_RATIO_DB="$design" IDLE_RATIO_ACTIVITY="$build/$run.activity.tcl" IDLE_RATIO_SPEF="$spef" CROAKER_FLOW="$root/flow" \
    openroad -no_init -no_splash -threads 4 -exit tests/scripts/idle_ratio_power.tcl > "$build/$run.power.log" 2>&1 &
done
wait

python3 - "$build" "$limit" <<'EOF'
import re
import sys
build, limit = sys.argv[1], float(sys.argv[2])
totals = {}
for run in ("idle", "workload"):
    with open("%s/%s.power.log" % (build, run)) as handle:
        text = handle.read()
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro"):
        match = re.search(r"^%s[ \t]+(\S+)[ \t]+(\S+)[ \t]+(\S+)[ \t]+(\S+)" % name, text, re.M)
        if not match:
            print("FAIL: no %s line in the %s power report (%s/%s.power.log)" % (name, run, build, run))
            sys.exit(1)
        groups[name] = float(match.group(4))
    annotated = re.search(r"^activity set on (\d+) of (\d+) pins", text, re.M)
    if not annotated or int(annotated.group(2)) == 0:
        print("FAIL: no activity annotation figures in the %s power log" % run)
        sys.exit(1)
    share = int(annotated.group(1)) / int(annotated.group(2))
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    totals[run] = (cells, share)
    print("%s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, %.1f%% of pins annotated"
          % (run, cells * 1e3, groups["Sequential"] * 1e3, groups["Combinational"] * 1e3, groups["Clock"] * 1e3,
             groups["Macro"] * 1e3, 100 * share))
failed = False
for run, (cells, share) in totals.items():
    if share < 0.9:
        print("FAIL: only %.1f%% of the pins got activity from the %s run" % (100 * share, run))
        failed = True
if totals["workload"][0] <= 0:
    print("FAIL: no workload power")
    sys.exit(1)
ratio = 100 * totals["idle"][0] / totals["workload"][0]
print("idle ratio %.1f%% (limit %g%%)" % (ratio, limit))
if ratio > limit:
    print("FAIL: idle standard-cell power is %.1f%% of the workload's, above %g%%" % (ratio, limit))
    failed = True
if failed:
    sys.exit(1)
print("PASS: idle ratio")
EOF
