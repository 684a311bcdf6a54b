#!/usr/bin/env bash
# Continuous integration of eacc: sign-off of the function, the flow at full size, the early sign-off of
# the placed layout at both speed grades and the project's own checks.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.run "$out"/*.status
source scripts/steps.sh

# Installs: the flow needs only what the machine image carries; fail early if a tool is missing
step tools bash -c 'for tool in signoff make python3 openroad klayout verilator sby yosys yices-smt2 patch rsync; do command -v $tool || { echo "missing: $tool"; exit 1; }; done; make -s tool-check'

# Function
# A sign-off run exits 0 on PASS, OPEN (every miss listed) and PARTIAL (a subset of checks). It needs no
# layout, so it runs beside the flow and is counted once the flow is done.
later function signoff run signoff/eacc.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out "$out/signoff_function" &
function_runs=$!

# Flow at full size, through detailed routing
step flow make eco gds

wait "$function_runs"
step function result function

# Early sign-off of the placed layout at each speed grade
# The 56 GS/s grade's run goes beside the 1.5 GHz grade's, so that CI stays near 30 minutes.
later early_56g signoff run signoff/eacc_56g.toml --early build/eacc/5a_stitch.def --out "$out/signoff_early_56g" &
early_56g_run=$!
step early signoff run signoff/eacc.toml --early build/eacc/5a_stitch.def --out "$out/signoff_early"
wait "$early_56g_run"
step early_56g result early_56g

# The project's own checks of the layout
step layout make check-layout
step gate_spacing make check-gate-spacing
step floorplan make check-floorplan
step gates make check-gates
step trunk --listed trunk_report make trunk-report
step trunk_56g --listed trunk_report_56g make trunk-report GRADE=56g
step slvt make slvt

# Simulations and proofs of the netlists
step fourstate make fourstate
step scan_shift make scan-shift
step equivalence make eqcheck
step gate_activity make gate-activity
step bank_test make bank-test
step mutant_proofs make mutant-proofs

# Each own check fails on its bad inputs
step selftest make selftest-checks

summary ci
