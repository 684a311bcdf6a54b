# Routing of eacc
source flow/corners.tcl
read_db $::env(BUILD_DIR)/6_cts.odb
# Port budgets count from the mean arrival at the port registers, read from the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Routing layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the grid's straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# The router may end with a few gcell edges over their adjusted capacity and still go on, so the stage
# counts them in the congestion report and stops before detailed routing if there is any.
# A single track over on at most ROUTE_OVERFLOW_EDGES edges is left to the detailed router, which
# resolves it locally; its violation count, which must end at zero, is the judge then.
proc check_overflow {report} {
  set edges 0
  set worst 0
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set edges [regexp -all -line {^violation type} $text]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
      set worst [expr {max($worst, $usage - $capacity)}]
    }
  }
  if {$edges > $::env(ROUTE_OVERFLOW_EDGES) || $worst > 1} {
    error "global route overflows on $edges gcell edges, at most $worst tracks over, see $report"
  }
  if {$edges > 0} {
    puts "note: global route leaves $edges gcell edges one track over, for the detailed router"
  }
}
file delete $reports/7_congestion.rpt $reports/7_congestion_repair.rpt
global_route -congestion_report_file $reports/7_congestion.rpt -verbose
check_overflow $reports/7_congestion.rpt

# Timing repair on global routes
# The port budgets count from the port register nearest the mean arrival, which the constraints pick when
# they are read. Read once more on the routed estimate, they pick it on real wires, so the sample inputs
# are not padded against a register that the wires made early.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Sample inputs
# The clock tree stage pads these to its margins at both corners, and the routed wires keep them there.
# Global routes put the branch of their port registers up to 15 ps later than the routed wires do, so the
# repairs here would pad them again. Their cells and nets from the pin to the port register stay as they
# are through the repairs, and hold repair leaves them out.
set input_pattern "^([join $::env(HOLD_INPUT_PORTS) |])(\\\[|$)"
set input_names {}
set input_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp $input_pattern [$bterm getName]]} continue
  lappend input_names [$bterm getName]
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    lappend input_cells [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
}
set sample_inputs [get_ports $input_names]
set input_paths [concat [get_cells $input_cells] [get_nets -of_objects [get_cells $input_cells]]]
proc input_slacks {ports side corner} {
  lmap port $ports {get_property [lindex [find_timing_paths -from $port -path_delay $side -corner $corner] 0] slack}
}

if {$::env(ROUTE_REPAIR_TIMING)} {
  global_route -start_incremental
  set_dont_touch $input_paths
  set_false_path -hold -from $sample_inputs
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  unset_path_exceptions -hold -from $sample_inputs
  unset_dont_touch $input_paths
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt
  check_overflow $reports/7_congestion_repair.rpt
  estimate_parasitics -global_routing
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/7_global_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/7_global_hold.rpt
set global_setup [worst_slack -max]
set global_hold [worst_slack -min]
set global_tns [total_negative_slack -max]
set input_fast [input_slacks $sample_inputs min fast]
set input_slow [input_slacks $sample_inputs min slow]

# Detailed route
file delete $reports/7_route_drc.rpt
detailed_route -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) \
  -verbose 1

# Antennas
# The kit's technology view has no antenna rules, so this is a count only and no diodes are inserted.
set antenna_count [check_antennas -report_file $reports/7_antenna.rpt]

# Filler cells
# Plain fillers only, because decap cells placed after routing can break the spacing to wires. Every row
# must be full for the well check of sign-off.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(BUILD_DIR)/7_route.odb
write_def $::env(BUILD_DIR)/7_route.def

# Report
set drc [open $reports/7_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
set report [open $reports/7_route.rpt w]
puts $report "global route: setup wns [format %.1f $global_setup] ps, tns [format %.1f $global_tns] ps, hold worst [format %.1f $global_hold] ps"
puts $report [format "global route: sample inputs hold at FF %.1f to %.1f ps, at SS from %.1f ps" \
  [tcl::mathfunc::min {*}$input_fast] [tcl::mathfunc::max {*}$input_fast] [tcl::mathfunc::min {*}$input_slow]]
puts $report "router violations $violations"
puts $report "antenna violations $antenna_count"
close $report
puts [exec cat $reports/7_route.rpt]
