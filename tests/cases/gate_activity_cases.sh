#!/usr/bin/env bash
# Runs the gate activity check on the RTL and on copies with a fault: each bad case must fail with its own
# message, and the RTL must pass.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest/gate_activity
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

activity() {
  python3 scripts/gate_activity.py --out "$out/runs" --run workload --run ui_step --open workload:FRONT "$@"
}

# The LANE7 gate with its enable tied high, in a copy of the RTL
mutant=$out/lane7_open
mkdir -p "$mutant"
cp rtl/*.sv "$mutant/"
sed -i 's/\.enable     (gate_lane\[7\]),/.enable     (1'"'"'b1),/' "$mutant/eacc.sv"
if [ "$(grep -c "1'b1)," "$mutant/eacc.sv")" != 1 ] || grep -q 'gate_lane\[7\]),' "$mutant/eacc.sv"; then
  echo "FAILED: the LANE7 enable was not tied in the copy"
  failed=$((failed + 1))
fi

lane7_open() {
  RTL_FILES="$(ls "$mutant"/*.sv)" activity
}

expect 0 "gate_activity: PASS, every gate closes in its runs" activity
expect 1 "gate_activity: LANE7 never closes in the workload run" lane7_open
expect 1 "gate_activity: FRONT never closes in the workload run" \
  python3 scripts/gate_activity.py --out "$out/runs" --run workload
expect 2 "gate_activity: ERROR, the nonexistent run did not pass" \
  python3 scripts/gate_activity.py --out "$out/runs" --run nonexistent
expect 2 "gate_activity: ERROR, --open workload:LANE9 names no run or no gate" activity --open workload:LANE9
expect 2 "gate_activity: ERROR, simulator not configured" \
  env -u CHECK_SIM python3 scripts/gate_activity.py --out "$out/runs" --run workload

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
