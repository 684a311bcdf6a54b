#!/usr/bin/env bash
# Runs the four-state, scan shift, SLVT and equivalence checks on their cases: each bad case must fail
# with its own message, and each good case must pass.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest
mkdir -p "$out"
passed=0
failed=0

# expect CODE MESSAGE COMMAND...: the command exits with CODE (any non-zero for "fail") and prints MESSAGE
expect() {
  local code=$1 message=$2
  shift 2
  "$@" >"$out/last.log" 2>&1
  local actual=$?
  local code_ok=0
  if [ "$code" = fail ]; then
    [ "$actual" -ne 0 ] && code_ok=1
  elif [ "$actual" -eq "$code" ]; then
    code_ok=1
  fi
  if [ "$code_ok" -eq 1 ] && grep -qF -- "$message" "$out/last.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $* (exit $actual, wanted $code with '$message')"
    tail -20 "$out/last.log" | sed 's/^/    /'
  fi
}

fourstate() {
  python3 scripts/fourstate.py --out "$out/fourstate" --netlist "tests/cases/$1"
}

scan_shift() {
  python3 scripts/scan_shift.py "tests/cases/$1" "tests/cases/$2" --out "$out/scan_shift"
}

slvt() {
  python3 scripts/slvt_share.py "tests/cases/$1"
}

equivalence() {
  make --no-print-directory eqcheck-case CHECKS_DIR="$out" EQCHECK_CASE_NETLIST="tests/cases/$1" \
    EQCHECK_CASE_RTL=tests/cases/equiv_small.sv
}

# Four-state start-up
expect 0 "fourstate tests/cases/fourstate_good.v: PASS" fourstate fourstate_good.v
expect 1 "rd_valid unknown in 632 of 632 rd_clk cycles" fourstate fourstate_unreset.v
expect 1 "dec_valid never set within 60 cfg_clk cycles" fourstate fourstate_stuck.v
expect 1 "fourstate rtl: FAIL, outputs known but the simulator exited 1" \
  env RTL_FILES=tests/cases/fourstate_assertion.sv python3 scripts/fourstate.py --out "$out/fourstate"
expect 2 "ERROR, missing netlist tests/cases/missing.v" fourstate missing.v
expect 2 "ERROR, simulator not configured" env -u CHECK_SIM python3 scripts/fourstate.py --out "$out/fourstate"

# Scan shift
expect 0 "scan_shift tests/cases/scan_good.v: PASS" scan_shift scan_good.v scan_good.tsv
expect 1 "chain 3: position 2 (u_chain3.data_reg[3]\$_DFF_P_) holds 0, expected 1" scan_shift scan_good.v scan_swapped.tsv
expect 1 "chain 4: 128 of 128 bits wrong at scan_out" scan_shift scan_broken.v scan_good.tsv
expect 1 "chain 1: position 1 (u_chain1.data_reg[1]\$_DFF_P_) holds x" scan_shift scan_gate_closed.v scan_good.tsv
expect 1 "chain 5: position 2 (u_chain5.data_reg[2]\$_DFF_P_) holds 0, expected 1" scan_shift scan_inverter.v scan_good.tsv
expect 2 "1 scan flops in no chain: u_chain0.data_reg[3]\$_DFF_P_" scan_shift scan_good.v scan_short.tsv
expect 2 "chain 6: u_chain6.spare_reg\$_DFF_P_ is not in the netlist" scan_shift scan_good.v scan_unknown.tsv
expect 2 "ERROR, missing chain list tests/cases/missing.tsv" scan_shift scan_good.v missing.tsv

# SLVT share
expect 0 "SLVT 7 of 25 cells, 28.00% against at most 28%: PASS" slvt slvt_limit.v
expect 1 "SLVT 3 of 10 cells, 30.00% against at most 28%: FAIL" slvt slvt_over.v
expect 2 "ERROR, no standard cells found" slvt slvt_no_cells.v
expect 2 "ERROR, cannot read tests/cases/missing.v" slvt missing.v

# Equivalence
expect 0 "equivalence case: exit 0" equivalence equiv_small_good.v
expect fail "equivalence case: exit 1" equivalence equiv_small_bad.v
expect fail "equivalence case: ERROR, no netlist tests/cases/missing.v" equivalence missing.v

# Name map of the equivalence proof's netlist copy
rename() {
  cp tests/cases/rename_netlist.v "$out/rename_netlist.v"
  python3 scripts/rename_instances.py "$out/rename_netlist.v" "tests/cases/$1"
}
expect 0 "spare_flop -> u_unit.state\$_DFF_P_" rename rename_good.map
expect 1 "missing_flop stands 0 times" rename rename_missing.map
expect 1 "u_unit.other\$_DFF_P_ exists already" rename rename_taken.map
expect 1 "holds no OLD NEW pairs" rename rename_empty.map

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
