#!/usr/bin/env bash
# Runs the routed layout check on the small layouts that tests/cases/layout_case.tcl writes: each bad case
# must fail with its own message, and the good one must pass.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest
layouts=$out/layout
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
    tail -30 "$out/last.log" | sed 's/^/    /'
  fi
}

# layout DATABASE [SDC [PENDING [ROUTE DRC [FUNC_SDC]]]]
layout() {
  local database=$1 sdc=${2:-layout_case.sdc} pending=${3:-layout_pending_none}
  local route=${4:-layout_route_clean.rpt} drc=${5:-layout_drc_clean.rpt} func=${6:-layout_case.sdc}
  python3 scripts/check_layout.py "$layouts/$database" --flow-sdc "tests/cases/$sdc" \
    --mode "func=tests/cases/$func" --route-report "tests/cases/$route" --drc-report "tests/cases/$drc" \
    --pending "tests/cases/$pending" --out "$out/check_layout"
}

# graded PENDING SIGNOFF_MODE...: the good layout with a second functional mode (func_fast) on the faster
# case clock, whose slack sign-off lists under the keys that --signoff-mode gives
graded() {
  local pending=$1
  shift
  python3 scripts/check_layout.py "$layouts/good.odb" --flow-sdc tests/cases/layout_case.sdc \
    --mode "func=tests/cases/layout_case.sdc" --mode "func_fast=tests/cases/layout_case_fast.sdc" "$@" \
    --route-report tests/cases/layout_route_clean.rpt --drc-report tests/cases/layout_drc_clean.rpt \
    --pending "tests/cases/$pending" --out "$out/check_layout"
}

if [ -z "${LAYOUT_TOOL:-}" ] || [ ! -f "$layouts/good.odb" ]; then
  echo "FAILED: no layout tool or no case layouts in $layouts"
  exit 1
fi

# Database
expect 0 "check_layout: PASS" layout good.odb
# the moved pins also stop the extraction
expect 2 "fail: macros 2 u_sram PLACED, u_sram orientation MX" layout macro.odb
expect 2 "fail: grid/VDD 1 not in one piece" layout macro.odb
expect 1 "fail: supplies 1 synced/VDD on no net" layout supply.odb
expect 2 "fail: routed 1 unrouted: stage_n" layout unrouted.odb
expect 2 "error: extraction - extraction failed" layout moved.odb
expect 2 "check_layout: ERROR, missing $layouts/missing.odb" layout missing.odb
expect 1 "fail: spares 1 spare_WEST_00_nand2x1_0 not dont_touch" layout touchable.odb
expect 1 "fail: spares 1 no spare cells in WEST" layout nospare.odb

# Constraints
expect 1 "no_such_port" layout good.odb layout_case_unmatched.sdc
expect 1 "fail: unconstrained/flow 1 timer lists 2, 1 of them bounded by a max path from rst_n; open: q" \
  layout good.odb layout_case_open.sdc

# Slack and its open items
expect 1 "fail: setup/func/SS" layout good.odb layout_case.sdc layout_pending_none \
  layout_route_clean.rpt layout_drc_clean.rpt layout_case_fast.sdc
expect 0 "note: setup/func/FF is listed in tests/cases/layout_pending_slack as eacc:slack:setup/func/*" \
  layout good.odb layout_case.sdc layout_pending_slack layout_route_clean.rpt layout_drc_clean.rpt layout_case_fast.sdc
expect 0 "note: setup/flow/SS is listed in tests/cases/layout_pending_flow as check-layout/setup/flow/*" \
  layout good.odb layout_case_fast.sdc layout_pending_flow
expect 1 "fail: setup/flow/SS" layout good.odb layout_case_fast.sdc layout_pending_slack
expect 1 "fail: hold/flow/SS -" layout good.odb layout_case_early.sdc
expect 2 "check_layout: ERROR, tests/cases/layout_pending_bad line 1 has no reason" \
  layout good.odb layout_case.sdc layout_pending_bad

# Slack of a second speed grade, listed under that grade's own sign-off design
expect 0 "note: setup/func_fast/SS is listed in tests/cases/layout_pending_grade as eacc_fast:slack:setup/func/*" \
  graded layout_pending_grade --signoff-mode func_fast=eacc_fast:func
expect 1 "fail: setup/func_fast/SS" graded layout_pending_grade
expect 1 "fail: setup/func_fast/FF" graded layout_pending_slack --signoff-mode func_fast=eacc_fast:func
expect 2 "check_layout: ERROR, --signoff-mode func_slow=eacc_slow:func: not NAME=DESIGN:MODE for a mode given" \
  graded layout_pending_grade --signoff-mode func_slow=eacc_slow:func

# Router violations and their open items
expect 1 "fail: router_drc 1 Short on M4 at 17.9840 20.1600 um" \
  layout good.odb layout_case.sdc layout_pending_none layout_route_one.rpt layout_drc_one.rpt
expect 0 "note: router_drc is listed in tests/cases/layout_pending_routing as eacc:routing:rules/*" \
  layout good.odb layout_case.sdc layout_pending_routing layout_route_one.rpt layout_drc_one.rpt
expect 2 "error: router_drc - tests/cases/layout_route_clean.rpt counts 0 violations, tests/cases/layout_drc_one.rpt holds 1" \
  layout good.odb layout_case.sdc layout_pending_none layout_route_clean.rpt layout_drc_one.rpt
expect 2 "error: router_drc - missing tests/cases/missing.rpt" \
  layout good.odb layout_case.sdc layout_pending_none layout_route_clean.rpt missing.rpt

echo "check_layout cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
