# Placement of eacc
source flow/libraries.tcl
source flow/trunk.tcl
source flow/regions.tcl
source flow/spares.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Port buffers
buffer_ports -inputs -outputs

# Regional gates beside the trunk
# The gates stand in a column at the west edge of the histogram band, level with the smp_clk pin, and each
# enable flop leaves the control region to stand east of its gate, on the ungated branch next to it.
set gate_region [$block findRegion HIST]
set gate_box [lindex [$gate_region getBoundaries] 0]
set site_width [um 0.054]
set gate_x [expr {[$gate_box xMin] + 4 * $site_width}]
set middle_row [row_at [lindex [pin_center smp_clk] 1]]
set row_height [[$middle_row getBBox] getDY]
set gates [regional_gates]
set gate_order [lmap name {LANE0 LANE1 LANE2 LANE3 FRONT CLASS HIST READ LANE4 LANE5 LANE6 LANE7} {
  if {[dict exists $gates $name]} {set name} else continue
}]
set index 0
foreach name $gate_order {
  set gate [dict get $gates $name]
  set flop [enable_flop $gate]
  set row [row_at [expr {[[$middle_row getBBox] yMin] + ([llength $gate_order] / 2 - 1 - $index) * $row_height}]]
  set y [[$row getBBox] yMin]
  set x [free_x $row $gate_x [[$gate getMaster] getWidth]]
  set flop_x [free_x $row [expr {$x + [[$gate getMaster] getWidth] + 2 * $site_width}] [[$flop getMaster] getWidth]]
  foreach {inst inst_x} [list $gate $x $flop $flop_x] {
    set region [$inst getRegion]
    if {$region ne "NULL" && $region ne $gate_region} {
      $region removeInst $inst
      $gate_region addInst $inst
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $inst_x $y
    $inst setPlacementStatus FIRM
  }
  incr index
}

# Global placement
puts "cells joined to their regions by their neighbours: [adopt_by_neighbours]"
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Electrical repair
set revision_ties [keep_revision_ties]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$primary_tag/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$primary_tag/H

# Spare groups and the revision's second ties
insert_spares $reports/5_spares.rpt
add_revision_partners $revision_ties

# Setup repair
# Hold waits for the clock tree, which sets the real skew.
estimate_parasitics -placement
set repair_start [clock seconds]
set placed_wns [worst_slack -max]
set placed_tns [total_negative_slack -max]
repair_timing -setup
set repair_seconds [expr {[clock seconds] - $repair_start}]

# Legal placement
puts "cells joined to their regions where they stand: [adopt_by_location]"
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
puts $report "before setup repair: wns [format %.1f $placed_wns] ps, tns [format %.1f $placed_tns] ps"
puts $report "setup repair: $repair_seconds s"
puts $report "setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps, $failing failing endpoints"
puts $report "hold worst [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -min]] ps"
puts $report "cells $cells, taps $taps"
close $report
report_design_area
report_wns
report_tns
puts [exec cat $reports/5_place.rpt]
