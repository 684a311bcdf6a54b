#!/usr/bin/env bash
# Sign-off of eacc: builds whatever is missing up to the ECO'd GDS and the hand-off views, runs the whole
# sign-off command on it, then the project's own checks of what the command does not measure.
# SIGNOFF_RECORD=1 adds --record, which writes the run's figures to runs/signoff.csv.
set -u
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
source scripts/steps.sh
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
threads=${SIGNOFF_THREADS:-8}

# Layout, GDS and views
step build make eco gds views

# Whole-die DRC in tiles, six processes of one thread that take most of an hour, beside the command
make drc-full THREADS=1 > "$out/drc_full_run.log" 2>&1 &
drc_full_run=$!
drc_full_result() {
  wait "$drc_full_run"
  local status=$?
  cat "$out/drc_full_run.log"
  return $status
}

# The sign-off command, every check
# A failed build leaves nothing to judge, so the command still runs and fails on the missing files.
step signoff signoff run signoff/eacc.toml -j "$threads" --out "$out/eacc" "${record[@]}"
verdict=$(grep -E '^SIGNOFF ' "$out/signoff.log" | tail -1)

# Own checks
step views make check-views SIGNOFF_REPORT="$out/eacc/report.json"
step layout make check-layout
step floorplan make check-floorplan
step gates make check-gates
step trunk --listed trunk_report make trunk-report
step slvt make slvt
step fourstate make fourstate
step scan_shift make scan-shift
step equivalence make eqcheck
step gate_activity make gate-activity
step mutant_proofs make mutant-proofs
step spares make spare-report
step metal_eco make metal-eco
step drc_full --listed drc_full drc_full_result

echo
echo "sign-off command: ${verdict:-no verdict (see $out/signoff.log)}"
summary signoff
