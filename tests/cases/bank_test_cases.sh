#!/usr/bin/env bash
# Runs the bank unit test on the RTL and on copies of the bank, wrapper and gate with one fault each, with
# and without the bank's stage gates: every fault must fail the tests named with it, and the RTL must pass.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest/bank_test
mkdir -p "$out"
passed=0
failed=0

# expect CODE COMMAND MESSAGE...: one run of the command exits with CODE and prints every MESSAGE
expect() {
  local code=$1 command=$2
  shift 2
  $command >"$out/last.log" 2>&1
  local actual=$?
  local message missing=""
  for message in "$@"; do
    grep -qF -- "$message" "$out/last.log" || missing="$missing '$message'"
  done
  if [ "$actual" -eq "$code" ] && [ -z "$missing" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $command (exit $actual, wanted $code; missing$missing)"
    tail -20 "$out/last.log" | sed 's/^/    /'
  fi
}

# plant NAME FILE SED_SCRIPT: a copy of the RTL in which the script changes FILE
plant() {
  local name=$1 file=$2 script=$3
  mkdir -p "$out/$name"
  cp rtl/eacc_bank.sv rtl/eacc_sram.sv rtl/eacc_sram_clock_gate.sv rtl/eacc_bank_clock_gate.sv "$out/$name/"
  sed -i -e "$script" "$out/$name/$file"
  if cmp -s "rtl/$file" "$out/$name/$file"; then
    echo "FAILED: the fault $name left $file unchanged"
    failed=$((failed + 1))
  fi
}

bank_test() {
  python3 scripts/bank_test.py --out "$out/$1/stage_gates_$stage_gates" --rtl-dir "$out/$1" --stage-gates "$stage_gates"
}

good() {
  python3 scripts/bank_test.py --out "$out/good/stage_gates_$stage_gates" --stage-gates "$stage_gates"
}

# Read gate enabled one stage late, from a copy of the read register
plant read_gate_late eacc_sram.sv '/^  logic write_clk;/a\
  logic read_late;\
  always_ff @(posedge clk)\
    read_late <= rd_en;
/u_read_gate (/,/);/s/\.enable     (rd_en)/.enable     (read_late)/'

# Write gate enabled one stage late
plant write_gate_late eacc_sram.sv '/^  logic write_clk;/a\
  logic write_late;\
  always_ff @(posedge clk)\
    write_late <= wr_en;
/u_write_gate (/,/);/s/\.enable     (wr_en)/.enable     (write_late)/'

# Port gates that scan shift cannot open
plant gates_no_test_enable eacc_sram.sv "s/\.test_enable(test_enable)/.test_enable(1'b0)/"

# Read gate always open
plant read_gate_open eacc_sram.sv "/u_read_gate (/,/);/s/\.enable     (rd_en)/.enable     (1'b1)/"

# The oldest forwarding stage lost
plant forward_oldest_lost eacc_bank.sv "s/^  assign match_5 = .*;/  assign match_5 = 1'b0;/"

# Increment without saturation
plant no_saturation eacc_bank.sv 's/^  assign incremented = sum | {32{carry}};/  assign incremented = sum;/'

# Clear writes the low half only
plant clear_low_half eacc_bank.sv 's/mask_high_3 <= clr_valid | half_2;/mask_high_3 <= half_2;/'

# No read in the first cycle after a reset
plant first_read_lost eacc_bank.sv '/^  logic        read_0;/a\
  logic        reset_late;\
  always_ff @(posedge clk)\
    reset_late <= rst;
s/^      read_0   <= upd_valid | rq_valid;/      read_0   <= (upd_valid | rq_valid) \& ~reset_late;/'

# The read data register loaded by updates instead of reads, behind its gate or as its enable
plant data_on_update eacc_bank.sv 's/^      \.enable     (read_1),/      .enable     (update_1),/
s/^      if (read_1)$/      if (update_1)/'

# A bank assertion that fires on legal traffic, which the simulator's exit code carries
plant assertion eacc_bank.sv 's/!(update_2 \&\& clr_valid)/!(update_2 \&\& upd_valid)/'

# A bank that does not compile
plant broken eacc_bank.sv 's/^endmodule/endmodul/'

for stage_gates in 1 0; do
  expect 0 good "bank_test: PASS, 7 tests (STAGE_GATES $stage_gates)" "bank_test: reset_traffic PASS"
  expect 1 "bank_test read_gate_late" "bank_test: first_cycle FAIL" "bank_test: clear_all FAIL" \
    "bank_test: random FAIL" "bank_test: gate_edges FAIL"
  expect 1 "bank_test write_gate_late" "bank_test: first_cycle FAIL" "bank_test: clear_all FAIL" \
    "bank_test: forwarding FAIL" "bank_test: gate_edges FAIL"
  expect 1 "bank_test gates_no_test_enable" "bank_test: gate_edges FAIL" "bank_test: random PASS" \
    "rclk edges with the read enable and test_enable at 1" "test_enable high:"
  expect 1 "bank_test read_gate_open" "bank_test: gate_edges FAIL" \
    "rclk edges with the read enable and test_enable at 0" "test_enable low:"
  expect 1 "bank_test forward_oldest_lost" "bank_test: forwarding FAIL" "bank_test: random FAIL" \
    "bank_test: clear_all PASS"
  expect 1 "bank_test no_saturation" "bank_test: saturation FAIL" "bank_test: forwarding PASS"
  expect 1 "bank_test clear_low_half" "bank_test: clear_all FAIL" "bank_test: random FAIL" "memory word"
  expect 1 "bank_test first_read_lost" "bank_test: first_cycle FAIL" "bank_test: reset_traffic FAIL" \
    "bank_test: random PASS"
  expect 1 "bank_test data_on_update" "bank_test: clear_all FAIL" "(STAGE_GATES $stage_gates)"
  expect 1 "bank_test assertion" "bank_test: FAIL, simulator exit 1"
  expect 2 "bank_test broken" "bank_test: ERROR, no result for first_cycle"
done
expect 2 "env -u CHECK_SIM python3 scripts/bank_test.py --out $out/unset" "bank_test: ERROR, simulator not configured"
expect 2 "env -u CHECK_SIM_PARAMETER python3 scripts/bank_test.py --out $out/unset" \
  "bank_test: ERROR, simulator not configured (CHECK_SIM_PARAMETER unset)"
expect 2 "python3 scripts/bank_test.py --out $out/absent --rtl-dir $out/absent" "bank_test: ERROR, missing file"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
