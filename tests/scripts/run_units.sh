#!/usr/bin/env bash
# Every unit bench, each in its own build folder; fails if any one fails
set -uo pipefail

out="${1:-build/unit}"
status=0
for area in fp control loader front partial top; do
  script="tests/unit/$area/run.sh"
  if [ ! -x "$script" ]; then
    echo "FAIL $area: no $script"
    status=1
    continue
  fi
  echo "== $area"
  if ! "$script" "$out/$area"; then
    echo "FAIL $area"
    status=1
  fi
done
exit $status
