#!/usr/bin/env bash
# Runs the floorplan and gate checks on their cases: each bad case must fail with its own message.
set -u
cd "$(dirname "$0")/../.."

passed=0
failed=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# expect CODE MESSAGE COMMAND...: the command exits with CODE and prints MESSAGE
expect() {
  local code=$1 message=$2
  shift 2
  "$@" >"$work/out" 2>&1
  local actual=$?
  if [ "$actual" -eq "$code" ] && grep -qF -- "$message" "$work/out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $* (exit $actual, wanted $code with '$message')"
    sed 's/^/    /' "$work/out"
  fi
}

floorplan() {
  python3 scripts/check_floorplan.py "tests/cases/$1" --settings "tests/cases/${2:-floorplan_settings.mk}" \
    --extra-lef tests/cases/standin.lef
}

# Floorplan check
expect 0 "check_floorplan: PASS" floorplan floorplan_good.def
expect 1 "u_bank0.u_macro FS" floorplan floorplan_macros.def
expect 1 "28 of fakeregfile_128x64, 27 planned" floorplan floorplan_macros.def
expect 1 "u_bank27.u_macro" floorplan floorplan_macros.def
expect 1 "u_bank4.u_macro and u_bank5.u_macro" floorplan floorplan_macros.def
expect 1 "halo_intruder (BUFx2_ASAP7_75t_R) in the halo of u_bank0.u_macro" floorplan floorplan_macros.def
expect 1 "rd_data[0] on west, planned east" floorplan floorplan_pins.def
expect 1 "smp_clk 43% of the height from the middle" floorplan floorplan_pins.def
expect 1 "aspect FAIL, placed FAIL, utilization FAIL" floorplan floorplan_shape.def
expect 1 "spare_buffer" floorplan floorplan_shape.def
expect 1 "u_chain2.data_reg[1] (DFFHQNx1_ASAP7_75t_R)" floorplan floorplan_scan.def
expect 1 "chain 6 is clocked by smp_clk, planned rd_clk" floorplan floorplan_scan.def
expect 1 "SI of spare_WEST_00_sdfhx1_0 on chain2_q1, not on spare_WEST_00_low" floorplan floorplan_scan.def
expect 1 "spare_WEST_00_dffhqnx1_1 is a DFFHQNx1_ASAP7_75t_R, not a scan flop" floorplan floorplan_scan.def
expect 1 "scan chains OPEN (chains: not stitched)" floorplan floorplan_unstitched.def
expect 1 "scan flops OPEN (scan not inserted)" floorplan floorplan_prescan.def
expect 1 "CORE_UTILIZATION FAIL, routing layers FAIL" floorplan floorplan_good.def floorplan_settings_bad.mk
expect 2 "check_floorplan: ERROR, cannot read tests/cases/missing.def" floorplan missing.def

# Gate check
expect 0 "check_gates: PASS" python3 scripts/check_gates.py tests/cases/gates_good.v
expect 1 "gate FRONT (u_gate_front.u_icg): enable constant 1" python3 scripts/check_gates.py tests/cases/gates_tied_enable.v
expect 1 "gate CLASS (u_gate_class.u_icg): enable constant 1" python3 scripts/check_gates.py tests/cases/gates_constant_enable.v
expect 1 "83.3% of smp_clk flops behind a regional gate, below 85%" python3 scripts/check_gates.py tests/cases/gates_low_share.v
expect 1 "no READ gate" python3 scripts/check_gates.py tests/cases/gates_missing_region.v
expect 2 "check_gates: ERROR, cannot read tests/cases/missing.v" python3 scripts/check_gates.py tests/cases/missing.v
expect 0 "smp_clk flops behind a regional gate: 100 of 112" python3 scripts/check_gates.py tests/cases/gates_good.v
expect 1 "port gate u_lane0.g_bank[1].u_bank.u_sram.u_write_gate.u_icg: enable constant 1" \
  python3 scripts/check_gates.py tests/cases/gates_port_tied_enable.v
expect 1 "port gate u_hist.u_level.u_sram.u_read_gate.u_icg: test enable constant 0, not scan_en" \
  python3 scripts/check_gates.py tests/cases/gates_port_test_low.v
expect 1 "stage gate u_lane0.g_bank[1].u_bank.g_stage_gates.u_b4_gate.u_icg: clock from the trunk (smp_clk), not a regional gate" \
  python3 scripts/check_gates.py tests/cases/gates_stage_trunk.v
expect 0 "Banks planned without stage gates (1 of 2): u_hist.u_level" python3 scripts/check_gates.py tests/cases/gates_good.v
expect 1 "bank u_lane0.g_bank[1].u_bank: no B3 stage gate" python3 scripts/check_gates.py tests/cases/gates_stage_missing.v
expect 1 "3 found, 4 planned" python3 scripts/check_gates.py tests/cases/gates_stage_missing.v
expect 1 "stage gate u_hist.u_level.g_stage_gates.u_b2_data_gate.u_icg: in a bank planned without stage gates" \
  python3 scripts/check_gates.py tests/cases/gates_stage_unplanned.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
