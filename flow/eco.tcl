# Timing ECO on the routed database of eacc
source flow/corners.tcl
read_db $::env(BUILD_DIR)/8_final.odb
# Port budgets count from the mean arrival at the port registers, read from the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

set rules $platform/rcx_patterns.rules
set hold_margin $::env(ECO_HOLD_MARGIN)

# Timing before the round
extract_parasitics -ext_model_file $rules
write_spef $::env(BUILD_DIR)/9_eco_before.spef
read_spef $::env(BUILD_DIR)/9_eco_before.spef
set setup_before [worst_slack -max]
set tns_before [total_negative_slack -max]
set hold_before [worst_slack -min]
set cells_before [placed_cells]

# Repair round
# Only the new cells may move. Every cell that stands now is locked around the legalization and set back
# to placed after it, so the routing around them stays. The fillers come out first to leave room and go
# back once the round is routed.
set rounds 0
if {$setup_before < 0 || $hold_before < $hold_margin} {
  incr rounds
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing [$inst getName]
    }
  }

  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -skip_pin_swap
  }
  repair_timing -hold -hold_margin $hold_margin
  # Repair may have removed some of them, so they are looked up by name
  foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

  detailed_route -output_drc $reports/9_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) \
    -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) \
    -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Database, DEF and netlist, before the next extraction
write_db $::env(BUILD_DIR)/9_eco.odb
write_def $::env(BUILD_DIR)/9_eco.def
file copy -force $::env(BUILD_DIR)/9_eco.def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/9_eco.v

# Timing after the round
set report [open $reports/9_eco.rpt w]
puts $report "before: setup wns [format %.1f $setup_before] ps, tns [format %.1f $tns_before] ps, hold worst [format %.1f $hold_before] ps"
if {$rounds > 0} {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(BUILD_DIR)/9_eco.spef
  read_spef $::env(BUILD_DIR)/9_eco.spef
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/9_eco_setup.rpt
  report_checks -path_delay min -group_path_count 5 > $reports/9_eco_hold.rpt
  puts $report "after: setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps, hold worst [format %.1f [worst_slack -min]] ps"
  puts $report "cells added [expr {[placed_cells] - $cells_before}], fillers not counted"
} else {
  puts $report "no repair needed: the database is written unchanged"
}
close $report
puts [exec cat $reports/9_eco.rpt]
