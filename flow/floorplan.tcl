# Floorplan of eacc: outline, macro columns, regions, pins and taps
source flow/libraries.tcl
read_kit_lefs
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS_DIR)
file mkdir $reports

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

# Instance name without the generate scopes in front of the unit (g_upper_lanes.u_lane4 is u_lane4)
proc unit_name {inst} {
  regsub {^(g_[^.]*\.)+} [$inst getName] {} name
  return $name
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# The SRAM pins are reached cleanly only with the macro's west edge 32 nm past a multiple of 48 nm:
# columns at 0 nm gave about 2,100 router violations each at their pins, columns at 32 nm none. The
# column moves west, so its east halo only grows.
proc pin_access_x {x} {
  set nm [expr {round($x * 1000)}]
  set nm [expr {$nm - ($nm - 32) % 48}]
  expr {$nm / 1000.0}
}

# Cell area by unit
# Flops will become their scan twins in the scan step, so each one is counted at the scan flop's size.
set scan_growth [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_$primary_tag]]
                       - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_$primary_tag]]}]
set macros {}
set macro_area 0.0
set cell_area 0.0
set flop_count 0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {$area + $scan_growth}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  set unit other
  regexp {^(u_[a-z]+[0-9]*)} [unit_name $inst] -> unit
  if {[string match u_gate* [unit_name $inst]]} {
    set unit gates
  }
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
proc unit_area {args} {
  global unit_area
  set sum 0.0
  foreach unit $args {
    if {[dict exists $unit_area $unit]} {
      set sum [expr {$sum + [dict get $unit_area $unit]}]
    }
  }
  return $sum
}

# Outline
# The core is sized so that cells, scan flops, taps and macros fill CORE_UTILIZATION of it. Taps depend on
# the outline, so the estimate is repeated once.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set tap_distance $::env(TAP_DISTANCE)
set tap_master [$db findMaster TAPCELL_ASAP7_75t_$primary_tag]
set tap_area [master_area $tap_master]
set row_height 0.27
set site_width 0.054
# Macro x on the M5 track grid and the site grid; core height on the row grid and the M4 track grid
set x_grid 0.432
set y_grid 2.16

set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $tap_total + $macro_area) / $utilization}]
  set core_width [expr {ceil(sqrt($core_area / $aspect) / $x_grid) * $x_grid}]
  set core_height [snap [expr {$aspect * $core_width}] $y_grid]
  set rows [expr {round($core_height / $row_height)}]
  set tap_total [expr {$rows * ($core_width / $tap_distance + 12) * $tap_area}]
}

# A respin keeps its release's outline, so that the chip's bumps and the block's pins stay where they are
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
  lassign $::env(CORE_OUTLINE) core_width core_height
  puts "core held at $core_width x $core_height um, which the utilization would make [format %.2f [expr {sqrt($core_area / $aspect)}]] um wide"
}

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# Column plan
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set lanes $::env(LANES)
set column_count 4
set column_macros [expr {24 / $column_count}]
if {$core_height < $column_macros * $macro_height + 2 * $halo_y + $y_grid} {
  error "core height $core_height um holds no column of $column_macros macros: derive the macro arrangement again"
}
# A macro slot is the macro, its halo on both sides and the pin-side channel west of it
set channel_width $::env(MACRO_CHANNEL_WIDTH)
set slot_width [expr {$macro_width + 2 * $halo_x + $channel_width}]
set middle_y [expr {$core_ly + [snap [expr {$core_height / 2}] $row_height]}]
set hist_height [expr {3 * $macro_height}]
set hist_ly [expr {$core_ly + [snap [expr {($core_height - $hist_height) / 2}] 0.048]}]
set hist_uy [expr {$hist_ly + $hist_height}]

# Logic band widths
# Each band gets the width that its units need at the average density left beside the macros, so that
# every region ends up about as full as the core.
set free_area [expr {$core_width * $core_height - 27 * $slot_width * $macro_height}]
set density [expr {($cell_area + $tap_total) / $free_area}]
set least 4.32
set front_need [expr {max($least, [unit_area u_front] / ($density * $core_height))}]
# The middle band holds the classifier in a full-height strip on its west side and, east of that, the
# register file and control north of the histogram macros, the histogram logic and the clock gates beside
# them, and more of the classifier south of them.
set north_need [expr {[unit_area u_control u_regfile] / ($density * ($core_uy - $hist_uy))}]
set hist_need [expr {[unit_area u_hist gates] / ($density * $hist_height)}]
set hist_band [expr {max($least, $north_need, $hist_need) + $slot_width}]
set class_need [expr {max($least, ([unit_area u_classifier] / $density - $hist_band * ($hist_ly - $core_ly)) / $core_height)}]
set middle_need [expr {$class_need + $hist_band}]
# The readout strip also carries the read data of every column into the FIFO, and its vertical tracks
# overflowed at mid-height when it was filled like the other bands, so it is filled to 80% of their density.
set read_need [expr {max($least, [unit_area u_readout u_fifo] / (0.8 * $density * $core_height))}]
set lane_need {}
for {set column 0} {$column < $column_count} {incr column} {
  if {$lanes == 8} {
    set need [expr {max([unit_area u_lane$column], [unit_area u_lane[expr {$column + 4}]])
                    / ($density * $core_height / 2)}]
  } else {
    set need [expr {[unit_area u_lane$column] / ($density * $core_height)}]
  }
  lappend lane_need [expr {max($least, $need)}]
}
set logic_need [expr {$front_need + $middle_need - $slot_width + $read_need + [tcl::mathop::+ {*}$lane_need]}]
set scale [expr {($core_width - ($column_count + 1) * $slot_width) / $logic_need}]

set middle_lx [expr {$core_lx + [snap [expr {$front_need * $scale}] $x_grid]}]
set class_ux [expr {$middle_lx + [snap [expr {$class_need * $scale}] $x_grid]}]
set lane_lx [expr {$class_ux + [snap [expr {($hist_band - $slot_width) * $scale + $slot_width}] $x_grid]}]
set hist_x [pin_access_x [expr {$lane_lx - $halo_x - $macro_width}]]
set tile_lx {}
set macro_x {}
set x $lane_lx
foreach need $lane_need {
  lappend tile_lx $x
  set x [expr {$x + [snap [expr {$need * $scale}] $x_grid] + $slot_width}]
  lappend macro_x [pin_access_x [expr {$x - $halo_x - $macro_width}]]
}
set read_lx $x
if {$read_lx >= $core_ux - 2.0} {
  error "no room left for the readout strip ($read_lx of $core_ux um)"
}

# Macros
# Lane columns stand flush with the north and south core edges, pins west. At eight lanes lane k takes
# the north half of column k and lane k+4 the south half; at four lanes a lane takes a whole column.
# Banks are stacked in name order from the core edge inwards.
proc lane_macros {lane} {
  global macros
  lsort -dictionary [lmap m $macros {
    if {[string match u_lane${lane}.* [unit_name $m]]} {$m getName} else continue
  }]
}
set placed 0
for {set column 0} {$column < $column_count} {incr column} {
  set x [lindex $macro_x $column]
  if {$lanes == 8} {
    set north [lane_macros $column]
    set south [lane_macros [expr {$column + 4}]]
  } else {
    set both [lane_macros $column]
    set north [lrange $both 0 2]
    set south [lrange $both 3 5]
  }
  set index 0
  foreach name $north {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list $x [expr {$core_uy - ($index + 1) * $macro_height}]]
    incr index
    incr placed
  }
  set index 0
  foreach name $south {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list $x [expr {$core_ly + $index * $macro_height}]]
    incr index
    incr placed
  }
}
set index 0
foreach name [lsort -dictionary [lmap m $macros {
    if {[string match u_hist.* [unit_name $m]]} {$m getName} else continue }]] {
  place_macro -macro_name $name -orientation R0 -exact \
    -location [list $hist_x [expr {$hist_uy - ($index + 1) * $macro_height}]]
  incr index
  incr placed
}
if {$placed != [llength $macros]} {
  error "placed $placed of [llength $macros] macros: a macro name fits no lane or histogram"
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Regions
# Each unit is held to its band. Repair and clock buffers belong to no region and may go anywhere.
# Regions stop short of the macros by the pin-side channel, so that the hold padding at the macro inputs
# finds room there later.
proc add_region {name boxes units} {
  global block
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [unit_name $inst]
    foreach unit $units {
      if {[string match $unit $name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  return $count
}
set region_table {}
lappend region_table [list FRONT [add_region FRONT [list [list $core_lx $core_ly $middle_lx $core_uy]] {u_front.*}]]
lappend region_table [list CLASS [add_region CLASS \
  [list [list $middle_lx $core_ly $class_ux $core_uy] [list $class_ux $core_ly $lane_lx $hist_ly]] {u_classifier.*}]]
lappend region_table [list CONTROL [add_region CONTROL [list [list $class_ux $hist_uy $lane_lx $core_uy]] \
  {u_control.* u_regfile.*}]]
lappend region_table [list HIST [add_region HIST [list [list $class_ux $hist_ly [expr {$hist_x - $halo_x - $channel_width}] $hist_uy]] \
  {u_hist.* u_gate*}]]
for {set column 0} {$column < $column_count} {incr column} {
  set lx [lindex $tile_lx $column]
  set ux [expr {[lindex $macro_x $column] - $halo_x - $channel_width}]
  if {$lanes == 8} {
    set north [expr {$column}]
    set south [expr {$column + 4}]
    lappend region_table [list LANE$north [add_region LANE$north [list [list $lx $middle_y $ux $core_uy]] "u_lane$north.*"]]
    lappend region_table [list LANE$south [add_region LANE$south [list [list $lx $core_ly $ux $middle_y]] "u_lane$south.*"]]
  } else {
    lappend region_table [list LANE$column [add_region LANE$column [list [list $lx $core_ly $ux $core_uy]] "u_lane$column.*"]]
  }
}
lappend region_table [list READ [add_region READ [list [list $read_lx $core_ly $core_ux $core_uy]] {u_readout.* u_fifo.*}]]

# Pins
# West: 13 pins a slot (ten sample bits, two decision bits, the valid bit), slots 0 to 15 from the
# south, the clock, reset, phase and qualifier at the middle, then slots 16 to 31.
proc slot_pins {slot} {
  set pins {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend pins "smp_data\[[expr {10 * $slot + $bit}]\]"
  }
  lappend pins "dec_data\[[expr {2 * $slot}]\]" "dec_data\[[expr {2 * $slot + 1}]\]" "dec_valid\[$slot\]"
  return $pins
}
proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}
proc place_edge {edge pins layers from to} {
  global core_lx core_ux core_ly core_uy margin
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [expr {$core_ux + $margin}] $position] }
      north { set location [list $position [expr {$core_uy + $margin}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set west {}
for {set slot 0} {$slot < 16} {incr slot} {
  set west [concat $west [slot_pins $slot]]
}
set west [concat $west [lrange [bus smp_phase 16] 0 7] smp_rst_n smp_clk smp_acc [lrange [bus smp_phase 16] 8 15]]
for {set slot 16} {$slot < 32} {incr slot} {
  set west [concat $west [slot_pins $slot]]
}
place_edge west $west $::env(IO_PLACER_H) $core_ly $core_uy

# East: the readout port, centred on rd_clk
set east [concat [lrange [bus rd_data 64] 0 31] rd_valid rd_ready rd_clk rd_rst_n rd_last [lrange [bus rd_data 64] 32 63]]
set east_span [expr {[llength $east] * 0.576}]
set centre [expr {($core_ly + $core_uy) / 2}]
place_edge east $east $::env(IO_PLACER_H) [expr {$centre - $east_span / 2}] [expr {$centre + $east_span / 2}]

# North: the register port above the register file, scan beside it
set north [concat cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack [bus cfg_addr 8] [bus cfg_wdata 32] [bus cfg_rdata 32]]
place_edge north $north $::env(IO_PLACER_V) $class_ux $lane_lx
set scan [concat scan_en [bus scan_in 8] [bus scan_out 8]]
place_edge north $scan $::env(IO_PLACER_V) $lane_lx [expr {$lane_lx + [lindex $lane_need 0] * $scale}]

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag -halo_width_x $halo_x -halo_width_y $halo_y

# Report
set taps 0
set tap_placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] getName] eq [$tap_master getName]} {
    incr taps
    set tap_placed_area [expr {$tap_placed_area + $tap_area}]
  }
}
set core [expr {$core_width * $core_height}]
set report [open $reports/2_floorplan.rpt w]
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f [expr {$core_ux + $margin}]] x [format %.3f [expr {$core_uy + $margin}]] um"
puts $report "cells [format %.1f $cell_area] um2 with $flop_count scan flops, taps $taps [format %.1f $tap_placed_area] um2, macros [llength $macros] [format %.1f $macro_area] um2"
puts $report "utilization [format %.2f [expr {100 * ($cell_area + $tap_placed_area + $macro_area) / $core}]] % of the core"
puts $report "logic density beside the macros [format %.3f $density]"
puts $report "bands: front [format %.2f [expr {$middle_lx - $core_lx}]], classifier [format %.2f [expr {$class_ux - $middle_lx}]], histogram [format %.2f [expr {$lane_lx - $class_ux}]], lanes [lmap lx $tile_lx x $macro_x {format %.2f [expr {$x + $macro_width + $halo_x - $lx}]}], read [format %.2f [expr {$core_ux - $read_lx}]] um"
puts $report "histogram macros at x [format %.3f $hist_x], y [format %.3f $hist_ly] to [format %.3f $hist_uy]"
puts $report "lane macro columns at x [lmap x $macro_x {format %.3f $x}]"
foreach entry $region_table {
  lassign $entry name count
  set region [$block findRegion $name]
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  set used 0.0
  foreach inst [$region getRegionInsts] {
    set used [expr {$used + [master_area [$inst getMaster]]}]
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      set used [expr {$used + $scan_growth}]
    }
  }
  puts $report [format "region %-8s %6d cells %9.1f um2 in %9.1f um2 (%.2f)" $name $count $used $area [expr {$used / $area}]]
}
close $report
puts [exec cat $reports/2_floorplan.rpt]

write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
