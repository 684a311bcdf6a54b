# Spare cells of the routed database: count, area, use, places and leakage at TT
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

# Use of each group
# A spare cell is used when an input other than its clock has left the group's tie net, or its output
# drives a net. The tie cell itself is not counted.
set use [dict create]
set used_cells {}
foreach inst $spares {
  regexp {^spare_([A-Z0-9]+)_([0-9]+)_(.*)$} [$inst getName] -> area group kind
  set name ${area}_$group
  if {![dict exists $use $name]} {
    set tie [$block findInst spare_${name}_tie]
    if {$tie eq "NULL"} {
      error "group $name has no tie cell spare_${name}_tie"
    }
    set tie_nets [lmap iterm [$tie getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $tie_nets] != 1} {
      error "tie cell spare_${name}_tie drives [llength $tie_nets] nets"
    }
    dict set use $name [list [lindex $tie_nets 0] 0 0]
  }
  if {$kind eq "tie"} continue
  lassign [dict get $use $name] tie_net used left
  set connections {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin ne "CLK" && $net ne $tie_net} {
      lappend connections "$pin [expr {$net eq "NULL" ? "open" : [$net getName]}]"
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend connections "$pin [$net getName]"
    }
  }
  if {[llength $connections]} {
    incr used
    lappend used_cells [format "  %-28s %-20s %s" [$inst getName] [[$inst getMaster] getName] [join $connections ", "]]
  } else {
    incr left
  }
  dict set use $name [list $tie_net $used $left]
}

set report [open $::env(SPARE_REPORT) w]
puts $report "eacc spare cells, [file tail $::env(SPARE_DB)]"
puts $report [format "%-8s %6s %8s %5s %5s" area cells "um2" used left]
set spare_area 0.0
set total_used 0
set total_left 0
dict for {area entry} $areas {
  lassign $entry count area_um2
  set area_used 0
  set area_left 0
  dict for {name counts} $use {
    if {[regexp "^${area}_\[0-9\]+\$" $name]} {
      incr area_used [lindex $counts 1]
      incr area_left [lindex $counts 2]
    }
  }
  puts $report [format "%-8s %6d %8.1f %5d %5d" $area $count $area_um2 $area_used $area_left]
  set spare_area [expr {$spare_area + $area_um2}]
  incr total_used $area_used
  incr total_left $area_left
}
puts $report [format "%-8s %6d %8.1f %5d %5d of %.1f um2 in %d cells (%.2f%% of the cells, %.2f%% of the area)" total \
  [llength $spares] $spare_area $total_used $total_left $logic_area $logic_cells \
  [expr {100.0 * [llength $spares] / $logic_cells}] [expr {100.0 * $spare_area / $logic_area}]]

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
puts $report "groups (um, lower left to upper right of the group's cells; spare cells used and left):"
dict for {name boxes} $groups {
  set low_x [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set low_y [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set high_y [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lassign [dict get $use $name] tie_net used left
  puts $report [format "  %-11s %2d cells  %6.2f %6.2f  %6.2f %6.2f  used %2d left %2d" $name [llength $boxes] \
    {*}[lmap value [list $low_x $low_y $high_x $high_y] {expr {$value / double($units)}}] $used $left]
}

# Used cells with their connections off the tie net
puts $report "spare cells used: [llength $used_cells]"
foreach line $used_cells {
  puts $report $line
}
close $report
puts [exec cat $::env(SPARE_REPORT)]
