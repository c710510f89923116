#!/usr/bin/env bash
# Register slave, crossings, clock gate and SRAM wrappers under Verilator
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$(mkdir -p "${1:-build/unit/control}" && cd "${1:-build/unit/control}" && pwd)"
cd "$out"

files="$here/control_tb.sv $here/ICGx4_ASAP7_75t_L.sv"
for name in control sync_bit core_reset_sync clock_gate sram_256x32 sram_64x256 sram_2048x39; do
  files="$files $root/rtl/$name.sv"
done
for ram in 256x32 64x256 2048x39; do
  files="$files $root/models/fakeram7_$ram.sv"
done

# The bench forks inside its main process, which needs unsplit C++ functions
if ! verilator --binary --timing -j 4 -Wno-fatal --output-split-cfuncs 0 --top-module control_tb \
    -Mdir obj_control_tb -o control_tb $files > build.log 2>&1; then
  tail -20 build.log
  echo "FAIL control_tb does not build"
  exit 1
fi

# Fabric period against core period, in percent: the specified 200 and its neighbours
status=0
for ratio in 150 200 250 300; do
  for seed in 1 2 3; do
    if ! ./obj_control_tb/control_tb +seed=$seed +ratio=$ratio > "run_${ratio}_${seed}.log" 2>&1; then
      tail -5 "run_${ratio}_${seed}.log"
      echo "FAIL control_tb ratio $ratio seed $seed"
      status=1
    fi
  done
done
[ $status -eq 0 ] && echo "PASS control_tb, 12 runs"
exit $status
