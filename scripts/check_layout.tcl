# One session of the routed layout check, run by scripts/check_layout.py
# A timing session loads one corner (CHECK_CORNER, SS or FF), as sign-off does, since a session with several
# corners can mix their clock latencies.
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
  set check_scene [dict get {SS slow FF fast} $::env(CHECK_CORNER)]
  define_corners $check_scene
  rename read_liberty read_liberty_corner
  proc read_liberty {path} {
    if {$::check_scene eq "fast"} {
      set path [string map {_SS_ _FF_} $path]
    }
    read_liberty_corner -corner $::check_scene $path
  }
  source flow/libraries.tcl
  rename read_liberty {}
  rename read_liberty_corner read_liberty
} else {
  source flow/corners.tcl
}
set step $::env(CHECK_STEP)
set database $::env(CHECK_DB)
set out_dir $::env(CHECK_OUT)

set results [open $::env(CHECK_RESULTS) w]
proc result {item status value {detail ""}} {
  puts $::results [join [list $item $status $value $detail] \t]
  flush $::results
}

# A step that stops with an error leaves its own row, and the driver marks the rows that never came.
proc guarded {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result $item ERROR - [lindex [split $message \n] 0]
    return 0
  }
  return 1
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um_text {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Timing set-up as in the final stage
proc timing_setup {} {
  global platform
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc first {items} {
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append text ", ..."
  }
  return $text
}

if {$step eq "layout"} {

  # Macros
  guarded macros {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(CHECK_MACRO)} {
        lappend macros $inst
      }
    }
    set core [$block getCoreArea]
    set faults {}
    foreach inst $macros {
      set name [$inst getName]
      set status [$inst getPlacementStatus]
      # odb calls a DEF FIXED instance FIRM
      if {$status ne "FIRM"} {
        lappend faults "$name $status"
      }
      if {[$inst getOrient] ne "R0"} {
        lappend faults "$name orientation [$inst getOrient]"
      }
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core at ([um_text [$box xMin]], [um_text [$box yMin]])"
      }
    }
    foreach inst $macros {
      set box [$inst getBBox]
      foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
        set second [$other getBBox]
        if {min([$box xMax], [$second xMax]) > max([$box xMin], [$second xMin]) &&
            min([$box yMax], [$second yMax]) > max([$box yMin], [$second yMin])} {
          lappend faults "[$inst getName] overlaps [$other getName]"
        }
      }
    }
    if {![llength $macros]} {
      result macros FAIL 0 "no $::env(CHECK_MACRO) in the layout"
    } elseif {[llength $faults]} {
      result macros FAIL [llength $faults] [first $faults]
    } else {
      result macros PASS 0 "[llength $macros] of $::env(CHECK_MACRO), fixed, N, inside the core, apart"
    }
  }

  # Supply pins
  # Each supply pin of every instance must sit on the net of its kind, as the global connection leaves it.
  guarded supplies {
    set nets [dict create POWER $::env(CHECK_POWER_NET) GROUND $::env(CHECK_GROUND_NET)]
    set supply_terms [dict create]
    set faults {}
    set pins 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {![dict exists $supply_terms $name]} {
        dict set supply_terms $name [lmap mterm [$master getMTerms] {
          expr {[$mterm getSigType] in {POWER GROUND} ? $mterm : [continue]}
        }]
      }
      foreach mterm [dict get $supply_terms $name] {
        incr pins
        set net [[$inst getITerm $mterm] getNet]
        set wanted [dict get $nets [$mterm getSigType]]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
          set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
          lappend faults "[$inst getName]/[$mterm getName] on $actual"
        }
      }
    }
    if {!$pins} {
      result supplies FAIL 0 "no supply pins in the layout"
    } elseif {[llength $faults]} {
      result supplies FAIL [llength $faults] [first $faults]
    } else {
      result supplies PASS 0 "$pins supply pins on [join [dict values $nets] { and }]"
    }
  }

  # Supply grids
  foreach net [list $::env(CHECK_POWER_NET) $::env(CHECK_GROUND_NET)] {
    # the grid check stops with an error on a net in pieces
    guarded grid/$net {
      if {[$block findNet $net] eq "NULL"} {
        result grid/$net FAIL - "no net $net"
      } elseif {[catch {check_power_grid -net $net} connected]} {
        result grid/$net FAIL 1 "not in one piece ([lindex [split $connected \n] 0]), see the session log"
      } elseif {$connected} {
        result grid/$net PASS 0 "every shape connected"
      } else {
        result grid/$net FAIL 1 "not in one piece, see the session log"
      }
    }
  }

  # Unrouted nets
  # Every signal net with more than one pin must carry wire. A port counts as one pin.
  guarded routed {
    set unrouted {}
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins < 2} continue
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      } else {
        incr routed
      }
    }
    if {[llength $unrouted]} {
      result routed FAIL [llength $unrouted] "unrouted: [first $unrouted]"
    } elseif {!$routed} {
      result routed FAIL 0 "no routed signal net"
    } else {
      result routed PASS 0 "$routed signal nets carry wire"
    }
  }

  # Spare groups
  # Every region needs spare cells named spare_REGION_*, and so does each area that shares a region with
  # another clock (CHECK_SPARE_SPLIT, AREA=REGION). Their gates must keep dont_touch; flops are left free.
  guarded spares {
    set areas [dict create]
    foreach region [$block getRegions] {
      dict set areas [$region getName] [$region getName]
    }
    foreach pair $::env(CHECK_SPARE_SPLIT) {
      lassign [split $pair =] area region
      dict set areas $area $region
    }
    set counts [dict create]
    dict for {area region} $areas {
      dict set counts $area 0
    }
    set faults {}
    set total 0
    foreach inst [$block getInsts] {
      if {![regexp {^spare_([A-Z0-9]+)_} [$inst getName] -> area]} continue
      incr total
      if {![dict exists $areas $area]} {
        lappend faults "[$inst getName] in no area"
        continue
      }
      dict incr counts $area
      set region [$inst getRegion]
      if {$region eq "NULL" || [$region getName] ne [dict get $areas $area]} {
        lappend faults "[$inst getName] outside [dict get $areas $area]"
      }
      if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        lappend faults "[$inst getName] not dont_touch"
      }
    }
    set empty [lmap {area count} $counts {expr {$count ? [continue] : $area}}]
    set listing [join [lmap {area count} $counts {string cat $area " " $count}] ", "]
    if {![dict size $areas]} {
      result spares FAIL $total "no regions in the layout"
    } elseif {[llength $empty]} {
      result spares FAIL [llength $empty] "no spare cells in [join $empty {, }]"
    } elseif {[llength $faults]} {
      result spares FAIL [llength $faults] [first $faults]
    } else {
      result spares PASS 0 "$total spare cells: $listing"
    }
  }

  # Padding cells at the SRAM inputs
  guarded pads {
    set pads 0
    foreach inst [$block getInsts] {
      if {[string match $::env(CHECK_PAD_PATTERN) [$inst getName]]} {
        incr pads
      }
    }
    result pads INFO $pads "cells named $::env(CHECK_PAD_PATTERN)"
  }

  # Extraction as in the final stage
  # The timing steps read this SPEF. Where the extractor refuses the layout, as it does with shorts, no slack
  # can be timed.
  timing_setup
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    result extraction ERROR - "extraction failed ([lindex [split $message \n] 0]), see the session log"
  } else {
    guarded extraction {
      write_spef $out_dir/layout.spef
      result extraction PASS 0 "parasitics written"
    }
  }

} else {

  set mode $::env(CHECK_MODE)
  # The constraint and coverage items come from the SS session, the SRAM hold from the FF session.
  set first_session [expr {$::check_scene eq "slow"}]

  # Parasitics from the layout step
  # They come before the constraints, because the port budgets choose their reference pin from the clock
  # arrivals when the SDC is read: read first, the SDC took a pin near the mean of unloaded wires, 17 ps early
  # at FF once the wires were loaded.
  if {![guarded parasitics/$mode {
    if {![file exists $::env(CHECK_SPEF)]} {
      error "no extracted parasitics"
    }
    read_spef $::env(CHECK_SPEF)
  }]} {
    exit 1
  }

  # Constraints, with every message of the read kept
  set ::clock_tree_built 1
  if {![guarded sdc/$mode {
    with_output_to_variable sdc_text { read_sdc $::env(CHECK_SDC) }
  }]} {
    exit 1
  }
  set warnings {}
  foreach line [split $sdc_text \n] {
    if {[regexp -nocase {^\s*\[?warning} $line] || [regexp -nocase {^\s*\[?error} $line]} {
      lappend warnings [string trim $line]
    }
  }
  if {$first_session && [llength $warnings]} {
    result sdc/$mode FAIL [llength $warnings] [first $warnings]
  } elseif {$first_session} {
    result sdc/$mode PASS 0 "read without a warning"
  }
  timing_setup

  # Unconstrained endpoints
  # The timer's list also holds endpoints reached only from ports without an input delay, such as the first
  # stages of the reset synchronizers under set_max_delay. Each listed endpoint counts as constrained only
  # if the timer finds a max path with a required time to it.
  if {$first_session} {
  guarded unconstrained/$mode {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set listed {}
    set stated 0
    foreach line [split $text \n] {
      if {[string trim $line] eq ""} continue
      if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        set stated $count
      } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend listed $name
      } else {
        error "unparsed line of the unconstrained report: $line"
      }
    }
    if {$stated != [llength $listed]} {
      error "the unconstrained report states $stated endpoints and lists [llength $listed]"
    }
    set objects {}
    set unresolved {}
    foreach name $listed {
      if {[string first / $name] >= 0} {
        set object [get_pins -quiet $name]
      } else {
        set object [get_ports -quiet $name]
      }
      if {[llength $object] == 1} {
        lappend objects $object
      } else {
        lappend unresolved $name
      }
    }
    set bounded [dict create]
    set starts [dict create]
    if {[llength $objects]} {
      foreach end [find_timing_paths -to $objects -path_delay max -group_path_count [expr {[llength $objects] + 1}] \
                     -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          dict set bounded [get_full_name [get_property $end endpoint]] 1
          dict set starts [get_full_name [get_property $end startpoint]] 1
        }
      }
    }
    set open {}
    foreach name $listed {
      if {![dict exists $bounded $name]} {
        lappend open $name
      }
    }
    set note "timer lists [llength $listed]"
    if {[dict size $bounded]} {
      append note ", [dict size $bounded] of them bounded by a max path from [first [lsort [dict keys $starts]]]"
    }
    if {[llength $open]} {
      result unconstrained/$mode FAIL [llength $open] "$note; open: [first $open]"
    } else {
      result unconstrained/$mode PASS 0 $note
    }
  }
  }

  # Worst slack at each corner
  foreach {scene corner} [list $::check_scene $::env(CHECK_CORNER)] {
    foreach {kind side} {setup -max hold -min} {
      guarded $kind/$mode/$corner {
        set slack [worst_slack $side -corner $scene]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          error "no constrained path"
        }
        set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
        result $kind/$mode/$corner $status [format %.1f $slack] "ps, worst"
      }
    }
  }

  # Hold into the SRAM inputs at the fast corner
  if {$::check_scene eq "fast"} {
  guarded sram_hold/$mode/FF {
    set pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(CHECK_MACRO)} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $::env(CHECK_MACRO_CLOCKS)} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    if {![llength $pins]} {
      error "no connected input pin of $::env(CHECK_MACRO)"
    }
    set slacks {}
    foreach end [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count [expr {[llength $pins] + 1}] \
                   -endpoint_path_count 1] {
      lappend slacks [get_property $end slack]
    }
    if {![llength $slacks]} {
      error "no hold path into the [llength $pins] input pins of $::env(CHECK_MACRO)"
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set failing [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
    result sram_hold/$mode/FF INFO [format %.1f $worst] \
      "ps, worst of [llength $slacks] timed of [llength $pins] input pins, $failing negative"
  }
  }
}

close $results
