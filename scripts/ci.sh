#!/usr/bin/env bash
# Continuous integration of eacc: sign-off of the function, the flow at full size, the early sign-off of
# the placed layout and the project's own checks, and for release 1.2 the function of its patched sources,
# its metal-only layout and the frozen check of that layout against release 1.1.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.run "$out"/*.status
source scripts/steps.sh

# Installs: the flow needs only what the machine image carries; fail early if a tool is missing
step tools bash -c 'for tool in signoff make python3 openroad klayout verilator sby yosys yices-smt2 patch rsync; do command -v $tool || { echo "missing: $tool"; exit 1; }; done; make -s tool-check'

# Function of both releases
# A sign-off run exits 0 on PASS, OPEN (every miss listed) and PARTIAL (a subset of checks). It needs no
# layout, so it runs beside the flow and is counted once the flow is done. Release 1.2 gets lock, design
# and bench here; its coverage and mutants run in make signoff.
step acc_force_sources make acc-force-sources
{
  later function signoff run signoff/eacc.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out "$out/signoff_function"
  later acc_force_function signoff run signoff/eacc_acc_force.toml --only lock,design,bench -j 6 \
    --out "$out/signoff_acc_force_function"
} &
function_runs=$!

# Flow at full size, through detailed routing
step flow make eco gds

# Release 1.2 on the routed database: the metal-only layout, its GDS and layer comparison, and the frozen
# check against release 1.1, beside the checks of the base
# The base is built by now. Its database and GDS are held (-o), so that this make leaves the base stamps to
# the checks' make, which rewrites them at the same time.
{
  later acc_force make acc-force -o build/eacc/9_eco.def -o build/eacc/eacc.gds
  later acc_force_frozen signoff run signoff/eacc_acc_force.toml --only frozen --out "$out/signoff_acc_force_frozen"
} &
acc_force_runs=$!

wait "$function_runs"
step function result function
step acc_force_function result acc_force_function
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
step gate_activity make gate-activity
step mutant_proofs make mutant-proofs

# Each own check fails on its bad inputs
step selftest make selftest-checks

wait "$acc_force_runs"
step acc_force result acc_force
step acc_force_frozen result acc_force_frozen

summary ci
