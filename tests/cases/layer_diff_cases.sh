#!/usr/bin/env bash
# The layer comparison passes a revision that moves only metal and fails on each change of the base layers.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest/layer_diff
mkdir -p "$out"
passed=0
failed=0

expect() {
  local code=$1 message=$2 revised=$3
  shift 3
  "$KLAYOUT_PYTHON" scripts/layer_diff.py --reference "$out/released.gds" --revised "$out/$revised" --top top \
    --metal-layers 19,20,21 "$@" >"$out/last.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$code" ] && grep -qF -- "$message" "$out/last.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $revised (exit $actual, wanted $code with '$message')"
    sed 's/^/    /' "$out/last.log"
  fi
}

"$KLAYOUT_PYTHON" tests/cases/layer_diff_case.py "$out" || { echo "FAILED: case layouts not written"; exit 1; }
expect 0 "layer_diff: PASS" rewired.gds
expect 1 "problem: instance of CELL" moved.gds
expect 1 "problem: top differs on base layer 7/0" base.gds
expect 1 "problem: base cell CELL differs on 7/0" cell.gds
expect 1 "layer_diff: FAIL, the layouts are the same" released.gds
expect 2 "layer_diff: ERROR" missing.gds
expect 0 "layers changed: 19 20" rewired.gds --held 21
expect 1 "problem: held layer M2 (20) differs" rewired.gds --held 20 --names 20=M2
expect 1 "problem: held layer 19 (19) differs" rewired.gds --held 19

echo "layer_diff cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
