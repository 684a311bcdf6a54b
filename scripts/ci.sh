#!/usr/bin/env bash
# Continuous integration of eacc: sign-off of the function, the flow at full size,
# the early sign-off of the placed layout and the project's own checks.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
listed=0
failures=()

# step NAME [--listed KEY] COMMAND...: a failing step whose KEY heads a row of signoff/pending is a
# listed miss, printed but not counted as a failure
step() {
  local name=$1
  shift
  local key=""
  if [ "${1:-}" = "--listed" ]; then
    key=$2
    shift 2
  fi
  local log="$out/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  elif [ -n "$key" ] && grep -q "^$key[[:space:]]" signoff/pending; then
    listed=$((listed + 1))
    echo "--- $name missed, listed in signoff/pending ($((SECONDS - start)) s):"
    grep "^$key[[:space:]]" signoff/pending
    tail -8 "$log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
  grep -E '^(SIGNOFF|FIGURE|setup wns|hold worst|cells )' "$log" | tail -12 || true
}

# Installs: the flow needs only what the machine image carries; fail early if a tool is missing
step tools bash -c 'for tool in signoff make python3 openroad klayout verilator; do command -v $tool || { echo "missing: $tool"; exit 1; }; done; make -s tool-check'

# Function: lock, design, bench, coverage, mutants
# A sign-off run exits 0 on PASS, OPEN (every miss listed) and PARTIAL (a subset of checks)
step function signoff run signoff/eacc.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff_function"

# Flow at full size, through detailed routing
step flow make eco gds
step early signoff run signoff/eacc.toml --early build/eacc/5a_stitch.def --out "$out/signoff_early"

# The project's own checks of the layout
step layout make check-layout
step floorplan make check-floorplan
step gates make check-gates
step trunk --listed trunk_report make trunk-report
step slvt make slvt

# Simulations and proofs of the netlists
step fourstate make fourstate
step scan_shift make scan-shift
step equivalence make eqcheck

# Each own check fails on its bad inputs
step selftest make selftest-checks

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "listed misses: $listed (see signoff/pending)"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
