#!/usr/bin/env bash
# FP unit tests: fp32_add, fp8_multiply and mac_array under Verilator
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
rtl="$(cd "$here/../../../rtl" && pwd)"
out="$(mkdir -p "${1:-build/unit/fp}" && cd "${1:-build/unit/fp}" && pwd)"
cd "$out"

arith="$rtl/leading_zero_count.sv $rtl/fp32_add.sv $rtl/fp8_multiply.sv $rtl/mac_cell.sv $rtl/mac_array.sv"

python3 "$here/gen_vectors.py" fp32 --out fp32_add.hex --count 250000
python3 "$here/gen_vectors.py" fp8 --out fp8_multiply.hex
python3 "$here/gen_vectors.py" mac --out mac --tiles 60

status=0

build() {
  local top="$1"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" -Mdir "obj_$top" \
      $arith "$here/$top.sv" > "build_$top.log" 2>&1; then
    tail -20 "build_$top.log"
    echo "FAIL $top does not build"
    return 1
  fi
}

build tb_fp32_add && ./obj_tb_fp32_add/Vtb_fp32_add +vectors=fp32_add.hex +count="$(wc -l < fp32_add.hex)" || status=1

build tb_fp8_multiply && ./obj_tb_fp8_multiply/Vtb_fp8_multiply +vectors=fp8_multiply.hex || status=1

build tb_mac_array && ./obj_tb_mac_array/Vtb_mac_array +dir=mac +slots="$(wc -l < mac/mac_stream.hex)" \
  +events="$(wc -l < mac/mac_expected.hex)" || status=1

exit $status
