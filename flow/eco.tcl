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
source flow/trunk.tcl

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
# The constraints are read again on the extracted wires, so that the port budgets count from the port
# register that is nearest the mean arrival there.
extract_for_corners $::env(BUILD_DIR)/9_eco_before.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set figures_before [corner_figures]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set cells_before [placed_cells]

# Clock balance on the extracted wires
# The clock stage balances the regions on estimated wires. The branch nets that run from each gate along its
# row of taps (up to 400 um at double width) come out up to 15 ps off either way once routed, which put READ
# 24 ps late and the port registers 10 ps early on the first routed database with the trees inside their
# regions. Here each region and each port tap is brought back to CTS_INSERTION at SS without derate: a
# delay stage more or less in front of the gate where a region is a stage off, then the sizes of the first
# two buffers of its chain, and for each port tap a stage in front where needed and its own size.
set target $::env(CTS_INSERTION)
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set stage $::env(CTS_STAGE_DELAY)
proc cell {name} {
  return ${name}_ASAP7_75t_$::env(CTS_VT)
}

proc flop_mean {net} {
  mean [lmap sink [tree_sinks $net] {
    expr {[[[$sink getInst] getMaster] isBlock] ? [continue] : [arrival $sink]}
  }]
}

# Clock pin of each region's root: the gate, or the ungated branch's root buffer
proc clock_branches {} {
  set branches [dict create]
  dict for {name gate} [regional_gates] {
    dict set branches $name [$gate findITerm CLK]
  }
  dict set branches UNGATED [[[ord::get_db_block] findInst smp_clk_ungated] findITerm A]
  return $branches
}

proc branch_means {} {
  set means [dict create]
  dict for {name pin} [clock_branches] {
    dict set means $name [flop_mean [output_net [$pin getInst]]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_port_* [$inst getName]]} {
      dict set means [$inst getName] [flop_mean [output_net $inst]]
    }
  }
  return $means
}

proc reconnect {pin net} {
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $kept
}

proc add_stage {pin name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [cell $::env(CTS_DELAY_CELL)]] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  set input [$pin getNet]
  reconnect $pin $output
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [pin_location $pin] x y
  $inst setLocation [expr {$x - [um 1.0]}] $y
  $inst setPlacementStatus PLACED
  set region [[$pin getInst] getRegion]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  set_dont_touch [get_cells $name]
}

proc remove_stage {pin} {
  set output [$pin getNet]
  set buffer [driver_of $output]
  if {![regexp {^clock_delay_} [$buffer getName]] || [llength [$output getITerms]] != 2} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  reconnect $pin $input
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

# Size of one clock cell that brings the mean of some registers closest to the target
# The tree is kept from repair by dont_touch, which the swap must lift for a moment.
proc size_toward {inst net} {
  global target
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best ""
  foreach size $::env(CTS_TRIM_CELLS) {
    $inst swapMaster [[ord::get_db] findMaster [cell $size]]
    set miss [expr {[flop_mean $net] - $target}]
    if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
      set best [list $size $miss]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [cell [lindex $best 0]]]
  $inst setDoNotTouch $kept
  return [lindex $best 1]
}

# Delay stages in front of a clock pin, added or removed while the registers behind it are a stage off
proc restage {pin root label} {
  global target stage
  set need [expr {$target - [flop_mean $root]}]
  set count [expr {abs($need) >= 0.6 * $stage ? int(round($need / double($stage))) : 0}]
  set changes {}
  for {set index 0} {$index < $count} {incr index} {
    add_stage $pin clock_delay_${label}_eco_$index
    lappend changes "$label +1 stage"
  }
  for {set index 0} {$index > $count} {incr index -1} {
    if {![remove_stage $pin]} break
    lappend changes "$label -1 stage"
  }
  return $changes
}

proc balance_clock {} {
  global target tolerance
  set changes {}
  dict for {name pin} [clock_branches] {
    set root [output_net [$pin getInst]]
    lappend changes {*}[restage $pin $root [string tolower $name]]
    set chain {}
    set current $pin
    while {[regexp {^clock_delay_} [[driver_of [$current getNet]] getName]]} {
      set current [[driver_of [$current getNet]] findITerm A]
      lappend chain [$current getInst]
    }
    foreach buffer [lrange [lreverse $chain] 0 1] {
      if {abs($target - [flop_mean $root]) <= $tolerance} break
      size_toward $buffer $root
      lappend changes "[$buffer getName] [[$buffer getMaster] getName]"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_tap_port_* [$inst getName]]} continue
    set net [output_net $inst]
    lappend changes {*}[restage [$inst findITerm A] $net [$inst getName]]
    if {abs([flop_mean $net] - $target) <= $tolerance} continue
    size_toward $inst $net
    lappend changes "[$inst getName] [[$inst getMaster] getName]"
  }
  return $changes
}

unset_timing_derate
set clock_before [branch_means]
set clock_off [llength [lmap {name value} $clock_before {expr {abs($value - $target) > $tolerance ? 1 : [continue]}}]]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set clock_changes {}

# Input hold at the sample ports
# The clock tree stage pads the sample inputs with delay cells, in steps of about 7 ps at FF, to a margin
# that grows with the distance from pin to register, and the routed wires move them by a few ps either way.
# So some reach this stage over the target, and those under this stage's hold margin come out of the hold
# repair above well past it, which their setup at SS pays for. Each input of ECO_INPUT_PORTS that is more
# than ECO_INPUT_HOLD_MARGIN over the target at FF gives back delay cells, whole buffers first and then
# sizes, while every corner keeps ECO_INPUT_HOLD_TARGET. SS is held to it too, because with fewer cells its
# larger clock derate makes it as tight as FF. The buffer at the pin stays, and dont_touch cells are left
# alone.
set input_target $::env(ECO_INPUT_HOLD_TARGET)
set input_margin $::env(ECO_INPUT_HOLD_MARGIN)
set input_masters {}
foreach size $::env(ECO_INPUT_CELLS) {
  foreach vt $::env(ASAP7_USE_VT) {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_[string range $vt 0 end-2]]
    if {$master ne "NULL"} {
      lappend input_masters $master
    }
  }
}

proc input_ports {} {
  set pattern "^([join $::env(ECO_INPUT_PORTS) |])(\\\[|$)"
  lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getIoType] eq "INPUT" && [regexp $pattern [$bterm getName]] ? $bterm : [continue]}
  }
}

proc port_slack {bterm side corner} {
  get_property [lindex [find_timing_paths -from [get_ports [$bterm getName]] -path_delay $side -corner $corner] 0] slack
}

# Buffers in series from the pin, up to a net of several loads or a load that is no buffer
proc input_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [output_net $inst]
  }
  return $chain
}

# Hold at each corner and setup at SS of an input, with the delay of each cell on its hold paths
proc input_timing {bterm} {
  set port [get_ports [$bterm getName]]
  set timing [dict create]
  foreach corner $::eco_corners {
    set path [lindex [find_timing_paths -from $port -path_delay min -corner $corner] 0]
    dict set timing $corner [get_property $path slack]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
        dict set timing delays [get_full_name [get_property $pin instance]] $corner [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
  }
  dict set timing setup [port_slack $bterm max slow]
  return $timing
}

proc input_hold_met {timing} {
  expr {min([dict get $timing slow], [dict get $timing typical], [dict get $timing fast]) >= $::input_target}
}

proc trim_input {bterm} {
  set block [ord::get_db_block]
  set timing [input_timing $bterm]
  set removed 0
  set resized 0
  set touched {}

  # Whole buffers, the largest at FF that fits at every corner
  while {[dict get $timing fast] > $::input_target} {
    set best ""
    foreach inst [lrange [input_chain $bterm] 1 end] {
      set name [$inst getName]
      if {[$inst isDoNotTouch] || ![dict exists $timing delays $name]} continue
      set delays [dict get $timing delays $name]
      if {[dict size $delays] < [llength $::eco_corners]} continue
      set fits 1
      dict for {corner delay} $delays {
        if {[dict get $timing $corner] - $delay < $::input_target} {
          set fits 0
        }
      }
      if {$fits && ($best eq "" || [dict get $delays fast] > [lindex $best 1])} {
        set best [list $inst [dict get $delays fast]]
      }
    }
    if {$best eq ""} break
    set inst [lindex $best 0]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set location [lmap value [$inst getLocation] {microns $value}]
    set loads [lmap iterm [[output_net $inst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} break
    set trial [input_timing $bterm]
    if {![input_hold_met $trial]} {
      # A removal that misses once timed is undone, with the buffer where it stood
      insert_buffer -buffer_cell $master -load_pins [get_pins [lmap iterm $loads {pin_name $iterm}]] \
        -location $location -buffer_name ${name}_back
      set timing [input_timing $bterm]
      break
    }
    incr removed
    lappend touched [[[lindex $loads 0] getNet] getName]
    set timing $trial
  }

  # Sizes, no wider than the cell, where setup at SS gains
  foreach inst [input_chain $bterm] {
    if {[$inst isDoNotTouch]} continue
    set original [$inst getMaster]
    set best [list $original $timing]
    foreach master $::input_masters {
      if {$master eq $original || [$master getWidth] > [$original getWidth]} continue
      replace_cell [$inst getName] [$master getName]
      set trial [input_timing $bterm]
      if {[input_hold_met $trial] && [dict get $trial setup] > [dict get [lindex $best 1] setup] + 0.5} {
        set best [list $master $trial]
      }
    }
    replace_cell [$inst getName] [[lindex $best 0] getName]
    if {[lindex $best 0] ne $original} {
      incr resized
      set timing [lindex $best 1]
      lappend touched [[[$inst findITerm A] getNet] getName] [[output_net $inst] getName]
    }
  }
  return [list $removed $resized $touched]
}

proc trim_inputs {} {
  set block [ord::get_db_block]
  set counts [dict create ports 0 removed 0 resized 0 nets 0]
  set nets {}
  foreach bterm [input_ports] {
    if {[port_slack $bterm min fast] <= $::input_target + $::input_margin} continue
    lassign [trim_input $bterm] removed resized touched
    if {$removed + $resized == 0} continue
    dict incr counts ports
    dict incr counts removed $removed
    dict incr counts resized $resized
    lappend nets {*}$touched
  }
  # The changed nets lose their wires and are routed again with the round
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict set counts nets [llength [lsort -unique $nets]]
  return $counts
}

proc input_figures {} {
  set fast [lmap bterm [input_ports] {port_slack $bterm min fast}]
  set slow [lmap bterm [input_ports] {port_slack $bterm min slow}]
  set setup [lmap bterm [input_ports] {port_slack $bterm max slow}]
  format "hold at FF %.1f to %.1f ps, at SS from %.1f ps; setup at SS from %.1f ps" [tcl::mathfunc::min {*}$fast] \
    [tcl::mathfunc::max {*}$fast] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::min {*}$setup]
}

set inputs_over [llength [lmap bterm [input_ports] {
  expr {[port_slack $bterm min fast] > $input_target + $input_margin ? 1 : [continue]}
}]]
set inputs_before [input_figures]

# Gate ends at open row edges
# The kit's gates reach 3.5 to 5.5 nm past a cell's edge. Where the row across that edge has no site (core
# edge, macro halo, row end), a one-site filler between two cells whose facing gates reach 5.5 nm leaves an
# 88 nm gate gap in a 0.5 nm sliver, which the DRC deck flags as GATE.S.1. The gate spacing check finds these
# places in a DEF written with the fillers in, and the round clears each one by moving the cells on one side
# of the filler one site away from it, so that the gap takes two sites.
set gate_def $::env(BUILD_DIR)/9_eco_gates.def
set gate_table $::env(BUILD_DIR)/9_eco_gates.tsv

proc gate_places {def} {
  set command [list $::env(KLAYOUT_PYTHON) scripts/check_gate_spacing.py --def $def --places $::gate_table]
  foreach file $::env(GDS_CELL_FILES) {
    lappend command --gds $file
  }
  # Exit 1 means places were found, anything else other than 0 means the check did not run
  if {[catch {exec {*}$command 2>@1} output options]} {
    lassign [dict get $options -errorcode] kind process code
    if {$kind ne "CHILDSTATUS" || $code != 1} {
      error "gate spacing check failed on $def: $output"
    }
  }
  puts [regsub {\s*child process exited abnormally$} $output {}]
  set handle [open $::gate_table]
  set lines [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  lmap line $lines {split $line \t}
}

proc box_overlaps {box other} {
  lassign $box left bottom right top
  lassign $other other_left other_bottom other_right other_top
  expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}
}

proc box_encloses {box other} {
  lassign $box left bottom right top
  lassign $other other_left other_bottom other_right other_top
  expr {$left <= $other_left && $other_right <= $right && $bottom <= $other_bottom && $other_top <= $top}
}

# A cell in a region must stay inside one of its boxes, and any cell must not enter another region
proc region_allows {inst shift} {
  set box [$inst getBBox]
  set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set new [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
  set own [$inst getRegion]
  set inside 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      set limits [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
      if {$region eq $own} {
        set inside [expr {$inside || [box_encloses $limits $new]}]
      } elseif {[box_overlaps $limits $new] && ![box_overlaps $limits $old]} {
        return 0
      }
    }
  }
  expr {$own eq "NULL" || $inside}
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells to move one site in a direction (-1 west, 1 east) from a cell beside a place: the cell and those
# that abut it in that direction, up to the first free site. Returns the cells and the free sites beyond
# them, or nothing where that side has no legal move.
proc push_from {inst direction} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set row ""
  foreach candidate [$block getRows] {
    set limits [$candidate getBBox]
    if {[$limits yMin] == [$box yMin] && [$limits xMin] <= [$box xMin] && [$box xMax] <= [$limits xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    return {}
  }
  set site [[$row getSite] getWidth]
  set limits [$row getBBox]
  set cells {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other isPlaced] && [$other_box yMin] <= [$box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend cells [list [$other_box xMin] [$other_box xMax] $other]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set index [lsearch -exact -index 2 $cells $inst]
  set run [list $inst]
  set edge [expr {$direction > 0 ? [$box xMax] : [$box xMin]}]
  set end [expr {$direction > 0 ? [$limits xMax] : [$limits xMin]}]
  while 1 {
    incr index $direction
    set free [expr {abs($end - $edge)}]
    if {$index < 0 || $index >= [llength $cells]} break
    lassign [lindex $cells $index] left right other
    set gap [expr {$direction > 0 ? $left - $edge : $edge - $right}]
    if {$gap > 0} {
      set free [expr {min($gap, $free)}]
      break
    }
    if {[llength $run] >= $::gate_push_limit} {
      return {}
    }
    lappend run $other
    set edge [expr {$direction > 0 ? $right : $left}]
  }
  if {$free < $site} {
    return {}
  }
  set shift [expr {$direction * $site}]
  foreach cell $run {
    if {[$cell getPlacementStatus] ne "PLACED" || [[$cell getMaster] isBlock] || ![region_allows $cell $shift]} {
      return {}
    }
  }
  list $run [expr {$free / $site}] $shift
}

# Moved cells lose the wires of their nets, which the incremental routing connects again
proc shift_cells {cells shift} {
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# At most this many cells move for one place
set gate_push_limit 4
write_def $gate_def
set gate_before [llength [gate_places $gate_def]]
file delete $gate_def

# Repair round
# Only new and resized cells may move. Every other cell is locked around the legalization and set back to
# placed after it, so the routing around it stays. The fillers come out first to leave room and go back
# once the round is routed. Setup repair leaves the clock tree alone (no last gasp), because its nets are
# routed with a wider rule.
set rounds 0
set resized 0
set trim [dict create ports 0 removed 0 resized 0 nets 0]
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $slew_before > 0 || $clock_off || $inputs_over ||
    $gate_before} {
  incr rounds
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  if {$clock_off} {
    unset_timing_derate
    set clock_changes [balance_clock]
    # port budgets follow the moved tree
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
  # Detailed routing lengthens a few long data nets past the slew limit that global routing kept
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  set inputs_repaired [input_figures]
  set trim [trim_inputs]
  set inputs_trimmed [input_figures]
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

  # Gate ends at open row edges, checked with the fillers in
  # A move whose cells flank a place in the next check made that place, so it is undone and its side of the
  # first place is not tried again. The passes end when a check finds no place or a pass changes nothing.
  set gate_counts {}
  set gate_refused [dict create]
  set gate_moves [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    filler_placement $::env(FILL_CELLS)
    write_def $gate_def
    set places [gate_places $gate_def]
    set spacers [lmap place $places {
      set inst [$block findInst [lindex $place 6]]
      expr {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE_SPACER"}
    }]
    remove_fillers
    lappend gate_counts [llength $places]
    set changed 0
    set moved_last [dict create]
    dict for {key move} $gate_moves {
      if {[lindex $move 3] == $pass - 1} {
        foreach inst [lindex $move 0] {
          dict set moved_last [$inst getName] $key
        }
      }
    }
    foreach place $places spacer $spacers {
      lassign $place x y side gate_length neighbour_length left gate right
      set made [lmap name [list $left $right] {
        expr {[dict exists $moved_last $name] ? [dict get $moved_last $name] : [continue]}
      }]
      foreach key $made {
        if {![dict exists $gate_moves $key]} continue
        lassign [dict get $gate_moves $key] cells free shift
        shift_cells $cells [expr {-$shift}]
        dict unset gate_moves $key
        dict set gate_refused $key 1
        set changed 1
      }
      if {[llength $made]} continue
      set best ""
      if {$spacer} {
        foreach {name direction} [list $left -1 $right 1] {
          set key "$left $right $direction"
          set inst [$block findInst $name]
          if {[dict exists $gate_refused $key] || $inst eq "NULL"} continue
          set push [push_from $inst $direction]
          if {$push eq ""} continue
          lassign $push cells free shift
          # Prefer no single free site left behind, then data cells over clock cells, then fewer cells
          set clock_cells [llength [lmap cell $cells {expr {[is_clock_cell $cell] ? 1 : [continue]}}]]
          set cost [expr {($free == 2) * 100 + $clock_cells * 10 + [llength $cells]}]
          if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $key $cost $cells $free $shift]
          }
        }
      }
      if {$best eq ""} continue
      lassign $best key cost cells free shift
      shift_cells $cells $shift
      dict set gate_moves $key [list $cells $free $shift $pass]
      set changed 1
    }
    if {![llength $places] || !$changed} break
  }
  file delete $gate_def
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
write_verilog $::env(BUILD_DIR)/9_eco.v
set gate_after [expr {$rounds > 0 ? [gate_places $::env(BUILD_DIR)/9_eco.def] : {}}]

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
  set moved {}
  dict for {key move} $gate_moves {
    lassign $move cells free shift
    foreach inst $cells {
      lappend moved "[$inst getName] [expr {$shift > 0 ? {east} : {west}}]"
    }
  }
  puts $report "GATE.S.1 places (gate ends at open row edges): $gate_before before the round,\
    [llength $gate_after] in 9_eco.def"
  puts $report "  places in each check after legalization: [join $gate_counts {, }]"
  puts $report "  cells moved one site: [expr {[llength $moved] ? [join $moved {, }] : {none}}]"
  puts $report "  moves undone: [dict size $gate_refused]"
  foreach place $gate_after {
    lassign $place x y side gate_length neighbour_length left gate right
    puts $report "  not cleared: ($x, $y) um, $side the row edge, $left | $gate | $right"
  }
  puts $report "pins over their slew limit: $slew_before before, [sta::max_slew_violation_count] after"
  puts $report "inputs of $::env(ECO_INPUT_PORTS), hold target $input_target ps:"
  puts $report "  before the round      $inputs_before"
  puts $report "  after the repairs     $inputs_repaired"
  puts $report "  trimmed (estimates)   $inputs_trimmed"
  puts $report "  routed                [input_figures]"
  puts $report [format "  %d ports trimmed: %d buffers removed, %d cells resized, %d nets routed again" \
    [dict get $trim ports] [dict get $trim removed] [dict get $trim resized] [dict get $trim nets]]
  unset_timing_derate
  set clock_after [branch_means]
  puts $report "clock balance at SS without derate, mean register arrival (ps), target $target:"
  dict for {name value} $clock_before {
    puts $report [format "  %-26s %6.1f -> %6.1f" $name $value [dict get $clock_after $name]]
  }
  puts $report "clock changes: [expr {[llength $clock_changes] ? [join $clock_changes {, }] : {none}}]"
} else {
  puts $report "GATE.S.1 places (gate ends at open row edges): 0"
  puts $report "no repair needed: the database is written unchanged"
}
close $report
puts [exec cat $reports/9_eco.rpt]
