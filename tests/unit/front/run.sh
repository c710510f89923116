#!/usr/bin/env bash
# Mask scanner and operand gather under Verilator, several seeds
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$(mkdir -p "${1:-build/unit/front}" && cd "${1:-build/unit/front}" && pwd)"
cd "$out"

status=0
for seed in 1 2 3 4; do
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module front_tb -GSEED=$seed -GTILES=150 \
      -Mdir "obj_$seed" "$here/front_tb.sv" "$root/rtl/mask_scanner.sv" "$root/rtl/lowest_bit_finder.sv" \
      "$root/rtl/operand_gather.sv" > "build_$seed.log" 2>&1; then
    tail -20 "build_$seed.log"
    echo "FAIL front_tb does not build"
    exit 1
  fi
  if ! "./obj_$seed/Vfront_tb" > "run_$seed.log" 2>&1; then
    tail -5 "run_$seed.log"
    echo "FAIL front_tb seed $seed"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS front_tb, 4 seeds"
exit $status
