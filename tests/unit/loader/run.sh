#!/usr/bin/env bash
# Tile loader and tile buffers: Verilator over several seeds, then one four-state Icarus run
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$(mkdir -p "${1:-build/unit/loader}" && cd "${1:-build/unit/loader}" && pwd)"
cd "$out"

sources="$here/loader_tb.sv $root/rtl/tile_loader.sv $root/rtl/popcount_128.sv $root/rtl/population_order.sv
  $root/rtl/tile_buffers.sv $root/rtl/sram_256x32.sv $root/rtl/sram_64x256.sv $root/rtl/sram_2048x39.sv
  $root/models/fakeram7_256x32.sv $root/models/fakeram7_64x256.sv $root/models/fakeram7_2048x39.sv"

if ! verilator --binary --timing --assert -j 4 -Wno-fatal --top-module loader_tb -Mdir obj_loader \
    $sources > build.log 2>&1; then
  tail -20 build.log
  echo "FAIL loader_tb does not build"
  exit 1
fi

status=0
for seed in 1 2 3 4 5 6; do
  if ! ./obj_loader/Vloader_tb +seed=$seed > "run_$seed.log" 2>&1; then
    grep FAIL "run_$seed.log" | head -5
    echo "FAIL loader_tb seed $seed"
    status=1
  fi
done

# Icarus keeps X, which catches a control output that is unknown after reset
if ! iverilog -g2012 -gsupported-assertions -o loader_tb.vvp $sources > build_icarus.log 2>&1; then
  tail -20 build_icarus.log
  echo "FAIL loader_tb does not build in Icarus"
  exit 1
fi
if ! vvp -n loader_tb.vvp +seed=7 > run_icarus.log 2>&1 || ! grep -q "^PASS" run_icarus.log; then
  grep FAIL run_icarus.log | head -5
  echo "FAIL loader_tb under Icarus"
  status=1
fi

[ $status -eq 0 ] && echo "PASS loader_tb, 6 Verilator seeds and one Icarus run"
exit $status
