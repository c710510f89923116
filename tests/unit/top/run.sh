#!/usr/bin/env bash
# Clock gates (two seeds) and the core-reset rule of the fill and drain ports, whole top under Verilator
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
out="$(mkdir -p "${1:-build/unit/top}" && cd "${1:-build/unit/top}" && pwd)"
cd "$out"

files="$root/tests/unit/control/ICGx4_ASAP7_75t_L.sv"
for name in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  files="$files $rtl/${name#rtl/}"
done
for ram in 256x32 64x256 2048x39; do
  files="$files $root/models/fakeram7_$ram.sv"
done

build() {
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal --top-module "$1" \
      -Mdir "obj_$1" -o "$1" "$here/$1.sv" $files > "build_$1.log" 2>&1; then
    tail -20 "build_$1.log"
    echo "FAIL $1 does not build"
    return 1
  fi
}

status=0
if build gates_tb; then
  gates=0
  for seed in 1 2; do
    if ! ./obj_gates_tb/gates_tb +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "run_$seed.log" 2>&1 \
        || ! grep -qx "PASS gates_tb" "run_$seed.log"; then
      tail -8 "run_$seed.log"
      echo "FAIL gates_tb seed $seed"
      gates=1
    fi
  done
  [ $gates -eq 0 ] && echo "PASS gates_tb, 2 seeds"
  status=$((status | gates))
else
  status=1
fi

if build reset_ports_tb; then
  if ! ./obj_reset_ports_tb/reset_ports_tb +verilator+rand+reset+2 +verilator+seed+1 > run_reset_ports.log 2>&1 \
      || ! grep -qx "PASS reset_ports_tb" run_reset_ports.log; then
    grep "FAIL\|transfers at edge" run_reset_ports.log || true
    echo "FAIL reset_ports_tb"
    status=1
  else
    grep "transfers at edge" run_reset_ports.log || true
    echo "PASS reset_ports_tb"
  fi
else
  status=1
fi
exit $status
