#!/usr/bin/env bash
# Runs the check of the hand-off views on a small block: each bad case must fail with its own message, and
# the good one must pass.
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_DIR:-build/checks}/selftest/views
mkdir -p "$out"
passed=0
failed=0

if [ -z "${PLATFORM_DIR:-}" ]; then
  echo "FAILED: PLATFORM_DIR is not set"
  exit 1
fi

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

# views NAME [SS_SDC [FF_SDC [REPORT [LEFT_OUT]]]]: a views folder of the small block, with the func SDC of
# each corner and the sign-off report given, and one view left out, then the check on it at SS and FF. The
# scan views and the chain list are those that scan_def, scan_table and chain_list name. The FF SDC refers
# the port budgets to another register and takes 5 ps off the output delay, so that a swap of the two shows
# in the timing as well as in the title line. Where grade is set, the Liberty and SDC views are written
# under view_name with header lines that name lib_grade and sdc_grade (the grade unless set, none if empty),
# and the check looks for the views of check_name (view_name unless set) and that grade.
scan_def=views_case_scan.def
scan_table=views_case_scan.tsv
chain_list=views_case_chains.tsv
views() {
  local name=$1 ss_sdc=${2:-views_case_func_SS.sdc} ff_sdc=${3:-views_case_func_FF.sdc}
  local report=${4:-views_case_report.json} left_out=${5:-}
  local folder=$out/$name
  local view=${view_name:-views_case}
  local sdc_title=${sdc_grade-${grade:-}}
  local grade_options=()
  rm -rf "$folder"
  mkdir -p "$folder"
  cp tests/cases/views_case.v tests/cases/views_case.lef tests/cases/views_case.def "$folder/"
  cp "tests/cases/$scan_def" "$folder/views_case_scan.def"
  cp "tests/cases/$scan_table" "$folder/views_case_scan.tsv"
  printf 'stand-in database\n' > "$folder/views_case.odb"
  printf '\000\006\000\002\002\130' > "$folder/views_case.gds"
  for corner in SS FF; do
    {
      [ -n "${grade:-}" ] && echo "/* views_case timing model, ${lib_grade:-$grade} grade, corner $corner */"
      cat tests/cases/views_case.lib
    } > "$folder/${view}_$corner.lib"
    cp tests/cases/views_case.spef "$folder/views_case_$corner.spef"
  done
  cp "tests/cases/$ss_sdc" "$folder/${view}_func_SS.sdc"
  cp "tests/cases/$ff_sdc" "$folder/${view}_func_FF.sdc"
  if [ -n "$sdc_title" ]; then
    sed -i "1s| constraints, mode | constraints, $sdc_title grade, mode |" "$folder/${view}"_func_*.sdc
  fi
  if [ -n "${grade:-}" ]; then
    grade_options=(--grade-name "${check_name:-$view}" --grade "$grade")
  fi
  [ -n "$left_out" ] && rm "$folder/$left_out"
  python3 scripts/check_views.py "$folder" --design views_case "${grade_options[@]}" --report "tests/cases/$report" \
    --modes func --corners "SS FF" --liberty-dir "$PLATFORM_DIR/lib/NLDM" --timer "${VIEW_TIMER:-sta}" --jobs 2 \
    --tolerance 1 --chain-list "tests/cases/$chain_list" --out "$folder/check"
}

# scan NAME DEF [TABLE [CHAIN_LIST]]: the views with scan views or a chain list of the case's own
scan() {
  scan_def=$2 scan_table=${3:-views_case_scan.tsv} chain_list=${4:-views_case_chains.tsv} views "$1"
}

expect 0 "check_views: PASS" views good
expect 1 "fail: sdc/func/SS clk period 250.00 ps, sign-off 200.00 ps" views period views_case_period.sdc
expect 1 "fail: setup/func/SS" views period views_case_period.sdc
expect 1 "fail: sdc/func/SS line 8: source is no plain SDC command" views helper views_case_helper.sdc
expect 1 "fail: sdc/func/SS line 8: absolute path /opt/signoff/sdc.tcl" views helper views_case_helper.sdc
expect 1 "fail: sdc/func/SS line 10: variable outside braces" views helper views_case_helper.sdc
expect 2 "fail: sdc/func/FF line 12: set_driving_cell names a library, which the chip's own libraries need not share" \
  views library views_case_func_SS.sdc views_case_library.sdc
expect 2 "check_views: ERROR, missing $out/spef/views_case_FF.spef" views spef views_case_func_SS.sdc \
  views_case_func_FF.sdc views_case_report.json views_case_FF.spef
expect 2 "check_views: ERROR, no figure hold_slack_func_FF_ns in the sign-off report" views figure \
  views_case_func_SS.sdc views_case_func_FF.sdc views_case_report_partial.json

# The SS SDC in the place of the FF one
expect 1 "fail: sdc/func/FF title line names views_case mode func corner SS, not views_case mode func corner FF" \
  views corners views_case_func_SS.sdc views_case_func_SS.sdc
expect 1 "fail: setup/func/FF -5.145 ps from sign-off, over 1.0 ps" \
  views corners views_case_func_SS.sdc views_case_func_SS.sdc

# graded NAME SETTING...: the views of a speed grade, with grade, view_name and the rest as the settings give
graded() {
  local name=$1
  shift
  (export "$@"; views "$name")
}

# Views of a speed grade, under its own name and with its header lines
fast=(grade="56 GS/s" view_name=views_case_56g)
expect 0 "check_views: PASS" graded grade_good "${fast[@]}"
expect 1 "fail: sdc/func/SS title line names the 1.5 GHz grade, not 56 GS/s" graded grade_sdc "${fast[@]}" sdc_grade="1.5 GHz"
expect 1 "fail: sdc/func/FF title line names no grade, not 56 GS/s" graded grade_untitled "${fast[@]}" sdc_grade=
expect 1 "fail: lib/FF header line names views_case grade 1.5 GHz corner FF, not views_case grade 56 GS/s corner FF" \
  graded grade_lib "${fast[@]}" lib_grade="1.5 GHz"
expect 2 "check_views: ERROR, missing $out/grade_name/views_case_56g_SS.lib" \
  graded grade_name grade="56 GS/s" view_name=views_case check_name=views_case_56g

# Scan views against the netlist's chains
expect 1 "fail: chain0 position 0: view lists capture, the netlist has launch" scan swapped views_case_scan_swapped.def
expect 1 "fail: 1 of the netlist's scan flops on no chain of the view: capture" \
  scan missing views_case_scan_missing.def
expect 1 "fail: chain0: view lists 1 flops, the netlist chain from scan_in[0] has 2" \
  scan missing views_case_scan_missing.def
expect 1 "fail: launch is listed twice, chain0 position 0 and chain1 position 2" scan twice views_case_scan_twice.def
expect 1 "fail: chain0: view stops at scan_out[1], the netlist chain from scan_in[0] ends at q, scan_out[0]" \
  scan ports views_case_scan_ports.def views_case_scan_ports.tsv
expect 1 "fail: chain1: view stops at scan_out[0]" scan ports views_case_scan_ports.def views_case_scan_ports.tsv
expect 1 "fail: chain0: table scan_in[0] to scan_out[0], DEF scan_in[0] to scan_out[1]" \
  scan port views_case_scan_ports.def
expect 1 "fail: chain0: table gives 3 flops, DEF lists 2" scan table views_case_scan.def views_case_scan_table.tsv
expect 1 "fail: chain1: table inverted no, the netlist chain inverts" \
  scan table views_case_scan.def views_case_scan_table.tsv
expect 1 "fail: chain 0 of tests/cases/views_case_chains_swapped.tsv is not wired in its listed order" \
  scan list views_case_scan.def views_case_scan.tsv views_case_chains_swapped.tsv
expect 2 "scan DEF $out/section/views_case_scan.def: no SCANCHAINS section" scan section views_case.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
