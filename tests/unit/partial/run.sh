#!/usr/bin/env bash
# Partial unit bench on Verilator, with assertions on
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${1:-$root/build/partial}"
vectors="${VECTORS:-$root/tests/cases/partial}"
mkdir -p "$build"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module partial_tb --Mdir "$build/obj" -o partial_tb \
  "$root/tests/unit/partial/partial_tb.sv" \
  "$root/rtl/partial_unit.sv" "$root/rtl/partial_lane.sv" "$root/rtl/drain_port.sv" \
  "$root/rtl/fp32_add.sv" "$root/rtl/leading_zero_count.sv" "$root/rtl/sram_64x256.sv" \
  "$root/models/fakeram7_64x256.sv" > "$build/verilator.log"

for seed in ${SEEDS:-1 2 3}; do
  "$build/obj/partial_tb" +vectors="$vectors" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
done
