#!/usr/bin/env bash
# Clock gates of the whole top under Verilator, two seeds
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
out="$(mkdir -p "${1:-build/unit/top}" && cd "${1:-build/unit/top}" && pwd)"
cd "$out"

files="$here/gates_tb.sv $root/tests/unit/control/ICGx4_ASAP7_75t_L.sv"
for name in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  files="$files $rtl/${name#rtl/}"
done
for ram in 256x32 64x256 2048x39; do
  files="$files $root/models/fakeram7_$ram.sv"
done

if ! verilator --binary --timing --assert -j 4 -Wno-fatal --top-module gates_tb \
    -Mdir obj_gates_tb -o gates_tb $files > build.log 2>&1; then
  tail -20 build.log
  echo "FAIL gates_tb does not build"
  exit 1
fi

status=0
for seed in 1 2; do
  if ! ./obj_gates_tb/gates_tb +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "run_$seed.log" 2>&1 \
      || ! grep -qx "PASS gates_tb" "run_$seed.log"; then
    tail -8 "run_$seed.log"
    echo "FAIL gates_tb seed $seed"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS gates_tb, 2 seeds"
exit $status
