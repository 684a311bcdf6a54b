# Scan chains stitched again behind the clock tree, in order of clock arrival

# Tolerance on a hop's rise in clock arrival at FF, the window for the chain ends, and the hop length that
# gets buffers, with their spacing (ps, um)
set scan_hop_tolerance 3
set scan_end_window 20
set scan_hop_reach 20
set scan_hop_spacing 60

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc scan_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# What drives a net through repeaters: a flop, a port or other logic, with the repeaters passed
proc scan_source {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list port [lindex [$net getBTerms] 0] $cells]
    }
    if {[scan_flop $driver]} {
      return [list flop $driver $cells]
    }
    if {![scan_repeater $driver]} {
      return [list logic $driver $cells]
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list none "" $cells]
}

# Chains as the database holds them
# Each chain is followed from scan_in to scan_out through the SI pins. ::scan_hop_cells keeps the repeaters
# on the way into each flop's SI and into each scan_out, ::scan_heads the net that starts each chain and
# ::scan_tails the pin that takes its last flop.
proc scan_chains_in_db {} {
  set block [ord::get_db_block]
  array unset ::scan_hop_cells
  set first [dict create]
  set next [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![scan_flop $inst] || [string match spare_* [$inst getName]]} continue
    incr flop_count
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source cells
    set ::scan_hop_cells($inst) $cells
    if {$kind eq "port"} {
      dict set first [$source getName] [list $inst $cells]
    } elseif {$kind eq "flop" && $source ne $inst && ![dict exists $next $source]} {
      dict set next $source $inst
    } else {
      error "SI of [$inst getName] is fed from $kind [expr {$source eq "" ? "" : [$source getName]}]"
    }
  }

  set chains {}
  for {set index 0} {[dict exists $first "scan_in\[$index\]"]} {incr index} {
    lassign [dict get $first "scan_in\[$index\]"] inst cells
    set ::scan_heads($index) [expr {[llength $cells] ? [output_net [lindex $cells end]] : \
      [[$block findBTerm "scan_in\[$index\]"] getNet]}]
    set flops {}
    while {1} {
      lappend flops $inst
      if {![dict exists $next $inst]} break
      set inst [dict get $next $inst]
    }
    lassign [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]] kind source cells
    if {$kind ne "flop" || $source ne [lindex $flops end] || ![llength $cells]} {
      error "scan_out\[$index\] is not fed from the last flop of its chain through its port buffer"
    }
    set ::scan_hop_cells(scan_out\[$index\]) $cells
    set ::scan_tails($index) [[lindex $cells 0] findITerm A]
    lappend chains $flops
  }
  set stitched [tcl::mathop::+ {*}[lmap flops $chains {llength $flops}]]
  if {$stitched != $flop_count} {
    error "[expr {$flop_count - $stitched}] scan flops on no chain"
  }
  return $chains
}

# Clock port behind a clock pin, through the tree's buffers and the gates
proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$pin eq "NULL"} {
      error "clock of [$inst getName] comes from [$driver getName]"
    }
    set net [$pin getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# Synchronizer first stages, found as flow/stitch.tcl finds them: D comes from a flop of another clock or
# from a port without input delay. A first stage stays right ahead of the one flop whose D its QN reaches,
# so that no other flop loads it in shift, and one without such a follower never ends a chain.
proc flops_behind {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[scan_repeater $inst]} {
        lappend queue [output_net $inst]
      }
    }
  }
  lsort -unique $found
}

proc first_stages {clocks} {
  set stages [dict create]
  dict for {inst clock} $clocks {
    lassign [scan_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "flop" && [dict get $clocks $source] eq $clock} continue
    if {$kind eq "port" && [get_property [get_ports [$source getName]] arrival_max_rise] != 0} continue
    if {$kind ni {flop port}} continue
    set next [flops_behind [[$inst findITerm QN] getNet]]
    if {[llength $next] == 1 && [dict get $clocks [lindex $next 0]] eq $clock} {
      dict set stages $inst [lindex $next 0]
    } else {
      dict set stages $inst ""
    }
  }
  return $stages
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

proc span {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc chain_length {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr length [span [scan_location $from] [scan_location $to]]
  }
  return $length
}

proc clock_arrivals {inst} {
  set pin [get_pins [pin_name [$inst findITerm CLK]]]
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Order of one chain
# Units (a flop, or a first stage with its follower) are grouped by the leaf net that clocks them. The
# chain is built backwards from its scan_out pin: the group taken next is the nearest of those whose
# arrival at FF lies within the tolerance of the earliest group left, and inside a group each unit goes to
# the nearest one left. Read from scan_in, no hop then rises by more than the tolerance.
# The two ends are the exception. The group nearest scan_in among the latest scan_end_window of arrival
# starts the chain, and the group nearest scan_out among the earliest ends it, so the port wires stay short
# and the hops next to them rise by at most that window.
proc walk_group {members here} {
  set order {}
  while {[llength $members]} {
    set nearest 0
    set distance ""
    set index 0
    foreach unit $members {
      set gap [span $here [scan_location [lindex $unit 0]]]
      if {$distance eq "" || $gap < $distance} {
        set nearest $index
        set distance $gap
      }
      incr index
    }
    set unit [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]
    lappend order $unit
    set here [scan_location [lindex $unit end]]
  }
  return $order
}

proc nearest_group {arrival centre here low high} {
  set best ""
  dict for {leaf time} $arrival {
    if {$time < $low || $time > $high} continue
    set distance [span $here [dict get $centre $leaf]]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  lindex $best 0
}

proc arrival_order {units start end tolerance} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set arrival [dict create]
  set centre [dict create]
  dict for {leaf members} $groups {
    dict set arrival $leaf [mean [lmap unit $members {lindex [clock_arrivals [lindex $unit 0]] 0}]]
    set points [lmap unit $members {scan_location [lindex $unit 0]}]
    dict set centre $leaf [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
  }

  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set leaf [nearest_group $arrival $centre $start [expr {$latest - $::scan_end_window}] $latest]
  set head [walk_group [dict get $groups $leaf] $start]
  dict unset groups $leaf
  dict unset arrival $leaf

  set order {}
  set here $end
  set window $::scan_end_window
  while {[dict size $groups]} {
    set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
    set leaf [nearest_group $arrival $centre $here $earliest [expr {$earliest + $window}]]
    set window $tolerance
    foreach unit [walk_group [lmap unit [dict get $groups $leaf] {lreverse $unit}] $here] {
      lappend order [lreverse $unit]
      set here [scan_location [lindex $unit end]]
    }
    dict unset groups $leaf
    dict unset arrival $leaf
  }
  concat $head [lreverse $order]
}

# Hops that hold repair would pad: SI hold slack under the margin, at either corner
proc short_hops {chains} {
  set count 0
  foreach flops $chains {
    foreach inst [lrange $flops 1 end] {
      if {[get_property [get_pins [pin_name [$inst findITerm SI]]] slack_min] < $::env(HOLD_MARGIN)} {
        incr count
      }
    }
  }
  return $count
}

# Largest rise of clock arrival over one hop, at FF and at SS
proc hop_rise {flops} {
  set fast 0
  set slow 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [clock_arrivals $from] from_fast from_slow
    lassign [clock_arrivals $to] to_fast to_slow
    set fast [expr {max($fast, $to_fast - $from_fast)}]
    set slow [expr {max($slow, $to_slow - $from_slow)}]
  }
  list $fast $slow
}

# A buffer without a region would be pushed out to the macro channels by the next legalization
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Stitching
# Each flop's SI moves to the QN net of the flop now ahead of it, every hop direct, so the chain still
# inverts once a flop and the shift check's parity holds for the same lengths. Repeaters that fed only old
# hops are removed.
proc restitch_chains {} {
  set tolerance $::scan_hop_tolerance
  set block [ord::get_db_block]
  set chains [scan_chains_in_db]
  set clocks [dict create]
  foreach flops $chains {
    foreach inst $flops {
      dict set clocks $inst [scan_clock $inst]
    }
  }
  set stages [first_stages $clocks]
  set followers [lmap follower [dict values $stages] {expr {$follower eq "" ? [continue] : $follower}}]
  set short_before [short_hops $chains]

  set report [open $::env(REPORTS_DIR)/6_restitch.rpt w]
  puts $report "chain  clock      flops   length before / after (um)   largest hop rise FF / SS (ps) before, after"
  set ordered {}
  foreach flops $chains index [lsearch -all $chains *] {
    set units {}
    foreach inst $flops {
      if {$inst in $followers} continue
      if {[dict exists $stages $inst] && [dict get $stages $inst] ne ""} {
        lappend units [list $inst [dict get $stages $inst]]
      } else {
        lappend units [list $inst]
      }
    }
    set units [arrival_order $units [pin_center "scan_in\[$index\]"] [pin_center "scan_out\[$index\]"] $tolerance]
    if {[llength $units] > 1 && [dict exists $stages [lindex $units end 0]] && [llength [lindex $units end]] == 1} {
      set units [linsert [lrange $units 0 end-1] end-1 [lindex $units end]]
    }
    set order [concat {*}$units]
    if {[lsort $order] ne [lsort $flops]} {
      error "chain $index lost or gained flops in the new order"
    }
    puts $report [format "%5d  %-8s %6d   %8.0f / %8.0f          %5.1f / %5.1f, %5.1f / %5.1f" $index \
      [dict get $clocks [lindex $flops 0]] [llength $flops] [microns [chain_length $flops]] [microns [chain_length $order]] \
      {*}[hop_rise $flops] {*}[hop_rise $order]]
    lappend ordered $order
  }

  set old_cells [lsort -unique [concat {*}[lmap name [array names ::scan_hop_cells] {set ::scan_hop_cells($name)}]]]
  foreach order $ordered index [lsearch -all $ordered *] {
    set net $::scan_heads($index)
    foreach inst $order {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
      set net [[$inst findITerm QN] getNet]
    }
    $::scan_tails($index) disconnect
    $::scan_tails($index) connect $net
  }

  # Long hops
  # A hop of more than scan_hop_reach loads its flop's QN with enough wire to cost the functional paths from
  # that flop tens of ps at SS, so it gets a buffer of its own beside the flop, and one more every
  # scan_hop_spacing on the way to keep the slew at SI within its limit.
  set hop_buffers 0
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_tag]
  foreach order $ordered index [lsearch -all $ordered *] {
    foreach from $order to [concat [lrange $order 1 end] [list ""]] {
      set pin [expr {$to eq "" ? $::scan_tails($index) : [$to findITerm SI]}]
      lassign [scan_location $from] x0 y0
      lassign [pin_location $pin] x1 y1
      set length [span [list $x0 $y0] [list $x1 $y1]]
      if {$length <= [um $::scan_hop_reach]} continue
      set repeats [expr {int(ceil($length / double([um $::scan_hop_spacing])))}]
      set net [[$from findITerm QN] getNet]
      for {set stage 0} {$stage < $repeats} {incr stage} {
        set name scan_hop_[incr hop_buffers]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set x [expr {$x0 + ($x1 - $x0) * $stage / $repeats}]
        set y [expr {$y0 + ($y1 - $y0) * $stage / $repeats}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set region [region_at $x $y]
        if {$region ne "NULL"} {
          $region addInst $buffer
        }
        set net $output
      }
      $pin disconnect
      $pin connect $net
    }
  }
  global_connect

  # Repeaters left without loads
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $old_cells {
      set output [output_net $inst]
      if {[llength [$output getBTerms]] || [llength [lmap iterm [$output getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
    set old_cells $kept
  }

  estimate_parasitics -placement
  set chains [scan_chains_in_db]
  if {[lmap flops $chains {lmap inst $flops {$inst getName}}] ne [lmap flops $ordered {lmap inst $flops {$inst getName}}]} {
    error "the database does not hold the new chain order"
  }
  set short_after [short_hops $chains]
  puts $report "synchronizer first stages [dict size $stages], kept ahead of their follower [llength $followers]"
  puts $report "repeaters of old hops removed $removed, buffers on hops longer than $::scan_hop_reach um $hop_buffers"
  puts $report "hops under the hold margin of $::env(HOLD_MARGIN) ps before hold repair: $short_before before, $short_after after"
  close $report
  puts [exec cat $::env(REPORTS_DIR)/6_restitch.rpt]

  set table [open $::env(BUILD_DIR)/6_scan_chains.tsv w]
  puts $table "chain\tposition\tinstance\tclock"
  foreach flops $chains index [lsearch -all $chains *] {
    foreach inst $flops position [lsearch -all $flops *] {
      puts $table "$index\t$position\t[string map {\\ {}} [$inst getName]]\t[dict get $clocks $inst]"
    }
  }
  close $table
}
