# Spare cells of the routed database: count, area, places and leakage at TT
# Leakage is read from the TT views, as sign-off's power check reads them, and needs no activity.
rename read_liberty read_kit_liberty
proc read_liberty {path} {
  read_kit_liberty [string map {_SS_ _TT_} $path]
}
source flow/libraries.tcl
rename read_liberty {}
rename read_kit_liberty read_liberty
read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set units [$block getDefUnits]
proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}

# Spare cells by area and group
set areas [dict create]
set groups [dict create]
set spares {}
set logic_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr logic_cells
  set logic_area [expr {$logic_area + [area_um2 $inst]}]
  if {![regexp {^spare_([A-Z0-9]+)_([0-9]+)_} [$inst getName] -> area group]} continue
  lappend spares $inst
  if {![dict exists $areas $area]} {
    dict set areas $area {0 0.0}
  }
  lassign [dict get $areas $area] count used
  dict set areas $area [list [expr {$count + 1}] [expr {$used + [area_um2 $inst]}]]
  set box [$inst getBBox]
  dict lappend groups ${area}_$group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $spares]} {
  error "no spare cells in $::env(SPARE_DB)"
}

set report [open $::env(SPARE_REPORT) w]
puts $report "eacc spare cells, [file tail $::env(SPARE_DB)]"
puts $report [format "%-8s %6s %8s" area cells "um2"]
set spare_area 0.0
dict for {area entry} $areas {
  lassign $entry count used
  puts $report [format "%-8s %6d %8.1f" $area $count $used]
  set spare_area [expr {$spare_area + $used}]
}
puts $report [format "%-8s %6d %8.1f of %.1f um2 in %d cells (%.2f%% of the cells, %.2f%% of the area)" total \
  [llength $spares] $spare_area $logic_area $logic_cells [expr {100.0 * [llength $spares] / $logic_cells}] \
  [expr {100.0 * $spare_area / $logic_area}]]

# Leakage
set corner [sta::cmd_corner]
set spare_leakage 0.0
foreach inst $spares {
  set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 2]}]
}
set design_leakage [lindex [sta::design_power $corner] 2]
puts $report [format "leakage at TT: spare cells %.3f uW of %.3f uW (%.2f%%)" [expr {$spare_leakage * 1e6}] \
  [expr {$design_leakage * 1e6}] [expr {100.0 * $spare_leakage / $design_leakage}]]

# Places
puts $report "groups (um, lower left to upper right of the group's cells):"
dict for {name boxes} $groups {
  set low_x [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set low_y [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set high_y [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  puts $report [format "  %-11s %2d cells  %6.2f %6.2f  %6.2f %6.2f" $name [llength $boxes] \
    {*}[lmap value [list $low_x $low_y $high_x $high_y] {expr {$value / double($units)}}]]
}
close $report
puts [exec cat $::env(SPARE_REPORT)]
