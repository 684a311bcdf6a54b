#!/usr/bin/env bash
# Runs the whole-die DRC on the small layouts that tests/cases/drc_case.py writes: each bad case must fail
# with its own message, and the clean ones must pass.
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

# drc CASE [OPTIONS...]: the whole deck over the whole case
drc() {
  local case=$1
  shift
  "$python" scripts/drc_full.py --gds "$out/$case.gds" --top drc_case --deck "$deck" \
    --abstract '^sram_case$' --workers 2 --out "$out/$case" "$@"
}

# tiled CASE [OPTIONS...]: tiles of 2 um, which meet at x = 2 and y = 2 on the 4 um cases
front='WELL,FIN,GATE,ACTIVE,GCUT,NSELECT/PSELECT  LVT/SLVT/SRAMVT,SDT,LISD,LIG,V0,M1,M2,M3,V1,V2,V3'
groups="$front@2x2+0.7;M4,M5,V4,V5,M6,M7,V6,V7@2x2+1.5;M8,M9,V8,V9,tail@die"
tiled() {
  local case=$1
  shift
  drc "$case" --groups "$groups" "$@"
}

if ! "$python" tests/cases/drc_case.py "$out" > "$out/cases.log" 2>&1; then
  echo "FAILED: no case layouts in $out"
  cat "$out/cases.log"
  exit 1
fi

# Whole deck in one run
expect 0 "drc_full: PASS" drc clean
expect 0 "windows 1 of 1 (10 um)" drc clean
expect 0 "drc_full: PASS" drc abstract --abstract '^$'
expect 1 "judged M4.S.2: 2 markers, 2 judged, first at (2.000, 0.960)" drc spacing
expect 1 "markers: 2 judged in 1 rules, 0 set apart, 0 in stock rules" drc spacing
expect 0 "stock M4.S.2: 2 markers, 2 counted" drc spacing --stock M4.S.2,M1.S.2

# Abstracts: a gap between two of its own shapes is set apart, also under a wire merged with the pin,
# and a gap between a wire and its pin is judged
expect 1 "judged M4.S.2: 2 markers, 2 judged, first at (2.000, 1.248)" drc abstract
expect 0 "judged M4.S.2: 2 markers, 2 between two shapes of one abstract, set apart" drc inner
expect 0 "abstract sram_case: 1 placed, 2 shapes taken as metal, 2 markers of its own between two of its shapes" drc inner
expect 0 "markers: 0 judged in 0 rules, 2 set apart, 0 in stock rules" drc merged

# Tiles: a gap on a tile border and one on the corner of four tiles each fail, every marker counted once
expect 0 "drc_full: PASS" tiled tiled_clean
expect 0 "flat in 4 tiles of 2 x 2 um with a halo of 0.7 um" tiled tiled_clean
expect 1 "judged M4.S.2: 2 markers, 2 judged, first at (1.988, 0.960)" tiled border
expect 1 "markers: 2 judged in 1 rules, 0 set apart, 0 in stock rules" tiled border
expect 1 "judged M4.S.2: 2 markers, 2 judged, first at (1.988, 1.988)" tiled corner
expect 1 "markers: 2 judged in 1 rules, 0 set apart, 0 in stock rules" tiled corner
expect 1 "judged M4.S.2: 2 markers, 2 judged, first at (1.988, 1.988)" drc corner
expect 1 "latch-up ACTIVE.LUP.1 at cell level, in place of the deck's two lines" tiled border

# Runs that fail
expect 1 "failed run g0_x0_y0: timed out after 0.5 s" tiled tiled_clean --timeout 0.5
expect 1 "windows 0 of 1" tiled tiled_clean --timeout 0.5
expect 1 "failed run g0_x0_y0: the worker exited" tiled tiled_clean --klayout /bin/false
expect 2 "drc_full: ERROR, sections left out of every group: WELL" drc spacing --groups 'M4@die;M1,M2,M3@die'
expect 2 "drc_full: ERROR, the deck has no section M10" drc clean --groups 'M4@die;M10@die'
expect 2 "drc_full: ERROR, a section is named in two groups" drc clean --groups 'M4@die;M4,M5@die'
expect 2 "drc_full: ERROR, cannot read the group 'M4@3x3'" drc clean --groups 'M4@3x3'
expect 2 "past the halo of 0.5 um of section M4, and defines a layer" drc clean --groups "${groups/+1.5/+0.5}"
# Latch-up at cell level, on tiles of 25 um: a contact 20 um from the devices is near enough, 45 um is not
latch_groups="$front@25x20+0.7;M4,M5,V4,V5,M6,M7,V6,V7@25x20+1.5;M8,M9,V8,V9,tail@die"
expect 1 "1 n and 1 p device boxes in 2 placed cells" drc latch_near --groups "$latch_groups"
expect 1 "0 beyond 30 um" drc latch_near --groups "$latch_groups"
expect 1 "judged ACTIVE.LUP.1: 2 markers, 2 judged" drc latch_far --groups "$latch_groups"
expect 2 "drc_full: ERROR, missing $out/missing.gds" drc missing
expect 2 "drc_full: ERROR, no cell eacc in" \
  "$python" scripts/drc_full.py --gds "$out/clean.gds" --top eacc --deck "$deck" --out "$out/clean"
expect 2 "drc_full: ERROR, cannot read tests/cases/drc_case.py" \
  "$python" scripts/drc_full.py --gds "$out/clean.gds" --top drc_case --deck tests/cases/drc_case.py --out "$out/clean"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
