#!/usr/bin/env bash
# Runs the trunk report on the routed database with bad settings and inputs: each must fail on its own line.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest/trunk
mkdir -p "$out"
passed=0
failed=0

# expect CODE PATTERN... -- SETTING...: the report with these settings exits with CODE and prints a line
# matching each extended regular expression
expect() {
  local code=$1
  shift
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  env TRUNK_DB="$TRUNK_DB" TRUNK_SPEF="$TRUNK_SPEF" TRUNK_GRADE="1.5 GHz" TRUNK_REPORT="$out/trunk_report.txt" \
    TRUNK_WORK="$out" "$@" \
    $TRUNK_TOOL scripts/trunk_report.tcl >"$out/last.log" 2>&1
  local actual=$?
  local missing=""
  for pattern in "${patterns[@]}"; do
    grep -qE -- "$pattern" "$out/last.log" || missing="$missing '$pattern'"
  done
  if [ "$actual" -eq "$code" ] && [ -z "$missing" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: trunk report with $* (exit $actual, wanted $code; missing:${missing:- none})"
    tail -20 "$out/last.log" | sed 's/^/    /'
  fi
}

if [ -z "${TRUNK_TOOL:-}" ] || [ ! -f "${TRUNK_DB:-}" ] || [ ! -f "${TRUNK_SPEF:-}" ]; then
  echo "FAILED: no layout tool, or no routed database and SPEF (TRUNK_DB, TRUNK_SPEF)"
  exit 1
fi

# Inputs that cannot be read or run
expect 2 "trunk report: ERROR, no SPEF tests/cases/missing.spef" -- TRUNK_SPEF=tests/cases/missing.spef
expect 2 "trunk report: ERROR, no SPEF given" -- TRUNK_SPEF=
expect 2 "trunk report: ERROR, no database tests/cases/missing.odb" -- TRUNK_DB=tests/cases/missing.odb
expect 2 "trunk report: ERROR, unknown corner TT" -- TRUNK_CORNER=TT
expect 2 "^trunk report: ERROR, .*trunk_broken.sdc" -- TRUNK_SDC=tests/cases/trunk_broken.sdc
expect 2 "trunk report: ERROR, no speed grade given" -- TRUNK_GRADE=
expect 2 "trunk report: ERROR, tests/cases/trunk_no_budget.sdc sets no smp_port_budget" -- \
  TRUNK_SDC=tests/cases/trunk_no_budget.sdc

# A port window tightened to 5 ps, and a region that the layout lacks
expect 1 "^port registers \([0-9]+\): .*, window 340 to 345 +FAIL$" "^region LANE8: no gate or no sinks +FAIL$" \
  "^FAIL: [0-9]+ target\(s\) missed" -- TRUNK_PORT_WINDOW="340 345" \
  TRUNK_GATES="FRONT CLASS LANE0 LANE1 LANE2 LANE3 LANE4 LANE5 LANE6 LANE7 LANE8 HIST READ"

# A port gate whose enable misses its clock, more stage gates planned than the banks hold, and every bank
# planned without stage gates, the first two with the grade, period and port budget that their constraints
# give in the first line
expect 1 "^u_hist\.u_level +read +HIST +\|.* FAIL$" "^FAIL: [0-9]+ target\(s\) missed" \
  "^eacc trunk report, 1\.5 GHz grade, smp_clk period 666\.7 ps, port budgets 433 ps$" \
  "^Port budgets: 433 ps at the smp_ and dec_ ports" -- TRUNK_SDC=tests/cases/trunk_late_port_enable.sdc
expect 1 "^stage gates: [0-9]+, 90 planned, .*, 18 banks without 5, first .* FAIL$" \
  "^eacc trunk report, 56 GS/s grade, smp_clk period 571\.4 ps, port budgets 371 ps$" \
  "^Port budgets: 371 ps at the smp_ and dec_ ports" -- TRUNK_STAGE_GATES_PER_BANK=5 \
  TRUNK_SDC=constraints/eacc_56g_func.sdc TRUNK_GRADE="56 GS/s"
expect 1 "^stage gates: [0-9]+, 0 planned, .*, [0-9]+ in banks planned without, first .* FAIL$" \
  "^  banks planned without stage gates: 27 of 27" -- TRUNK_UNGATED_BANKS="*"

echo "trunk report cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
