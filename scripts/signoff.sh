#!/usr/bin/env bash
# Sign-off of eacc: builds whatever is missing up to the GDS and the hand-off views, runs the whole sign-off
# command at each speed grade, then the project's own checks of what the command does not measure.
# SIGNOFF_RECORD=1 adds --record, which writes each run's figures to runs/signoff.csv under its own name.
set -u
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
rm -f "$out"/*.run "$out"/*.status
source scripts/steps.sh
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
threads=${SIGNOFF_THREADS:-8}

step build make eco gds views

# The sign-off command, every check, at 1.5 GHz and then at 56 GS/s
# A run takes about 36 GB of the machine's 48, so the two grades never run at once. Beside them runs the
# whole-die DRC of the GDS, six processes of one thread that take most of an hour. A failed build leaves
# nothing to judge, so the command still runs and fails on the missing files.
later drc_full make drc-full THREADS=1 &
drc_full_run=$!
step signoff signoff run signoff/eacc.toml -j "$threads" --out "$out/eacc" "${record[@]}"
verdict=$(grep -E '^SIGNOFF ' "$out/signoff.log" | tail -1)
step signoff_56g signoff run signoff/eacc_56g.toml -j "$threads" --out "$out/eacc_56g" "${record[@]}"
verdict_56g=$(grep -E '^SIGNOFF ' "$out/signoff_56g.log" | tail -1)
wait "$drc_full_run"

# Own checks
step views --listed check_views make check-views SIGNOFF_REPORT="$out/eacc/report.json"
step views_56g --listed check_views_56g make check-views GRADE=56g SIGNOFF_REPORT="$out/eacc_56g/report.json"
step layout make check-layout
step gate_spacing make check-gate-spacing
step floorplan make check-floorplan
step gates make check-gates
step trunk --listed trunk_report make trunk-report
step trunk_56g --listed trunk_report_56g make trunk-report GRADE=56g
step slvt make slvt
step fourstate make fourstate
step scan_shift make scan-shift
step equivalence make eqcheck
step gate_activity make gate-activity
step bank_test make bank-test
step mutant_proofs make mutant-proofs
step spares make spare-report
step drc_full --listed drc_full result drc_full

# Each own check fails on its bad inputs, the views and whole-die DRC cases included
step selftest make selftest-checks selftest-signoff-checks

echo
echo "sign-off command, 1.5 GHz (signoff/eacc.toml): ${verdict:-no verdict (see $out/signoff.log)}"
echo "sign-off command, 56 GS/s (signoff/eacc_56g.toml): ${verdict_56g:-no verdict (see $out/signoff_56g.log)}"
summary signoff
