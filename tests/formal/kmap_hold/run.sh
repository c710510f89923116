#!/usr/bin/env bash
# Equivalence of the surviving kernel-map counter mutant, and its bad case
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
out="$(mkdir -p "${1:-build/formal/kmap_hold}" && cd "${1:-build/formal/kmap_hold}" && pwd)"
cp "$here/hold_pair.sv" "$here/hold_pair.sby" "$out/"
cd "$out"

sby -f hold_pair.sby mutant > mutant.log 2>&1
mutant_status="$(cat hold_pair_mutant/status 2>/dev/null)"
sby -f hold_pair.sby bad > bad.log 2>&1
bad_status="$(cat hold_pair_bad/status 2>/dev/null)"

echo "mutant: ${mutant_status:-no status}"
echo "bad case: ${bad_status:-no status}"
if [[ "$mutant_status" == PASS* && "$bad_status" == FAIL* ]]; then
  echo "PASS kmap_hold: the mutant is proved equivalent and the bad case fails"
  exit 0
fi
echo "FAIL kmap_hold"
exit 1
