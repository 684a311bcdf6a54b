#!/usr/bin/env bash
# Sign-off of eacc, release 1.1 and the metal-only release 1.2: builds whatever is missing up to the GDS
# and the hand-off views of both, runs the whole sign-off command on each in turn, then the project's own
# checks of what the command does not measure, on both.
# SIGNOFF_RECORD=1 adds --record, which writes each run's figures to runs/signoff.csv.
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

# Layout, GDS and views of release 1.1, then release 1.2 on its routed database
step build make eco gds views
step acc_force_build make acc-force acc-force-views

# The sign-off command, every check, on each release in turn
# A run takes about 36 GB of the machine's 48, so the two never overlap. Beside each runs the whole-die
# DRC of its GDS, six processes of one thread that take most of an hour. A failed build leaves nothing to
# judge, so the command still runs and fails on the missing files.
later drc_full make drc-full THREADS=1 &
drc_full_run=$!
step signoff signoff run signoff/eacc.toml -j "$threads" --out "$out/eacc" "${record[@]}"
wait "$drc_full_run"

later acc_force_drc_full make acc-force-drc-full THREADS=1 &
acc_force_drc_full_run=$!
step acc_force_signoff signoff run signoff/eacc_acc_force.toml -j "$threads" --out "$out/eacc_acc_force" "${record[@]}"
wait "$acc_force_drc_full_run"

verdict=$(grep -E '^SIGNOFF ' "$out/signoff.log" | tail -1)
acc_force_verdict=$(grep -E '^SIGNOFF ' "$out/acc_force_signoff.log" | tail -1)

# Own checks of release 1.1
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
step drc_full --listed drc_full result drc_full

# Own checks of release 1.2
step acc_force_views make acc-force-check-views SIGNOFF_REPORT="$out/eacc_acc_force/report.json"
step acc_force_layout make acc-force-check-layout
step acc_force_gates make acc-force-check-gates
step acc_force_trunk --listed acc_force_trunk_report make acc-force-trunk-report
step acc_force_slvt make acc-force-slvt
step acc_force_fourstate make acc-force-fourstate
step acc_force_scan_shift make acc-force-scan-shift
step acc_force_equivalence make acc-force-eqcheck
step acc_force_spares make acc-force-spare-report
step acc_force_drc_full --listed acc_force_drc_full result acc_force_drc_full

# Each own check fails on its bad inputs, the views and whole-die DRC cases included
step selftest make selftest-checks selftest-signoff-checks

echo
echo "sign-off command, release 1.1: ${verdict:-no verdict (see $out/signoff.log)}"
echo "sign-off command, release 1.2: ${acc_force_verdict:-no verdict (see $out/acc_force_signoff.log)}"
summary signoff
