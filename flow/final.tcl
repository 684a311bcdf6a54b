# Final database of eacc
source flow/corners.tcl
read_db $::env(BUILD_DIR)/7_route.odb
# Port budgets count from the mean arrival at the port registers, read from the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Supplies and placement
global_connect
check_placement

# Unrouted nets
# Every signal net with more than one pin must carry wire. A port net counts its pin as one.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] unrouted nets, first [lrange $unrouted 0 9]"
}

# Antennas
set antenna_count [check_antennas -report_file $reports/8_antenna.rpt]

# Database, DEF and netlist
# These are written before extraction, which would drop the router's patches.
write_db $::env(BUILD_DIR)/8_final.odb
write_def $::env(BUILD_DIR)/8_final.def
write_verilog $::env(BUILD_DIR)/8_final.v

# Report
# Size and antennas are written first, so that they stand even where extraction refuses the layout.
set cells 0
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $reports/8_final.rpt w]
puts $report "cells $cells, area [format %.1f $area] um2 without taps, fillers and SRAMs"
puts $report "antenna violations $antenna_count"
close $report

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_final.spef
read_spef $::env(BUILD_DIR)/8_final.spef
# port budgets from the reference register on extracted wires
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_drv.rpt

set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set report [open $reports/8_final.rpt a]
puts $report "setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps, $failing failing endpoints"
puts $report "hold worst [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -min]] ps"
close $report
puts [exec cat $reports/8_final.rpt]
