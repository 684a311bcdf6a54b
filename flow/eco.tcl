# Timing ECO on the routed database of eacc

# Kit views at three corners
# Sign-off times SS, TT and FF. The SRAM has only a typical view, and its input hold misses first at TT, so
# the ECO repairs at TT too, while the earlier stages keep to the slow and fast corners of flow/corners.tcl.
set eco_corners {slow typical fast}
define_corners {*}$eco_corners
rename read_liberty read_liberty_corner
proc read_liberty {path} {
  read_liberty_corner -corner slow $path
  read_liberty_corner -corner typical [string map {_SS_ _TT_} $path]
  read_liberty_corner -corner fast [string map {_SS_ _FF_} $path]
}
source flow/libraries.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty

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
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

proc placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# One extraction serves every corner, because the kit has a single set of RC rules
proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}

proc corner_figures {} {
  set lines {}
  foreach corner $::eco_corners {
    set setup_ends [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -slack_max 0]]
    set hold_ends [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max 0]]
    lappend lines [format "%-8s setup wns %6.1f ps, tns %7.1f ps, %3d ends; hold wns %6.1f ps, tns %7.1f ps, %3d ends" \
      $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] $setup_ends \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $hold_ends]
  }
  return [join $lines \n]
}

# Timing before the round
extract_for_corners $::env(BUILD_DIR)/9_eco_before.spef
set figures_before [corner_figures]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set cells_before [placed_cells]

# Repair round
# Only new and resized cells may move. Every other cell is locked around the legalization and set back to
# placed after it, so the routing around it stays. The fillers come out first to leave room and go back
# once the round is routed. Setup repair leaves the clock tree alone (no last gasp), because its nets are
# routed with a wider rule.
set rounds 0
set resized 0
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
  incr rounds
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  # Repair may have removed some of them, so they are looked up by name
  set standing {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

  file delete $reports/9_eco_drc.rpt
  detailed_route -output_drc $reports/9_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) \
    -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) \
    -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Unrouted nets
# Same rule as the final stage: every signal net with more than one pin carries wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] unrouted nets after the ECO, first [lrange $unrouted 0 9]"
}

# Database, DEF and netlist, before the next extraction
write_db $::env(BUILD_DIR)/9_eco.odb
write_def $::env(BUILD_DIR)/9_eco.def
file copy -force $::env(BUILD_DIR)/9_eco.def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/9_eco.v

# Timing after the round
set report [open $reports/9_eco.rpt w]
puts $report "margins: setup $setup_margin ps, hold $hold_margin ps"
puts $report "before:\n$figures_before"
if {$rounds > 0} {
  extract_for_corners $::env(BUILD_DIR)/9_eco.spef
  foreach corner $eco_corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} > $reports/9_eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 > $reports/9_eco_hold_$corner.rpt
  }
  set drc [open $reports/9_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
  puts $report "after:\n[corner_figures]"
  puts $report "cells added [expr {[placed_cells] - $cells_before}], resized $resized, fillers not counted"
  puts $report "router violations $violations"
} else {
  puts $report "no repair needed: the database is written unchanged"
}
close $report
puts [exec cat $reports/9_eco.rpt]
