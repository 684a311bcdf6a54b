#!/usr/bin/env bash
# Runs the whole-layout DRC on the small layouts that tests/cases/drc_case.py writes: each bad case must
# fail with its own message, and the clean one must pass.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest/drc_full
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
deck=${DRC_DECK:-$FLOW_HOME/platforms/asap7/drc/asap7.lydrc}
mkdir -p "$out"
passed=0
failed=0

# expect CODE MESSAGE COMMAND...: the command exits with CODE and prints MESSAGE
expect() {
  local code=$1 message=$2
  shift 2
  "$@" >"$out/last.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$code" ] && grep -qF -- "$message" "$out/last.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $* (exit $actual, wanted $code with '$message')"
    tail -20 "$out/last.log" | sed 's/^/    /'
  fi
}

# drc CASE [OPTIONS...]
drc() {
  local case=$1
  shift
  "$python" scripts/drc_full.py --gds "$out/$case.gds" --top drc_case --deck "$deck" \
    --abstract '^sram_case$' --threads 1 --out "$out/$case" "$@"
}

if ! "$python" tests/cases/drc_case.py "$out" > "$out/cases.log" 2>&1; then
  echo "FAILED: no case layouts in $out"
  cat "$out/cases.log"
  exit 1
fi

expect 0 "drc_full: PASS" drc clean
expect 0 "every one of 1 windows of 10 um" drc clean
expect 0 "drc_full: PASS" drc abstract --abstract '^$'
expect 1 "judged M4.S.2: 2 markers, first at (2.024, 0.960)" drc spacing
expect 1 "markers: 2 in 1 judged rules, 0 in stock rules" drc spacing
expect 0 "stock M4.S.2: 2 markers" drc spacing --stock M4.S.2,M1.S.2
expect 1 "judged M4.S.2: 2 markers, first at (2.000, 1.272)" drc abstract
expect 0 "inside abstract sram_case M4.S.2: 2 markers between the view's own shapes, not judged" drc inner
groups='WELL,FIN,GATE,ACTIVE,GCUT,NSELECT/PSELECT  LVT/SLVT/SRAMVT,SDT,LISD,LIG,V0,M1;M2;M3;V1,V2,V3;M4;M5,V4,V5;M6;M7,V6,V7;M8,M9,V8,V9,tail'
expect 1 "judged M4.S.2: 2 markers, first at (2.024, 0.960)" drc spacing --groups "$groups"
expect 0 "in 9 run(s) side by side" drc clean --groups "$groups"
expect 2 "drc_full: ERROR, sections left out of every group: WELL" drc spacing --groups 'M4;M1,M2,M3'
expect 2 "drc_full: ERROR, the deck has no section M10" drc clean --groups 'M4;M10'
expect 2 "drc_full: ERROR, a section is named in two groups" drc clean --groups 'M4;M4,M5'
expect 2 "drc_full: ERROR, missing $out/missing.gds" drc missing
expect 2 "drc_full: ERROR, no cell eacc in" \
  "$python" scripts/drc_full.py --gds "$out/clean.gds" --top eacc --deck "$deck" --threads 1 --out "$out/clean"
expect 2 "drc_full: ERROR, cannot read tests/cases/drc_case.py" \
  "$python" scripts/drc_full.py --gds "$out/clean.gds" --top drc_case --deck tests/cases/drc_case.py --threads 1 \
  --out "$out/clean"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
