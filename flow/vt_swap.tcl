# Leakage recovery on the routed database of eacc: threshold-voltage swaps by slack

set start_time [clock seconds]

# Kit views at three corners
# Each view that flow/libraries.tcl names is read as its SS, TT and FF files, which serve a scene of each
# mode below (the SRAM has one typical view for all three).
set corner_tags {slow SS typical TT fast FF}
set corner_files [dict create]
rename read_liberty read_kit_liberty
proc read_liberty {path} {
  foreach {corner tag} $::corner_tags {
    set file [string map [list _SS_ _${tag}_] $path]
    if {[lsearch -exact [concat {*}[dict values $::corner_files]] $file] < 0} {
      read_kit_liberty $file
    }
    dict lappend ::corner_files $corner $file
  }
}
source flow/libraries.tcl
rename read_liberty {}
rename read_kit_liberty read_liberty
source flow/trunk.tcl

read_db $::env(BUILD_DIR)/9_eco.odb

# Parasitics
# A swap moves no wire, so the ECO's own extraction of this database serves every corner. A new extraction
# here would drop the router's patches from the database that this stage writes.
set spef $::env(BUILD_DIR)/9_eco.spef
if {[file mtime $spef] < [file mtime $::env(BUILD_DIR)/9_eco.odb]} {
  error "$spef is older than 9_eco.odb"
}
read_spef -name routed $spef

# Scenes of both sign-off modes at three corners
# The flow SDC is not enough here: with scan_en held at 0 the timer takes the state-dependent arcs of
# cells such as AO32, which came out 12 ps slower on one path of the first swapped database (5.7 ps of
# setup at SS with the flow SDC, -6.6 ps in func).
set modes [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
set corners {slow typical fast}
set scenes {}
dict for {mode sdc} $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [lsort -unique [dict get $corner_files $corner]] -spef routed
    lappend scenes ${mode}_$corner
  }
}

# Constraints after parasitics
# The port budgets take their reference register from the clock arrivals at the time the SDC is read,
# so it is read on the extracted wires. Read before them, the choice fell on a register that left FF hold
# 16 ps lower.
set ::clock_tree_built 1
proc read_constraints {} {
  dict for {mode sdc} $::modes {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
read_constraints
source $platform/setRC.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set setup_margin $::env(VT_SWAP_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set ladder $::env(VT_SWAP_LADDER)

proc flavour {master} {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
    return $tag
  }
  return ""
}

# Same cell one step up the ladder, or nothing at the top or where the footprint differs
proc next_flavour {master} {
  set tag [flavour $master]
  set index [lsearch -exact $::ladder $tag]
  if {$index < 0 || $index == [llength $::ladder] - 1} {
    return ""
  }
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_[lindex $::ladder $index+1] name
  set next [[ord::get_db] findMaster $name]
  if {$next eq "NULL" || [$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]} {
    return ""
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $next
}

proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" ? [continue] : [pin_of $iterm]}
  }
}

# Worst setup slack over the scenes of every path through a cell: its data pins, and for a flop also
# the paths that end at it
proc slack_through {inst} {
  set worst 1e30
  foreach pin [signal_pins $inst] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Candidates
# Every standard cell with a variant up the ladder, except the clock network (tree buffers, gates and any
# cell that drives a clock), spare cells and dont_touch cells. Fillers, taps and tie cells are no CORE
# cells. The scan enable tree is data to the timer and may be swapped.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [pin_of $iterm]]} {
      return 1
    }
  }
  return 0
}

# Flops beside the reference registers
# The port budgets refer to a register's clock pin (at_mean_arrival, -reference_pin). A flop swapped below
# the same leaf buffer's parent loads that part of the tree differently and moves every port path of the
# clock at once, with no cell of the batch on or near those paths, so these flops keep their flavour.
set reference_flops [dict create]
foreach mode [dict keys $modes] {
  set_mode $mode
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set options [at_mean_arrival $clock]
    set index [lsearch -exact $options -reference_pin]
    if {$index < 0} continue
    set reference [$block findInst [get_full_name [get_property [lindex $options $index+1] instance]]]
    set top [[$reference findITerm CLK] getNet]
    set leaf_driver [driver_of $top]
    if {$leaf_driver ne "NULL" && [regexp {^(BUF|INV)} [[$leaf_driver getMaster] getName]]} {
      set top [[$leaf_driver findITerm A] getNet]
    }
    foreach sink [tree_sinks $top 0] {
      dict set reference_flops [$sink getInst] 1
    }
  }
}

set candidates {}
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
  if {[string match ICG* [$master getName]] || [drives_clock $inst]} {
    dict incr excluded clock
  } elseif {[dict exists $reference_flops $inst]} {
    dict incr excluded reference
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr excluded spare
  } elseif {[$inst isDoNotTouch]} {
    dict incr excluded dont_touch
  } elseif {[next_flavour $master] eq ""} {
    dict incr excluded top
  } else {
    lappend candidates $inst
  }
}

# Flavour shares, counted as the project counts the SLVT share: every placed standard cell but fillers,
# taps and decaps
proc flavour_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr counts [flavour $master]
  }
  return $counts
}

# Standard-cell leakage in func mode: the design's leakage less that of its macro group (uW)
proc cell_leakage {corner} {
  set power [sta::design_power [sta::find_scene func_$corner]]
  expr {([lindex $power 2] - [lindex $power 18]) * 1e6}
}

proc scene_figures {} {
  set lines {}
  foreach scene $::scenes {
    lappend lines [format "  %-14s setup wns %6.1f ps, tns %7.1f ps; hold wns %6.1f ps, tns %7.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return [join $lines \n]
}

# Ends under a margin in one scene: {endpoint slack path}
proc ends_under {side margin scene} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $path]
  }
  return $ends
}

# Ends that were under a margin before the stage may stay there, no worse than they were
proc record_ends {side margin} {
  set record [dict create]
  foreach scene $::scenes {
    foreach end [ends_under $side $margin $scene] {
      dict set record $scene [lindex $end 0] [lindex $end 1]
    }
  }
  return $record
}

# Floor of an end: its margin, or its slack before the stage where that was lower
# A swapped flop changes the load of its clock leaf, and every flop below the leaf's parent then moves by a
# few hundredths of a ps, with no cell of the batch on or near their paths. Ends on their margin or under it
# sent whole batches back for that, and the stage stalled, so each end may lose VT_SWAP_TOLERANCE below
# its floor.
proc end_floor {side scene endpoint} {
  if {$side eq "max"} {
    set margin $::setup_margin
    set record $::setup_record
  } else {
    set margin $::hold_margin
    set record $::hold_record
  }
  set floor [expr {$margin - $::env(VT_SWAP_TOLERANCE)}]
  if {[dict exists $record $scene $endpoint]} {
    set floor [expr {[dict get $record $scene $endpoint] - $::env(VT_SWAP_TOLERANCE)}]
  }
  return $floor
}

# Ends below their floor as they stand: {side scene endpoint} to slack
# Once the drift of many batches has taken an end past the tolerance, no batch can find its cause and every
# later batch went back whole. A batch is therefore judged on such an end only against its slack before the
# batch, which it may not lower by more than VT_SWAP_BATCH_DRIFT.
proc short_ends {} {
  set short [dict create]
  foreach {side margin} [list max $::setup_margin min $::hold_margin] {
    foreach scene $::scenes {
      foreach end [ends_under $side $margin $scene] {
        lassign $end endpoint slack
        if {$slack < [end_floor $side $scene $endpoint]} {
          dict set short [list $side $scene $endpoint] $slack
        }
      }
    }
  }
  return $short
}
set short_before [dict create]
set standing_misses 0
set port_drifts 0

# Paths that miss, each with the slack that it lacks: {side path shortfall}
proc missing_paths {} {
  set missing {}
  foreach {side margin} [list max $::setup_margin min $::hold_margin] {
    foreach scene $::scenes {
      foreach end [ends_under $side $margin $scene] {
        lassign $end endpoint slack path
        set target [end_floor $side $scene $endpoint]
        set key [list $side $scene $endpoint]
        if {[dict exists $::short_before $key]} {
          set target [expr {min($target, [dict get $::short_before $key] - $::env(VT_SWAP_BATCH_DRIFT))}]
        }
        if {$slack < $target} {
          lappend missing [list $side $path [expr {$target - $slack}] $key $slack]
        }
      }
    }
  }
  return $missing
}

proc db_inst {pin} {
  [ord::get_db_block] findInst [get_full_name [get_property $pin instance]]
}

# Cells of the batch on a path, each with the delay that it adds there
proc batch_cells_on {path} {
  set cells [dict create]
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![sta::Pin_is_top_level_port $pin]} {
      set inst [db_inst $pin]
      if {[dict exists $::batch $inst]} {
        set delay [expr {[get_property $pin direction] eq "output" ? $arrival - $previous : 0.0}]
        if {![dict exists $cells $inst] || $delay > [dict get $cells $inst]} {
          dict set cells $inst $delay
        }
      }
    }
    set previous $arrival
  }
  return $cells
}

# Cells of the batch on any net of a cell of a path, and of the cells up to three stages before it
# The timer carries the worst slew at a pin over every arc into it, so a slower cell on a side input
# slows the path too, and so does one that slows such a side input in turn. A flop's clock pin loads its
# leaf net.
proc batch_cells_near {path} {
  set cells {}
  set seen [dict create]
  set stage {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend stage [db_inst $pin]
    }
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set drivers {}
    foreach inst [lsort -unique $stage] {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [[$iterm getNet] getITerms] {
          if {[dict exists $::batch [$other getInst]]} {
            lappend cells [$other getInst]
          }
          if {[$iterm isInputSignal] && [$other isOutputSignal]} {
            lappend drivers [$other getInst]
          }
        }
      }
    }
    set stage $drivers
  }
  lsort -unique $cells
}

# Cells to swap back so that the paths that miss meet again
# On a setup path the cells that add most delay go back first, until their estimated gain covers the
# shortfall. A step up the ladder slows a cell by 20 to 35% at SS, so one swapped back gains about a fifth
# of its delay. On a hold path the capture flop goes back, whose hold time may have grown. Otherwise, and
# for every path once all is set, the batch's cells on the path and near it go back.
proc culprits {missing all} {
  set chosen [dict create]
  foreach entry $missing {
    lassign $entry side path shortfall
    set cells [batch_cells_on $path]
    if {$side eq "max" && !$all} {
      set gain 0.0
      foreach {inst delay} [lsort -stride 2 -index 1 -real -decreasing $cells] {
        if {$gain >= $shortfall} break
        set gain [expr {$gain + 0.2 * $delay}]
        dict set chosen $inst 1
      }
      if {$gain >= $shortfall} continue
    } elseif {$side eq "min"} {
      set capture [db_inst [get_property $path endpoint]]
      if {[dict exists $cells $capture]} {
        dict set chosen $capture 1
        continue
      }
    }
    foreach inst [concat [dict keys $cells] [batch_cells_near $path]] {
      dict set chosen $inst 1
    }
  }
  dict keys $chosen
}

# Load pins over their slew limit, as the timer lists them
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text
}

# Drivers in the batch of the nets with a pin over its slew limit, or else those one stage back
proc slew_culprits {pins} {
  set chosen {}
  foreach name $pins {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    if {[dict exists $::batch $driver]} {
      lappend chosen $driver
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::batch [driver_of [$iterm getNet]]]} {
        lappend chosen [driver_of [$iterm getNet]]
      }
    }
  }
  lsort -unique $chosen
}

proc swap_back {cells} {
  foreach inst $cells {
    if {![dict exists $::batch $inst]} continue
    $inst swapMaster [dict get $::batch $inst]
    dict unset ::batch $inst
  }
}

# Swap back until no path misses and no pin is newly over its slew limit; returns the rounds taken
# After VT_SWAP_ROUNDS rounds every cell of the batch on or beside a path that still misses goes back.
# Where none is found, the slower slews have come from further off, and the whole batch goes back.
# Misses that are all on paths from or to a port, each within VT_SWAP_PORT_DRIFT
proc port_drift_only {missing} {
  if {![llength $missing]} {
    return 0
  }
  foreach entry $missing {
    lassign $entry side path shortfall
    if {$path eq "" || $shortfall > $::env(VT_SWAP_PORT_DRIFT)} {
      return 0
    }
    if {![sta::Pin_is_top_level_port [get_property $path endpoint]]
        && ![sta::Pin_is_top_level_port [get_property $path startpoint]]} {
      return 0
    }
  }
  return 1
}

proc settle {} {
  set ::whole_batch {}
  set rounds 0
  while {1} {
    set missing [missing_paths]
    set slews [expr {[sta::max_slew_violation_count] > $::slew_before ? [slew_violators] : {}}]
    if {![llength $missing] && ![llength $slews]} {
      return $rounds
    }
    incr rounds
    set cells [concat [culprits $missing [expr {$rounds > $::env(VT_SWAP_ROUNDS)}]] [slew_culprits $slews]]
    # With every cell of the batch back, a miss that stands came from no cell of it (the reference
    # register of the port budgets drifts with the flops' clock loads of earlier batches). Taking back
    # nothing more would loop for ever, so such an end keeps its slack as it stands as its floor.
    if {![llength $cells] && ![dict size $::batch]} {
      foreach entry $missing {
        lassign $entry side path shortfall key slack
        puts [format "  miss stands with the batch back whole: %s end %s short by %.3f ps, kept at its slack" \
          $side [lindex $key 2] $shortfall]
        dict set ::short_before $key [expr {$slack + $::env(VT_SWAP_BATCH_DRIFT)}]
        incr ::standing_misses
      }
      return $rounds
    }
    # A port path that misses by a few tenths of a ps with no cell of the batch on or near it has moved
    # with the reference register of its budget, which drifts as swapped flops load their clock leaves
    # less. Taking the whole batch back for it took back every swap of the stage at the 56 GS/s grade,
    # where the decision outputs sit under the margin, so such an end keeps its slack instead.
    if {![llength $cells] && [port_drift_only $missing]} {
      foreach entry $missing {
        lassign $entry side path shortfall key slack
        puts [format "  port end moved with its reference: %s end %s short by %.3f ps, kept at its slack" \
          $side [lindex $key 2] $shortfall]
        dict set ::short_before $key [expr {$slack + $::env(VT_SWAP_BATCH_DRIFT)}]
        incr ::port_drifts
      }
      return $rounds
    }
    if {![llength $cells]} {
      lassign [lindex [lsort -real -decreasing -index 2 $missing] 0] side path shortfall
      if {$path ne ""} {
        puts [format "  batch back whole: %s end %s short by %.3f ps" $side [get_full_name [get_property $path endpoint]] $shortfall]
      }
      set ::whole_batch [dict keys $::batch]
      swap_back $::whole_batch
      continue
    }
    swap_back $cells
  }
}

set setup_record [record_ends max $setup_margin]
set hold_record [record_ends min $hold_margin]
set figures_before [scene_figures]
set leakage_before [dict create]
foreach corner {slow typical} {
  dict set leakage_before $corner [cell_leakage $corner]
}
set counts_before [flavour_counts]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
puts "candidates [llength $candidates], left out $excluded"
puts $figures_before

# Swap passes
# Each batch steps up the candidates of most slack, a share of those left at a time, and the design is
# timed again. A path that then misses, under its margin or worse than before where it was already under,
# takes back cells of the batch. A candidate needs VT_SWAP_SLACK_FLOOR over the setup margin to be tried.
# The second pass takes the kept cells one step further and tries again those taken back.
set swap_start [clock seconds]
set original [dict create]
set batches 0
set floor [expr {$setup_margin + $::env(VT_SWAP_SLACK_FLOOR)}]
for {set pass 1} {$pass <= $::env(VT_SWAP_PASSES)} {incr pass} {
  set pool [lmap inst $candidates {expr {[next_flavour [$inst getMaster]] eq "" ? [continue] : $inst}}]
  set limit 1000000000
  while {[llength $pool] > 0} {
    set ranked {}
    foreach inst $pool {
      set slack [slack_through $inst]
      if {$slack >= $floor} {
        lappend ranked [list $inst $slack]
      }
    }
    if {![llength $ranked]} break
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set size [expr {min($limit, max($::env(VT_SWAP_BATCH), int(ceil([llength $ranked] * $::env(VT_SWAP_BATCH_SHARE)))))}]
    set short_before [short_ends]
    set batch [dict create]
    foreach entry [lrange $ranked 0 $size-1] {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      dict set batch $inst $master
      $inst swapMaster [next_flavour $master]
    }
    set pool [lmap entry [lrange $ranked $size end] {lindex $entry 0}]
    incr batches
    set tried [dict size $batch]

    set rounds [settle]
    # A batch taken back whole is tried again in halves, down to single cells
    if {[llength $whole_batch]} {
      set limit [expr {$size / 2}]
      if {$limit > 0} {
        set pool [concat $whole_batch $pool]
      } else {
        set limit $size
      }
    } else {
      set limit 1000000000
    }
    dict for {inst master} $batch {
      if {![dict exists $original $inst]} {
        dict set original $inst $master
      }
    }
    puts [format "pass %d batch %d: %d cells tried, %d kept after %d rounds, %d s" $pass $batches $tried \
      [dict size $batch] $rounds [expr {[clock seconds] - $start_time}]]
  }
}

# Port budgets after the swaps
# A swapped flop loads its clock leaf a little less, which can move the register nearest the mean clock
# arrival that the port budgets refer to. The SDC is read again as the next session will read it, and a
# path that then misses takes back the flavours that its cells had before the stage.
set rereads 0
set restored 0
while {1} {
  set short_before [short_ends]
  read_constraints
  incr rereads
  set batch [dict filter $original script {inst master} {expr {[$inst getMaster] ne $master}}]
  set before_settle [dict size $batch]
  if {[settle] == 0} break
  incr restored [expr {$before_settle - [dict size $batch]}]
  if {$rereads >= 3} {
    error "paths still miss after the SDC was read $rereads times"
  }
}
set swap_time [expr {[clock seconds] - $swap_start}]

# Electrical limits
# A higher threshold drives more weakly, so the limit counts must not rise.
set slew_after [sta::max_slew_violation_count]
set capacitance_after [sta::max_capacitance_violation_count]
if {$slew_after > $slew_before || $capacitance_after > $capacitance_before} {
  error "pins over their slew limit $slew_before -> $slew_after, over their capacitance limit\
    $capacitance_before -> $capacitance_after"
}

# Fillers beside RVT cells
# Every filler that abuts an RVT cell takes the RVT filler of its size. This does not bear on the gate
# pitch rule (GATE.S.1), because the kit draws the gates of a cell alike in all three flavours. No swap of
# this stage can make or clear a short gate end at an open row edge, which the ECO round clears by moving
# cells.
set cell_edges [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  set box [$inst getBBox]
  dict set cell_edges [list [$box yMin] [$box xMin]] $master
  dict set cell_edges [list [$box yMin] [$box xMax]] $master
}
set refilled 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER(xp5)?)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> filler]} continue
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    set key [list [$box yMin] $x]
    if {[dict exists $cell_edges $key] && [string match *_ASAP7_75t_R [dict get $cell_edges $key]]} {
      $inst swapMaster [[ord::get_db] findMaster ${filler}_ASAP7_75t_R]
      incr refilled
      break
    }
  }
}
puts "fillers beside RVT cells made RVT: $refilled"

# Database, DEF, netlist and parasitics
# No wire has changed, so the ECO's SPEF stands for the new database too.
write_db $::env(BUILD_DIR)/10_vt.odb
write_def $::env(BUILD_DIR)/10_vt.def
file copy -force $::env(BUILD_DIR)/10_vt.def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/10_vt.v
file copy -force $spef $::env(BUILD_DIR)/10_vt.spef

# Report
set pairs [dict create]
dict for {inst master} $original {
  if {[$inst getMaster] ne $master} {
    dict incr pairs "[flavour $master] to [flavour [$inst getMaster]]"
  }
}
set counts_after [flavour_counts]
proc shares {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  join [lmap tag {SL L R} {format "%s %d (%.2f%%)" $tag [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $total}]}] ", "
}
set report [open $reports/10_vt.rpt w]
puts $report "margins: setup $setup_margin ps, hold $hold_margin ps; ladder $ladder, $::env(VT_SWAP_PASSES) passes"
puts $report "candidates: [llength $candidates], left out: $excluded"
puts $report "cells swapped:"
foreach pair [lsort [dict keys $pairs]] {
  puts $report [format "  %-8s %6d" $pair [dict get $pairs $pair]]
}
puts $report "fillers beside RVT cells made RVT: $refilled"
puts $report "flavours of the standard cells without fillers and taps:"
puts $report "  before  [shares $counts_before]"
puts $report "  after   [shares $counts_after]"
puts $report "standard-cell leakage (sta::design_power, less the macro group, default activity):"
foreach corner {slow typical} {
  set before [dict get $leakage_before $corner]
  set after [cell_leakage $corner]
  puts $report [format "  %-8s %8.1f uW -> %8.1f uW (%+.1f%%)" $corner $before $after [expr {100.0 * ($after - $before) / $before}]]
}
puts $report "before:\n$figures_before"
puts $report "after:\n[scene_figures]"
puts $report "pins over their slew limit: $slew_before before, $slew_after after;\
  over their capacitance limit: $capacitance_before before, $capacitance_after after"
puts $report "parasitics: [file tail $spef] for every corner; SDC read again $rereads times after the swaps,\
  $restored cells taken back then"
puts $report "port ends moved with their reference and kept at their slack: $port_drifts;\
  ends whose miss stood with their batch back whole, kept at their slack: $standing_misses"
puts $report "batches $batches; run time [expr {$swap_start - $start_time}] s to load and time, $swap_time s to swap,\
  [expr {[clock seconds] - $start_time}] s in all, on $thread_count threads"
close $report
puts [exec cat $reports/10_vt.rpt]
