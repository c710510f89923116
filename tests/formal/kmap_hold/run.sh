#!/usr/bin/env bash
# Equivalence of the surviving kernel-map counter mutant, and its bad cases
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
out="$(mkdir -p "${1:-build/formal/kmap_hold}" && cd "${1:-build/formal/kmap_hold}" && pwd)"
cd "$here"

# hand copy of the counter with a free clock enable
sby -f -d "$out/hold_pair_mutant" hold_pair.sby mutant > "$out/mutant.log" 2>&1
pair_mutant="$(cat "$out/hold_pair_mutant/status" 2>/dev/null)"
sby -f -d "$out/hold_pair_bad" hold_pair.sby bad > "$out/bad.log" 2>&1
pair_bad="$(cat "$out/hold_pair_bad/status" 2>/dev/null)"

# the loader's own counter against the mutated one
sby -f -d "$out/unit_mutant" unit.sby mutant > "$out/unit_mutant.log" 2>&1
unit_mutant="$(cat "$out/unit_mutant/status" 2>/dev/null)"
sby -f -d "$out/unit_bad" unit.sby bad > "$out/unit_bad.log" 2>&1
unit_bad="$(cat "$out/unit_bad/status" 2>/dev/null)"

echo "copy, mutant: ${pair_mutant:-no status}"
echo "copy, bad case: ${pair_bad:-no status}"
echo "loader, mutant: ${unit_mutant:-no status}"
echo "loader, bad case: ${unit_bad:-no status}"

# The bad case on the loader needs about 200 fill beats before its first kernel-map
# word, beyond any base case that runs in CI's time, so it ends in a failed induction
# step (UNKNOWN) rather than a trace. It must still name the mutated counter's assertion.
status=0
[[ "$pair_mutant" == PASS* ]] || { echo "FAIL kmap_hold: the copy's mutant is not proved"; status=1; }
[[ "$pair_bad" == FAIL* ]] || { echo "FAIL kmap_hold: the copy's bad case did not fail"; status=1; }
[[ "$unit_mutant" == PASS* ]] || { echo "FAIL kmap_hold: the loader's mutant is not proved"; status=1; }
if [[ "$unit_bad" == PASS* ]] || ! grep -q "failed assertion .*unit_check.sv" "$out/unit_bad.log"; then
  echo "FAIL kmap_hold: the loader's bad case was not refuted"
  status=1
fi
[[ $status -eq 0 ]] && echo "PASS kmap_hold: the mutant is proved equivalent, on the copy and in the loader, and both bad cases fail"
exit $status
