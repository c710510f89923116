#!/usr/bin/env bash
# Four-state (Icarus) runs of the top-level bench with the unknown-output monitor
#
#   tests/scripts/four_state.sh [--build DIR] [--rtl "FILES"] [TEST ...]
#
# TEST defaults to registers and each reset alone in mid-traffic, run side by side.
# --rtl replaces the design's files. The bench is the one that design.json names.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$root/build/checks/four_state"
cd "$root" || exit 1

rtl=""
if [ "${1:-}" = "--build" ]; then
  build="$2"
  shift 2
fi
if [ "${1:-}" = "--rtl" ]; then
  rtl="$2"
  shift 2
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(registers "core_reset +seed=5" "fabric_reset +seed=7")
fi
mkdir -p "$build"

# Sources: the design's files, the SRAM models, and models of the kit cells that the
# RTL instantiates, written from the kit's Liberty functions
if [ -z "$rtl" ]; then
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
  kit_cells=$(grep -ohE "\b[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\b" $rtl | sort -u)
  python3 - "$build/kit_cells.v" $kit_cells <<'EOF' || { echo "FAIL: no cell models"; exit 1; }
import sys
sys.path.insert(0, "tests/scripts")
import netlist
wanted = set(sys.argv[2:])
cells = netlist.read_liberty(netlist.liberty_files(), wanted)
with open(sys.argv[1], "w") as handle:
    for name in sorted(wanted):
        handle.write(netlist.cell_model(name, cells.get(name)))
EOF
  rtl="$rtl $build/kit_cells.v models/fakeram7_256x32.sv models/fakeram7_64x256.sv models/fakeram7_2048x39.sv"
fi
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || exit 1
for file in $rtl $bench tests/scripts/four_state_monitor.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no file $file"
    exit 1
  fi
done

# Assertions are left to the Verilator runs, because Icarus has no $past
if ! iverilog -g2012 -gno-assertions -o "$build/bench.vvp" -s croaker_wge_tb -s four_state_monitor \
    $rtl $bench tests/scripts/four_state_monitor.sv > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "FAIL: Icarus could not build the bench"
  exit 1
fi

for test in "${tests[@]}"; do
  name=$(echo "$test" | tr ' +=' '_  ' | tr -s ' _' '_')
  vvp -n "$build/bench.vvp" +test=$test > "$build/$name.log" 2>&1 &
done
wait

status=0
for test in "${tests[@]}"; do
  name=$(echo "$test" | tr ' +=' '_  ' | tr -s ' _' '_')
  log="$build/$name.log"
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)" "$log" | tail -1)
  grep -E "^FOUR_STATE FAIL|^four_state: note" "$log" | head -12
  echo "$test: ${verdict:-no verdict}; ${bench:-no bench verdict}"
  if [[ "$verdict" != "FOUR_STATE PASS"* ]]; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FAIL: unknown control outputs after reset, or a run that gave no verdict (logs in $build)"
  exit 1
fi
echo "PASS: no control output unknown after reset"
