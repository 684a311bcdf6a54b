# Placement of eacc
source flow/libraries.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Port buffers
buffer_ports -inputs -outputs

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$primary_tag/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$primary_tag/H

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/5_place.odb
write_def $::env(BUILD_DIR)/5_place.def
write_verilog $::env(BUILD_DIR)/5_place.v

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.rpt

set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
}
set report [open $reports/5_place.rpt w]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
puts $report "setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps, $failing failing endpoints"
puts $report "hold worst [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -min]] ps"
puts $report "cells $cells, taps $taps"
close $report
report_design_area
report_wns
report_tns
puts [exec cat $reports/5_place.rpt]
