# Scan chains of eacc, stitched by location on the placed design
source flow/libraries.tcl
source flow/trunk.tcl
source flow/regions.tcl
read_db $::env(BUILD_DIR)/5_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set smp_chains $::env(SCAN_SMP_CHAINS)
set band [um $::env(SCAN_BAND)]

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Clock port behind a pin, through repeaters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [[lindex $bterms 0] getName]
      }
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Source of a net through repeaters: a flop, a port or another cell
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list port [$net getBTerms]]
    }
    if {[is_flop $driver]} {
      return [list flop $driver]
    }
    if {![is_repeater $driver]} {
      return [list logic $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none {}]
}

# Flops reached from a net through repeaters alone
proc flops_behind {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

# Flops by clock
set clock_of [dict create]
set domains [dict create]
# Spare flops stay off the chains, with SI and SE tied low by their group.
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {smp_clk rd_clk cfg_clk}} {
    error "flop [$inst getName] is clocked from '$clock'"
  }
  dict set clock_of $inst $clock
  dict lappend domains $clock $inst
}

# Synchronizers
# A first stage takes its D from a flop of another clock or from an asynchronous port, one that the
# constraints give no input delay (the resets). It is stitched right ahead of the flop that it feeds, so
# that its QN reaches only that flop and no chain ends on it.
proc asynchronous {bterms} {
  foreach bterm $bterms {
    if {[get_property [get_ports [$bterm getName]] arrival_max_rise] == 0} {
      return 1
    }
  }
  return 0
}
set follower [dict create]
set first_stages 0
set lone_stages {}
dict for {inst clock} $clock_of {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "flop" && [dict get $clock_of $source] eq $clock} continue
  if {$kind eq "port" && ![asynchronous $source]} continue
  if {$kind ni {flop port}} continue
  incr first_stages
  set next [lsort -unique [flops_behind [[$inst findITerm QN] getNet]]]
  if {[llength $next] == 1 && [dict get $clock_of [lindex $next 0]] eq $clock} {
    dict set follower $inst [lindex $next 0]
  } else {
    lappend lone_stages $inst
  }
}
set followers [dict values $follower]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

# Order by location
# A group of flops is split at its median x. The west half is walked from north to south and the east half
# back north, in bands of SCAN_BAND whose direction in x alternates, so a chain starts and ends near the
# scan pins on the north edge and each hop is short.
proc walk {units going_south} {
  global band
  set rows [dict create]
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    dict lappend rows [expr {$y / $band}] [list $x $unit]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$going_south} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

proc serpentine {units} {
  set sorted [lsort -real -index 0 [lmap unit $units {list [lindex [location [lindex $unit 0]] 0] $unit}]]
  set half [expr {[llength $sorted] / 2}]
  set west [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
  set east [lmap item [lrange $sorted $half end] {lindex $item 1}]
  concat [walk $west 1] [walk $east 0]
}

# A unit is a flop, or a first stage with the flop that follows it
proc units_of {flops} {
  global follower followers
  set units {}
  foreach inst $flops {
    if {$inst in $followers} continue
    if {[dict exists $follower $inst]} {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Chains 0 to 5 share the smp_clk flops in stripes of equal count from west to east, in the order of
# their scan pins along the north edge.
set chains {}
set units [lsort -real -index 0 [lmap unit [units_of [dict get $domains smp_clk]] {
  list [lindex [location [lindex $unit 0]] 0] $unit
}]]
set total [llength [dict get $domains smp_clk]]
set taken 0
set stripe {}
foreach item $units {
  set unit [lindex $item 1]
  lappend stripe $unit
  incr taken [llength $unit]
  if {$taken >= $total * ([llength $chains] + 1) / double($smp_chains) - 0.5} {
    lappend chains [serpentine $stripe]
    set stripe {}
  }
}
if {[llength $stripe]} {
  lappend chains [serpentine $stripe]
}
if {[llength $chains] != $smp_chains} {
  error "smp_clk flops gave [llength $chains] chains, not $smp_chains"
}
lappend chains [serpentine [units_of [dict get $domains rd_clk]]]
lappend chains [serpentine [units_of [dict get $domains cfg_clk]]]

# No chain ends on a first stage that has no follower
set lone [dict create]
foreach inst $lone_stages {
  dict set lone $inst 1
}
set ordered {}
foreach chain $chains {
  set flops [concat {*}$chain]
  if {[dict exists $lone [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }
  lappend ordered $flops
}

# Scan output ports
# In the netlist every scan_out is a tie through its port buffer. The buffer stays and takes the last flop
# of the chain, and a tie cell that is left without loads goes.
proc chain_output_pin {port} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_repeater $driver]} {
    return [$driver findITerm A]
  }
  error "$port has no port buffer"
}

proc chain_input_net {port} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

set stitched [dict create]
set table [open $::env(BUILD_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
set report [open $reports/5a_stitch.rpt w]
set index 0
foreach flops $ordered {
  set net [chain_input_net "scan_in\[$index\]"]
  set length 0
  set previous ""
  set position 0
  foreach inst $flops {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
    puts $table "$index\t$position\t[string map {\\ {}} [$inst getName]]\t[dict get $clock_of $inst]"
    if {$previous ne ""} {
      lassign [location $previous] x0 y0
      lassign [location $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
    dict set stitched $inst $index
    incr position
  }

  set pin [chain_output_pin "scan_out\[$index\]"]
  set tie_net [$pin getNet]
  $pin disconnect
  $pin connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [driver_of $tie_net]
    if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
  puts $report [format "chain %d %-8s %5d flops, %7.0f um between flops" $index \
    [dict get $clock_of [lindex $flops 0]] [llength $flops] [microns $length]]
  incr index
}
close $table

set missing [expr {[dict size $clock_of] - [dict size $stitched]}]
puts $report "synchronizer first stages $first_stages, followed by their own second stage [dict size $follower]"
puts $report "flops on no chain $missing"
if {$missing != 0} {
  close $report
  error "$missing flops on no chain"
}

# Repair of the chain nets
# The new nets from the scan pins and the extra load of SI on every QN are repaired here, before the
# clock tree.
estimate_parasitics -placement
set stitched_wns [worst_slack -max]
repair_design
repair_timing -setup
adopt_by_location
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $report "setup after stitching wns [format %.1f $stitched_wns] ps, after repair wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
close $report
puts [exec cat $reports/5a_stitch.rpt]

write_db $::env(BUILD_DIR)/5a_stitch.odb
write_def $::env(BUILD_DIR)/5a_stitch.def
write_verilog $::env(BUILD_DIR)/5a_stitch.v
