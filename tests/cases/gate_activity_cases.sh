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

# The level bank's write port gate with its enable tied high: a copy of the SRAM wrapper and of the bank
# under their own names, used by that one bank alone
port_mutant=$out/level_write_open
mkdir -p "$port_mutant"
cp rtl/*.sv "$port_mutant/"
sed -e 's/^module eacc_sram (/module eacc_sram_open (/' \
  -e '/u_write_gate (/,/);/s/\.enable     (wr_en),/.enable     (1'"'"'b1),/' rtl/eacc_sram.sv > "$port_mutant/eacc_sram_open.sv"
sed -e 's/^module eacc_bank #(/module eacc_bank_open #(/' -e 's/^  eacc_sram u_sram (/  eacc_sram_open u_sram (/' \
  rtl/eacc_bank.sv > "$port_mutant/eacc_bank_open.sv"
sed -i 's/^  eacc_bank #(/  eacc_bank_open #(/' "$port_mutant/eacc_hist.sv"
if [ "$(grep -c "1'b1)," "$port_mutant/eacc_sram_open.sv")" != 1 ] || grep -q '\.enable  *(wr_en)' "$port_mutant/eacc_sram_open.sv" \
  || ! grep -q '^  eacc_sram_open u_sram (' "$port_mutant/eacc_bank_open.sv" \
  || ! grep -q '^module eacc_bank_open #(' "$port_mutant/eacc_bank_open.sv" \
  || ! grep -A 2 '^  eacc_bank_open #(' "$port_mutant/eacc_hist.sv" | grep -q '^  ) u_level ('; then
  echo "FAILED: the level bank's write gate was not tied open in the copy"
  failed=$((failed + 1))
fi

level_write_open() {
  RTL_FILES="$(ls "$port_mutant"/*.sv)" activity
}

# Every write port clock straight from the bank's clock, without its gate
bypass_mutant=$out/write_ungated
mkdir -p "$bypass_mutant"
cp rtl/*.sv "$bypass_mutant/"
sed -i 's/^  eacc_sram_clock_gate u_write_gate (/  eacc_clock_pass u_write_gate (/' "$bypass_mutant/eacc_sram.sv"
cat >"$bypass_mutant/eacc_clock_pass.sv" <<'VERILOG'
module eacc_clock_pass (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  assign gclk = clk;
endmodule
VERILOG
if ! grep -q '^  eacc_clock_pass u_write_gate (' "$bypass_mutant/eacc_sram.sv"; then
  echo "FAILED: the write gate was not taken out of the copy"
  failed=$((failed + 1))
fi

write_ungated() {
  RTL_FILES="$(ls "$bypass_mutant"/*.sv)" activity
}

# Every B4 stage gate with its enable tied high
history_mutant=$out/history_open
mkdir -p "$history_mutant"
cp rtl/*.sv "$history_mutant/"
sed -i '/u_b4_gate (/,/);/s/\.enable     (update_3),/.enable     (1'"'"'b1),/' "$history_mutant/eacc_bank.sv"
if [ "$(grep -c "1'b1)," "$history_mutant/eacc_bank.sv")" != 1 ]; then
  echo "FAILED: the B4 gate enable was not tied in the copy"
  failed=$((failed + 1))
fi

history_open() {
  RTL_FILES="$(ls "$history_mutant"/*.sv)" activity
}

# The level bank built with stage gates, which the plan leaves out of it
staged_mutant=$out/level_staged
mkdir -p "$staged_mutant"
cp rtl/*.sv "$staged_mutant/"
sed -i 's/^    \.STAGE_GATES (0)$/    .STAGE_GATES (1)/' "$staged_mutant/eacc_hist.sv"
if ! grep -q '^    \.STAGE_GATES (1)$' "$staged_mutant/eacc_hist.sv"; then
  echo "FAILED: the level bank kept its setting in the copy"
  failed=$((failed + 1))
fi

level_staged() {
  RTL_FILES="$(ls "$staged_mutant"/*.sv)" activity
}

expect 0 "gate_activity: PASS, every gate closes in its runs" activity
expect 1 "gate_activity: LANE7 never closes in the workload run" lane7_open
expect 1 "gate_activity: bank gate u_hist.u_level write never closes in the workload run" level_write_open
expect 1 "gate_activity: FAIL, 1 gate runs without a closed cycle" level_write_open
expect 2 "gate_activity: ERROR, no activity reported for the write gate of" write_ungated
expect 1 "gate_activity: bank gate u_hist.u_cross_low b4 never closes in the workload run" history_open
expect 1 "gate_activity: FAIL, 18 gate runs without a closed cycle" history_open
expect 2 "gate_activity: ERROR, activity reported for the b2_data gate of u_hist.u_level in the workload run" level_staged
expect 2 "a bank planned without stage gates" level_staged
expect 1 "gate_activity: FRONT never closes in the workload run" \
  python3 scripts/gate_activity.py --out "$out/runs" --run workload
expect 2 "gate_activity: ERROR, the nonexistent run did not pass" \
  python3 scripts/gate_activity.py --out "$out/runs" --run workload --run nonexistent
expect 2 "gate_activity: ERROR, the port gates are judged in the workload run, which no --run names" \
  python3 scripts/gate_activity.py --out "$out/runs" --run ui_step
expect 2 "gate_activity: ERROR, no power window read from" activity --power-config "$out/absent.toml"
sed 's/^design = .*/design = "tests\/cases\/absent.json"/' signoff/eacc.toml > "$out/no_design.toml"
expect 2 "gate_activity: ERROR, no smp_clk period read from tests/cases/absent.json" \
  activity --power-config "$out/no_design.toml"
expect 2 "gate_activity: ERROR, --open workload:LANE9 names no run or no regional gate" activity --open workload:LANE9
expect 2 "gate_activity: ERROR, --open workload:u_hist.u_level names no run or no regional gate" \
  activity --open workload:u_hist.u_level
expect 2 "gate_activity: ERROR, simulator not configured" \
  env -u CHECK_SIM python3 scripts/gate_activity.py --out "$out/runs" --run workload

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
