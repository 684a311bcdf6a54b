# Clock trees of eacc: the smp_clk trunk, a tree behind each regional gate, rd_clk and cfg_clk
source flow/corners.tcl
source flow/trunk.tcl
source flow/regions.tcl
read_db $::env(BUILD_DIR)/5a_stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The tree is routed on the upper layers, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set target $::env(CTS_INSERTION)
proc cell {name} {
  return ${name}_ASAP7_75t_$::env(CTS_VT)
}

# A buffer between a net and some of its loads, which move to the buffer's output
# The output net takes the instance's name with _out, because Verilog keeps nets and instances in one
# name space and a netlist with both under one name does not read back.
proc add_buffer {master name input loads x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A clock cell joins the region of most of its loads and stands inside it
# The builder's cells belong to no region, so legalization puts them where no region lies, which for the
# units away from the macro channels is up to 130 um from their registers.
proc join_loads_region {inst} {
  set votes [dict create]
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set region [[$iterm getInst] getRegion]
    if {$region ne "NULL"} {
      dict incr votes $region
    }
  }
  if {![dict size $votes]} {
    return 0
  }
  set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set best ""
  foreach box [$region getBoundaries] {
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inside_x $inside_y]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  set current [$inst getRegion]
  if {$current ne $region} {
    if {$current ne "NULL"} {
      $current removeInst $inst
    }
    $region addInst $inst
  }
  return 1
}

# Each cell of a clock tree moves to the middle of its loads, the leaves first, and joins their region
proc gather_tree {root} {
  set moved 0
  foreach net [lreverse [tree_nets $root]] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set master [$driver getMaster]
    $driver setLocation [expr {round([mean $xs] - [$master getWidth] / 2.0)}] \
      [expr {round([mean $ys] - [$master getHeight] / 2.0)}]
    $driver setPlacementStatus PLACED
    join_loads_region $driver
    incr moved
  }
  return $moved
}

# Bank gates off the tree
# Each SRAM clock pin is driven by a port gate of its own, and the registers of each bank stage by a stage
# gate where the bank has them. The tree builder would give the gates a tree of their own, clocked well
# ahead of their banks, so their clock pins are taken off here and hung on their region's tree, through a
# buffer beside the macro, once it stands. A stage gate drives its registers directly, without a tree. The
# banks without stage gates clock those registers from the region's tree, as their others.
set macro_nets [dict create]
set macro_gates [dict create]
foreach port_gate [port_gates] {
  set macro ""
  foreach iterm [[output_net $port_gate] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }
  if {$macro eq ""} {
    error "port gate [$port_gate getName] drives no SRAM clock pin"
  }
  set pin [$port_gate findITerm CLK]
  dict set macro_nets $macro [[$pin getNet] getName]
  dict lappend macro_gates $macro $port_gate
  $pin disconnect
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set count [expr {[dict exists $macro_gates $inst] ? [llength [dict get $macro_gates $inst]] : 0}]
  if {$count != 2} {
    error "[$inst getName] has $count port gates, not two"
  }
}
set macro_stages [dict create]
foreach macro [dict keys $macro_gates] {
  dict set macro_stages $macro {}
}
foreach stage_gate [stage_gates] {
  regsub {(g_stage_gates\.)?u_b[234](_data)?_gate\.u_icg$} [$stage_gate getName] {u_sram.u_macro} macro_name
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    error "stage gate [$stage_gate getName] stands in no bank with an SRAM"
  }
  set pin [$stage_gate findITerm CLK]
  if {[[$pin getNet] getName] ne [dict get $macro_nets $macro]} {
    error "stage gate [$stage_gate getName] is not on the clock of its bank's SRAM"
  }
  dict lappend macro_stages $macro $stage_gate
  $pin disconnect

  # The gate stands amid its registers and drives them directly, which the tree builder never sees. A
  # smaller gate with a leaf buffer for every 16 registers, or with the builder's own tree below it, put
  # them 25 to 45 ps after the rest of their bank even from the taps' nets. Registers spread over more than
  # CTS_STAGE_LEAF_SPAN get a leaf buffer for every CTS_STAGE_LEAF_SIZE of them, in order of height, since
  # the gate alone gave those 69 ps of slew at TT.
  set flops [lmap iterm [[output_net $stage_gate] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set master [$stage_gate getMaster]
  set xs [lmap iterm $flops {lindex [pin_location $iterm] 0}]
  set ys [lmap iterm $flops {lindex [pin_location $iterm] 1}]
  $stage_gate setLocation [expr {round([mean $xs] - [$master getWidth] / 2.0)}] [expr {round([mean $ys] - [$master getHeight] / 2.0)}]
  $stage_gate setPlacementStatus PLACED
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set ranked [lsort -real -index 1 [lmap iterm $flops {list $iterm [lindex [pin_location $iterm] 1]}]]
  set leaves [expr {$spread > [um $::env(CTS_STAGE_LEAF_SPAN)] ? int(ceil([llength $ranked] / double($::env(CTS_STAGE_LEAF_SIZE)))) : 0}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set part [lmap item [lrange $ranked [expr {$leaf * [llength $ranked] / $leaves}] \
      [expr {($leaf + 1) * [llength $ranked] / $leaves - 1}]] {lindex $item 0}]
    set xs [lmap iterm $part {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm $part {lindex [pin_location $iterm] 1}]
    set leaf_cell [add_buffer [cell $::env(CTS_STAGE_LEAF_CELL)] clock_leaf_stage_[incr ::stage_leaves] \
      [output_net $stage_gate] $part [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    join_loads_region $leaf_cell
  }
  join_loads_region $stage_gate
}


# Trunk
# One buffer at the pin drives the trunk east to the gates, at double width and spacing (CLOCK_TRUNK).
set gates [regional_gates]
set port_net [[$block findBTerm smp_clk] getNet]
lassign [pin_center smp_clk] pin_x pin_y
set core [$block getCoreArea]
set trunk_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_driver [add_buffer [cell $::env(CTS_TRUNK_CELL)] smp_clk_trunk $port_net $trunk_loads \
  [expr {[$core xMin] + [um 0.432]}] [[[row_at $pin_y] getBBox] yMin]]
set trunk_net [output_net $trunk_driver]
create_ndr -name CLOCK_TRUNK -width *2 -spacing *2
foreach net [list $port_net $trunk_net] {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}

# Ungated branch
# Everything on the trunk but the gates (enable flops, reset synchronizers and control) gets a tree of its
# own, whose root stands beside the gates.
set gate_x [tcl::mathfunc::min {*}[lmap gate [dict values $gates] {lindex [$gate getLocation] 0}]]
set ungated_loads {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated_loads $iterm
  }
}
set ungated_root [add_buffer [cell $::env(CTS_ROOT_CELL)] smp_clk_ungated $trunk_net $ungated_loads \
  [expr {$gate_x - [um 1.5]}] [[[row_at $pin_y] getBBox] yMin]]
set branches [dict create UNGATED [$ungated_root findITerm A]]
dict for {name gate} $gates {
  dict set branches $name [$gate findITerm CLK]
}
proc branch_root {name} {
  global branches
  output_net [[dict get $branches $name] getInst]
}

# Port registers
# Registers at the sample and decision ports, reached from their pins through buffers and inverters alone
proc port_clock_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp "^([join $::env(CTS_PORT_BUSES) |])" [$bterm getName]]} continue
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {$inward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && (!$inward || [[$iterm getMTerm] getName] eq "D")} {
          lappend pins [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend queue [expr {$inward ? [output_net $inst] : [[$inst findITerm A] getNet]}]
        }
      }
    }
  }
  return [lsort -unique $pins]
}
set port_pins [port_clock_pins]
puts "port registers: [llength $port_pins]"

# Branch trunks
# Each gate drives its region through a buffer beside the gate, small enough for the gate's weak output to
# switch it fast, and a row of taps amid the region's clock pins, one for every CTS_TAP_SPAN of the region's
# height, all joined like the trunk. Each tap gets a tree of its own, so no tree has to span a
# full-height band, whose far ends came about 60 ps after its middle.
# The port registers get a row of taps of their own along the west edge. Sharing leaves with the rest of
# FRONT spread them over 35 ps, so the late ones missed the window and took input hold padding at FF.
set tree_roots {}
set taps [dict create]
set port_taps {}
dict for {name pin} $branches {
  set root [branch_root $name]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set input $root
  if {$name ne "UNGATED"} {
    lassign [pin_location [dict get $branches $name]] x y
    set driver [add_buffer [cell $::env(CTS_BRANCH_DRIVER_CELL)] clock_branch_[string tolower $name] $root $loads \
      [expr {$x + [um 3.0]}] $y]
    set input [output_net $driver]
  }
  set ports [lmap iterm $loads {expr {$iterm in $port_pins ? $iterm : [continue]}}]
  set others [lmap iterm $loads {expr {$iterm in $port_pins ? [continue] : $iterm}}]
  foreach {kind group_loads span} [list "" $others $::env(CTS_TAP_SPAN) port_ $ports $::env(CTS_PORT_TAP_SPAN)] {
    if {![llength $group_loads]} continue
    set ranked [lsort -real -index 1 [lmap iterm $group_loads {list $iterm [lindex [pin_location $iterm] 1]}]]
    set height [expr {[lindex $ranked end 1] - [lindex $ranked 0 1]}]
    set count [expr {max(1, int(ceil($height / double([um $span]))))}]
    for {set index 0} {$index < $count} {incr index} {
      set group [lmap item [lrange $ranked [expr {$index * [llength $ranked] / $count}] \
        [expr {($index + 1) * [llength $ranked] / $count - 1}]] {lindex $item 0}]
      set xs [lmap iterm $group {lindex [pin_location $iterm] 0}]
      set ys [lmap iterm $group {lindex [pin_location $iterm] 1}]
      set tap [add_buffer [cell $::env(CTS_TAP_CELL)] clock_tap_$kind[string tolower $name]_$index $input $group \
        [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
      dict lappend taps $name $tap
      if {$kind eq ""} {
        join_loads_region $tap
        lappend tree_roots [[output_net $tap] getName]
        continue
      }

      # Port leaves
      # The builder drove some port taps' 54 pins straight from the tap, at 460 ps of slew, so each port tap
      # gets equal leaves of its own, in order of height, and the builder never sees them. They join the
      # registers' region, or legalization would push them out to the macro channels.
      lappend port_taps [list $name $tap]
      set region [[[lindex $group 0] getInst] getRegion]
      if {$region ne "NULL"} {
        $region addInst $tap
      }
      set leaves [expr {int(ceil([llength $group] / double($::env(CTS_CLUSTER_SIZE))))}]
      for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set part [lrange $group [expr {$leaf * [llength $group] / $leaves}] \
          [expr {($leaf + 1) * [llength $group] / $leaves - 1}]]
        set xs [lmap iterm $part {lindex [pin_location $iterm] 0}]
        set ys [lmap iterm $part {lindex [pin_location $iterm] 1}]
        set leaf_cell [add_buffer [cell $::env(CTS_PORT_LEAF_CELL)] clock_leaf_port_[string tolower $name]_${index}_$leaf \
          [output_net $tap] $part [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
        if {$region ne "NULL"} {
          $region addInst $leaf_cell
        }
      }
    }
  }
  assign_ndr -ndr CLOCK_TRUNK -net [$input getName]
}

# Tree per region
foreach clock {rd_clk cfg_clk} {
  lappend tree_roots [[[$block findBTerm $clock] getNet] getName]
}
# The tool layer adds the builder's own options (CTS_TOOL_OPTIONS). Skew on purpose inside a region would
# cost hold padding and hide the region's real insertion, so they keep the trees balanced.
clock_tree_synthesis -clk_nets $tree_roots {*}$::env(CTS_TOOL_OPTIONS) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -buf_list [lmap name $::env(CTS_BUFFERS) {cell $name}] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set gathered 0
foreach root $tree_roots {
  incr gathered [gather_tree [$block findNet $root]]
}
puts "tree cells moved to their loads: $gathered"
puts "cells joined to their regions where they stand: [adopt_by_location]"
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Taps of one region
# The taps of a region reach their sinks through trees of different depth. Each tap but the latest gets
# buffers in front of it until its sinks' mean comes near the latest one's, and its own size trims the rest.
proc tap_mean {tap} {
  mean [lmap sink [tree_sinks [output_net $tap]] {
    expr {[[[$sink getInst] getMaster] isBlock] ? [continue] : [arrival $sink]}
  }]
}

proc even_taps {} {
  global taps db
  for {set round 0} {$round < 2} {incr round} {
    set added 0
    dict for {name list} $taps {
      if {[llength $list] < 2} continue
      set means [lmap tap $list {tap_mean $tap}]
      set latest [tcl::mathfunc::max {*}$means]
      foreach tap $list average $means {
        set count [expr {int(floor(($latest - $average) / $::env(CTS_STAGE_DELAY) + 0.4))}]
        for {set index 0} {$index < $count} {incr index} {
          insert_delay [$tap findITerm A] $name
          incr added
        }
      }
    }
    if {!$added} break
    settle
  }
  dict for {name list} $taps {
    if {[llength $list] < 2} continue
    set means [lmap tap $list {tap_mean $tap}]
    set latest [tcl::mathfunc::max {*}$means]
    foreach tap $list average $means {
      set need [expr {$latest - $average}]
      if {$need <= $::env(CTS_BALANCE_TOLERANCE) / 2.0} continue
      set sample [lindex [tree_sinks [output_net $tap]] 0]
      set start [arrival $sample]
      set best ""
      foreach size $::env(CTS_TAP_CELLS) {
        $tap swapMaster [$db findMaster [cell $size]]
        set miss [expr {$need - ([arrival $sample] - $start)}]
        if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
          set best [list $size $miss]
        }
      }
      $tap swapMaster [$db findMaster [cell [lindex $best 0]]]
    }
  }
}

# Balance of the regions
# Each region's mean insertion at SS, without derate, is brought to the target by buffers in series
# between the trunk and its gate (or the ungated root), so the gate sees its clock later and its enable
# gains the same time.
unset_timing_derate
proc branch_arrivals {} {
  global branches
  set means [dict create]
  dict for {name pin} $branches {
    set flops [lmap sink [tree_sinks [branch_root $name]] {
      expr {[[[$sink getInst] getMaster] isBlock] ? [continue] : [arrival $sink]}
    }]
    dict set means $name [mean $flops]
  }
  return $means
}

set padding [dict create]
set delay_serial 0
proc delay_count {name} {
  global padding
  expr {[dict exists $padding $name] ? [dict get $padding $name] : 0}
}

# One buffer more, or one less, in front of a branch or a tap
proc insert_delay {pin label} {
  global padding
  while {[regexp {^clock_delay_} [[driver_of [$pin getNet]] getName]]} {
    set pin [[driver_of [$pin getNet]] findITerm A]
  }
  dict incr padding $label
  set buffer clock_delay_[string tolower $label]_[incr ::delay_serial]
  lassign [pin_location $pin] x y
  add_buffer [cell $::env(CTS_DELAY_CELL)] $buffer [$pin getNet] [list $pin] [expr {$x - [um 1.0]}] $y
}

proc add_delay {name} {
  global branches
  insert_delay [dict get $branches $name] $name
}

proc remove_delay {name} {
  global branches padding
  set pin [dict get $branches $name]
  set buffer [driver_of [$pin getNet]]
  if {![regexp {^clock_delay_} [$buffer getName]]} {
    return 0
  }
  set output [$pin getNet]
  set input [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict incr padding $name -1
  return 1
}

proc settle {} {
  adopt_by_location
  detailed_placement
  estimate_parasitics -placement
}

# Each branch's gain per stage is measured on the buffers that it got in the last round. Rounds add most
# of what a branch still needs, and the last ones trim by single stages.
proc balance {rounds} {
  global branches target
  set tolerance $::env(CTS_BALANCE_TOLERANCE)
  set means [branch_arrivals]
  set gain [dict create]
  dict for {name pin} $branches {
    dict set gain $name $::env(CTS_STAGE_DELAY)
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set added [dict create]
    dict for {name pin} $branches {
      set need [expr {$target - [dict get $means $name]}]
      if {abs($need) <= max($tolerance, 0.6 * [dict get $gain $name])} continue
      set count [expr {int(round(0.8 * $need / [dict get $gain $name]))}]
      if {$count == 0} {
        set count [expr {$need > 0 ? 1 : -1}]
      }
      set done 0
      for {set index 0} {$index < $count} {incr index} {
        add_delay $name
        incr done
      }
      for {set index 0} {$index > $count} {incr index -1} {
        incr done -[remove_delay $name]
      }
      if {$done != 0} {
        dict set added $name $done
      }
    }
    puts "balance: [dict map {name value} $means {format %.1f $value}]"
    if {![dict size $added]} break
    settle
    set after [branch_arrivals]
    dict for {name count} $added {
      set step [expr {([dict get $after $name] - [dict get $means $name]) / $count}]
      if {$step > 5} {
        dict set gain $name $step
      }
    }
    set means $after
  }
}
even_taps
settle
balance 6

# Fine trim
# A stage moves a branch by about 20 ps, more than the tolerance. The first buffers of each branch that
# still misses take the size that brings its gate's arrival closest to where it should be.
proc trim {} {
  global branches target db
  set means [branch_arrivals]
  dict for {name pin} $branches {
    set need [expr {$target - [dict get $means $name]}]
    set chain {}
    set current $pin
    while {[regexp {^clock_delay_} [[driver_of [$current getNet]] getName]]} {
      set buffer [driver_of [$current getNet]]
      lappend chain $buffer
      set current [$buffer findITerm A]
    }
    foreach buffer [lrange [lreverse $chain] 0 1] {
      if {abs($need) <= $::env(CTS_BALANCE_TOLERANCE) / 2.0} break
      set start [arrival $pin]
      set best ""
      foreach size $::env(CTS_TRIM_CELLS) {
        $buffer swapMaster [$db findMaster [cell $size]]
        set miss [expr {$need - ([arrival $pin] - $start)}]
        if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
          set best [list $size $miss]
        }
      }
      $buffer swapMaster [$db findMaster [cell [lindex $best 0]]]
      set need [lindex $best 1]
    }
  }
  settle
}
trim

# Bank gates on their region's tree
# The port gates stand beside the macro's clock pins and drive them directly, since a buffer after the
# gate would only add delay: an ICGx5 gives a 25 fF pin about 45 ps of slew at SS.
proc size_for {buffer pins aim} {
  global db
  set best ""
  foreach size $::env(CTS_MACRO_CELLS) {
    $buffer swapMaster [$db findMaster [cell $size]]
    set miss [expr {[mean [lmap pin $pins {arrival $pin}]] - $aim}]
    if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
      set best [list $size $miss]
    }
  }
  $buffer swapMaster [$db findMaster [cell [lindex $best 0]]]
  return [lindex $best 1]
}

# A hook buffer for some gate clock pins, fed from the net of the region's tree near (x, y) whose arrival
# suits and sized so that the mean arrival at the measured pins comes to the aim. A delay buffer goes in
# front where even the slowest size is too early.
proc hang_hook {name root loads measured aim region x y hook_delay} {
  global db
  set offers {}
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set best ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_location $iterm] load_x load_y
      set span [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $span < [lindex $best 1]} {
        set best [list $iterm $span]
      }
    }
    if {$best ne "" && [lindex $best 1] < [um $::env(CTS_MACRO_REACH)]} {
      lappend offers [list $net [arrival [lindex $best 0]]]
    }
  }
  if {![llength $offers]} {
    error "no net of the tree of [$root getName] within $::env(CTS_MACRO_REACH) um of $name"
  }

  set hook ""
  set tried {}
  set kept ""
  for {set try 0} {$try < 5} {incr try} {
    set ranked [lsort -real -index 0 [lmap offer $offers {
      expr {[lindex $offer 0] in $tried ? [continue] : [list [expr {abs([lindex $offer 1] + $hook_delay - $aim)}] {*}$offer]}
    }]]
    if {![llength $ranked]} break
    lassign [lindex $ranked 0] gap net net_arrival
    lappend tried $net
    if {$hook eq ""} {
      set hook [add_buffer [cell $::env(CTS_MACRO_CELL)] $name $net $loads $x $y]
      if {$region ne "NULL"} {
        $region addInst $hook
      }
    } else {
      [$hook findITerm A] disconnect
      [$hook findITerm A] connect $net
    }
    estimate_parasitics -placement
    set miss [size_for $hook $measured $aim]
    if {$kept eq "" || abs($miss) < abs([lindex $kept 1])} {
      set kept [list $net $miss [[$hook getMaster] getName]]
    }
    if {abs($miss) <= $::env(CTS_MACRO_LEAD) / 2.0 || $miss < 0} break
    set hook_delay [expr {$hook_delay + $miss}]
  }
  lassign $kept net miss size
  if {[[$hook findITerm A] getNet] ne $net} {
    [$hook findITerm A] disconnect
    [$hook findITerm A] connect $net
    $hook swapMaster [$db findMaster $size]
    estimate_parasitics -placement
  }
  set extra 0
  while {$miss < -$::env(CTS_MACRO_LEAD) && $extra < 4} {
    incr extra
    set delay [add_buffer [cell $::env(CTS_DELAY_CELL)] ${name}_delay_$extra [[$hook findITerm A] getNet] \
      [list [$hook findITerm A]] $x $y]
    if {$region ne "NULL"} {
      $region addInst $delay
    }
    estimate_parasitics -placement
    set miss [size_for $hook $measured $aim]
  }
  return $hook
}

# Registers of a bank on its region's tree itself
proc bank_sinks {root bank} {
  lmap sink [tree_sinks $root 0] {
    expr {[string first $bank [[$sink getInst] getName]] == 0 ? $sink : [continue]}
  }
}

# A stage gate hangs on the net of its region's tree below the taps whose arrival, with the gate and its
# leaves, brings its registers nearest the aim. A hook buffer in front cost 25 to 50 ps, and release 1.3's
# 108 gates on the branch nets above the taps moved whole regions by 60 ps, so the gate's own clock pin is
# the only load added, and the choice of net is the only trim.
proc hang_stage {stage_gate root aim} {
  set pin [$stage_gate findITerm CLK]
  set start [$pin getNet]
  lassign [pin_location $pin] x y
  set offers {}
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(clock_tap_|clkbuf_)} [$driver getName]]} continue
    set best ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $pin} continue
      lassign [pin_location $iterm] load_x load_y
      set span [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $span < [lindex $best 1]} {
        set best [list $iterm $span]
      }
    }
    if {$best ne "" && [lindex $best 1] < [um $::env(CTS_STAGE_REACH)]} {
      lappend offers [list [expr {abs([arrival [lindex $best 0]] + $::env(CTS_STAGE_GATE_DELAY) - $aim)}] $net]
    }
  }
  if {![llength $offers]} {
    error "no net of the tree of [$root getName] within $::env(CTS_STAGE_REACH) um of [$stage_gate getName]"
  }
  set sinks [tree_sinks [output_net $stage_gate]]
  set kept ""
  if {$start ne "NULL"} {
    estimate_parasitics -placement
    set kept [list $start [expr {[mean [lmap sink $sinks {arrival $sink}]] - $aim}]]
  }
  foreach offer [lrange [lsort -real -index 0 $offers] 0 3] {
    set net [lindex $offer 1]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    estimate_parasitics -placement
    set miss [expr {[mean [lmap sink $sinks {arrival $sink}]] - $aim}]
    if {$kept eq "" || abs($miss) < abs([lindex $kept 1])} {
      set kept [list $net $miss]
    }
  }
  if {[$pin getNet] ne [lindex $kept 0]} {
    $pin disconnect
    $pin connect [lindex $kept 0]
  }
  return [lindex $kept 1]
}

# Each SRAM gets a hook beside the macro, inside the region of its bank, for its port gates, which puts
# the clock pins CTS_MACRO_LEAD before the mean of the bank's registers on the region tree. The bank's
# stage gates then hang on the tree by themselves.
set hooks [dict create]
dict for {macro region_net} $macro_nets {
  set gate ""
  dict for {name candidate} $gates {
    if {[[[$candidate findITerm GCLK] getNet] getName] eq $region_net} {
      set gate $name
    }
  }
  if {$gate eq ""} {
    error "[$macro getName] was clocked by $region_net, which no regional gate drives"
  }
  regsub {u_sram\.u_macro$} [$macro getName] {} bank
  set root [branch_root $gate]
  set sinks [bank_sinks $root $bank]
  if {![llength $sinks]} {
    error "no registers of bank $bank on the tree of $gate"
  }
  set bank_arrival [mean [lmap sink $sinks {arrival $sink}]]
  set region [[[lindex $sinks 0] getInst] getRegion]
  set measure [$macro findITerm rclk]
  lassign [pin_location $measure] macro_x macro_y
  set hook_x [expr {$macro_x - [um $::env(CTS_MACRO_HOOK_SPAN)]}]
  set gate_x [expr {$macro_x - [um $::env(CTS_PORT_GATE_SPAN)]}]
  if {$region ne "NULL"} {
    set hook_x [expr {min($hook_x, [[lindex [$region getBoundaries] 0] xMax] - [um 1.5])}]
    set gate_x [expr {min($gate_x, [[lindex [$region getBoundaries] 0] xMax] - [um 1.0])}]
  }
  set port_pins {}
  foreach port_gate [dict get $macro_gates $macro] {
    set gate_pin [lindex [lmap iterm [[output_net $port_gate] getITerms] {
      expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }] 0]
    $port_gate setLocation $gate_x [lindex [pin_location $gate_pin] 1]
    $port_gate setPlacementStatus PLACED
    if {$region ne "NULL" && [$port_gate getRegion] ne $region} {
      if {[$port_gate getRegion] ne "NULL"} {
        [$port_gate getRegion] removeInst $port_gate
      }
      $region addInst $port_gate
    }
    lappend port_pins [$port_gate findITerm CLK]
  }
  set hook [hang_hook clock_macro_[dict size $hooks] $root $port_pins [list $measure] \
    [expr {$bank_arrival - $::env(CTS_MACRO_LEAD)}] $region $hook_x $macro_y $::env(CTS_MACRO_HOOK_DELAY)]
  dict set hooks $hook [list $macro $gate $bank]
  foreach stage_gate [dict get $macro_stages $macro] {
    hang_stage $stage_gate $root $bank_arrival
  }
}
adopt_by_location
detailed_placement
estimate_parasitics -placement
# Hooks once more
# Placement moves the banks' registers a little, so each hook is sized again against its bank's mean. With
# moves allowed, a hook that is still late moves up its tree by one level while that helps or makes it
# early, and one that is early gets delay buffers in front. The regions are balanced again after that, since the moved hooks
# load the upper nets, and a last pass sizes the hooks alone.
proc bank_mean {macro} {
  global hooks
  foreach {hook entry} $hooks {
    lassign $entry hooked gate bank
    if {$hooked eq $macro} {
      return [mean [lmap sink [bank_sinks [branch_root $gate] $bank] {arrival $sink}]]
    }
  }
  error "no hook for [$macro getName]"
}

proc hook_target {hook} {
  global hooks
  lassign [dict get $hooks $hook] macro gate bank
  list [list [$macro findITerm rclk]] [expr {[bank_mean $macro] - $::env(CTS_MACRO_LEAD)}]
}

# Stage gates again, on the nets as they stand after the hooks and the balance
proc rehang_stages {} {
  global hooks macro_stages
  set misses {}
  dict for {hook entry} $hooks {
    lassign $entry macro gate bank
    foreach stage_gate [dict get $macro_stages $macro] {
      lappend misses [hang_stage $stage_gate [branch_root $gate] [bank_mean $macro]]
    }
  }
  if {[llength $misses]} {
    puts [format "stage gates: %d, registers' mean from their bank's mean %+.1f to %+.1f ps" [llength $misses] \
      [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
  } else {
    puts "stage gates: none"
  }
  settle
}

proc retune_hooks {moves} {
  global hooks db
  dict for {hook entry} $hooks {
    lassign [hook_target $hook] pins aim
    set miss [size_for $hook $pins $aim]
    set start $miss
    if {!$moves} continue
    while {$miss > $::env(CTS_MACRO_LEAD) / 2.0} {
      set input [[$hook findITerm A] getNet]
      set parent [driver_of $input]
      if {$parent eq "NULL" || ![regexp {^(BUF|INV)} [[$parent getMaster] getName]]} break
      # never onto the regional gate's own output, which drives only its branch buffer
      set above [driver_of [[$parent findITerm A] getNet]]
      if {$above eq "NULL" || ![regexp {^(BUF|INV)} [[$above getMaster] getName]]} break
      set size [[$hook getMaster] getName]
      [$hook findITerm A] disconnect
      [$hook findITerm A] connect [[$parent findITerm A] getNet]
      estimate_parasitics -placement
      set higher [size_for $hook $pins $aim]
      # an early hook is kept, since delay buffers in front bring it back
      if {abs($higher) >= abs($miss) && $higher > -$::env(CTS_MACRO_LEAD)} {
        [$hook findITerm A] disconnect
        [$hook findITerm A] connect $input
        $hook swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        break
      }
      set miss $higher
    }
    set extra 0
    while {$miss < -$::env(CTS_MACRO_LEAD) && $extra < 4} {
      incr extra
      lassign [pin_location [$hook findITerm A]] x y
      set delay [add_buffer [cell $::env(CTS_DELAY_CELL)] [$hook getName]_late_[incr ::delay_serial] [[$hook findITerm A] getNet] \
        [list [$hook findITerm A]] $x $y]
      if {[$hook getRegion] ne "NULL"} {
        [$hook getRegion] addInst $delay
      }
      estimate_parasitics -placement
      set miss [size_for $hook $pins $aim]
    }
    puts [format "hook %s: %+.1f ps from its aim, %+.1f after moves and %d delay buffers" [$hook getName] $start $miss $extra]
  }
  settle
}
retune_hooks 1
balance 3
trim
retune_hooks 0
rehang_stages

# Region taps on target
# The taps were evened before the hooks and stage gates hung on their trees, and those loads later left
# the plain registers of one tap up to 50 ps from those of the next in the same region, the taps trimmed
# to the weakest sizes furthest. Once every load stands, each tap is aimed at the target on the registers
# that it drives without a gate between, and the stage registers on its tree move with it.
proc plain_tap_mean {tap} {
  mean [lmap sink [tree_sinks [output_net $tap] 0] {
    expr {[[[$sink getInst] getMaster] isBlock] ? [continue] : [arrival $sink]}
  }]
}

# A hook that moved up its tree may share the delay's output with the tap, so every load moves
proc remove_tap_delay {tap label} {
  global padding
  set pin [$tap findITerm A]
  set buffer [driver_of [$pin getNet]]
  if {![regexp {^clock_delay_} [$buffer getName]]} {
    return 0
  }
  set output [$pin getNet]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict incr padding $label -1
  return 1
}

proc aim_region_taps {stages} {
  global taps port_taps target db
  set port_list [lmap entry $port_taps {lindex $entry 1}]
  set before {}
  set after {}
  dict for {name list} $taps {
    foreach tap $list {
      if {$tap in $port_list} continue
      set need [expr {$target - [plain_tap_mean $tap]}]
      lappend before [expr {-$need}]
      set count [expr {!$stages ? 0 : $need > 0 ? int(floor($need / $::env(CTS_STAGE_DELAY) + 0.4)) :
        int(ceil($need / $::env(CTS_STAGE_DELAY) - 0.4))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_delay [$tap findITerm A] $name
      }
      for {set index 0} {$index > $count} {incr index -1} {
        if {![remove_tap_delay $tap $name]} break
      }
      if {$count != 0} {
        estimate_parasitics -placement
      }
      set best ""
      foreach size $::env(CTS_TAP_CELLS) {
        $tap swapMaster [$db findMaster [cell $size]]
        set miss [expr {[plain_tap_mean $tap] - $target}]
        if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
          set best [list $size $miss]
        }
      }
      $tap swapMaster [$db findMaster [cell [lindex $best 0]]]
      lappend after [lindex $best 1]
    }
  }
  settle
  set placed [lmap tap [concat {*}[dict values $taps]] {expr {$tap in $port_list ? [continue] : [plain_tap_mean $tap] - $target}}]
  puts [format "region taps: %d, plain registers' mean from the target %+.1f to %+.1f ps before, %+.1f to %+.1f sized,\
    %+.1f to %+.1f legalized" [llength $after] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [tcl::mathfunc::min {*}$placed] [tcl::mathfunc::max {*}$placed]]
}
# The stage gates then hang again on the moved nets, which changes the taps' loads once more. Two more
# rounds of that, with tap sizes alone, settled within about 10 ps on the held core, and the hooks follow
# last, with delay buffers where a hook has come out early.
aim_region_taps 1
rehang_stages
aim_region_taps 0
rehang_stages
aim_region_taps 0
retune_hooks 1

# Port taps on target
# Each port tap is sized last, so that its registers' mean lands on the target itself and not only on
# their region's mean, with a delay stage in front where even the slowest size is early.
proc aim_port_taps {} {
  global port_taps target db
  foreach entry $port_taps {
    lassign $entry name tap
    set count [expr {int(floor(($target - [tap_mean $tap]) / $::env(CTS_STAGE_DELAY) + 0.4))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_delay [$tap findITerm A] $name
    }
    if {$count > 0} {
      estimate_parasitics -placement
    }
    set best ""
    foreach size $::env(CTS_TRIM_CELLS) {
      $tap swapMaster [$db findMaster [cell $size]]
      set miss [expr {[tap_mean $tap] - $target}]
      if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
        set best [list $size $miss]
      }
    }
    $tap swapMaster [$db findMaster [cell [lindex $best 0]]]
    puts [format "port tap %s: %s, mean %+.1f ps from the target" [$tap getName] [lindex $best 0] [lindex $best 1]]
  }
  settle
}
aim_port_taps

# Constraints behind the tree
# The port budgets count from the mean arrival at the port registers, which the SDC reads from the tree
# once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree is kept as built
set tree_cells [list [$trunk_driver getName]]
foreach root [concat [lmap name [dict keys $branches] {branch_root $name}] \
                [lmap clock {rd_clk cfg_clk} {[$block findBTerm $clock] getNet}] \
                [lmap stage_gate [stage_gates] {output_net $stage_gate}]] {
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend tree_cells [$driver getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(delay|macro|leaf_stage)_} [$inst getName]] || [is_bank_gate $inst]} {
    lappend tree_cells [$inst getName]
  }
}
set tree_cells [lsort -unique $tree_cells]
set_dont_touch [get_cells $tree_cells]

# Setup repair
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
set tree_wns [worst_slack -max]
set tree_tns [total_negative_slack -max]
repair_design
repair_timing -setup

# Hold padding at the macro inputs
# The SRAM asks 50 ps of hold at every corner. Inputs that miss it at FF get the kit's delay cells right at
# the pin, sized to the deficit, before the general hold repair, which uses plain buffers.
set pad_cells [lmap name $::env(HOLD_PAD_CELLS) {string cat $name _ASAP7_75t_ $primary_tag}]
set pad_delays $::env(HOLD_PAD_DELAYS)
set margin $::env(HOLD_MARGIN)
set pads 0
proc macro_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {rclk wclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
proc hold_slack {iterm} {
  get_property [get_pins [pin_name $iterm]] slack_min
}
set macro_hold_before [tcl::mathfunc::min {*}[lmap pin [macro_inputs] {hold_slack $pin}]]
for {set round 0} {$round < 4} {incr round} {
  set failing [dict create]
  foreach pin [macro_inputs] {
    set slack [hold_slack $pin]
    if {$slack < $margin} {
      dict lappend failing [$pin getNet] [list $pin $slack]
    }
  }
  if {![dict size $failing]} break
  dict for {net items} $failing {
    set deficit [expr {$margin - [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]}]
    set choice [lindex $pad_cells end]
    foreach pad $pad_cells delay $pad_delays {
      if {$delay >= $deficit} {
        set choice $pad
        break
      }
    }
    set loads [lmap item $items {lindex $item 0}]
    lassign [pin_location [lindex $loads 0]] x y
    # a net into many macro pins keeps a buffer of its own behind the delay cell, which stays light
    if {[llength $loads] > $::env(HOLD_PAD_FANOUT)} {
      set inst [add_buffer $::env(HOLD_PAD_DRIVER)_ASAP7_75t_$primary_tag hold_macro_$pads $net $loads [expr {$x - [um 1.0]}] $y]
      [output_net $inst] setSigType SIGNAL
      incr pads
      set loads [list [$inst findITerm A]]
    }
    set inst [add_buffer $choice hold_macro_$pads $net $loads [expr {$x - [um 1.5]}] $y]
    [output_net $inst] setSigType SIGNAL
    incr pads
  }
  detailed_placement
  estimate_parasitics -placement
}
set macro_hold_padded [tcl::mathfunc::min {*}[lmap pin [macro_inputs] {hold_slack $pin}]]

# Hold padding at the sample inputs
# These paths launch at the reference register of the port budget and are captured at a port register. The
# two clocks share only the trunk, so the derate on the rest of both trees sets their hold. The hold repair
# pads them well past its margin, by a whole buffer on about half of them with SS and FF in one session, so
# they get the kit's delay cells at the register here instead, sized to the larger deficit of the two
# corners, and the hold repair leaves them out. A delay cell gives about twice its FF delay at SS on a hold
# path and 2.3 times on a setup path, where the late derate counts, and an input gets no cell that would
# take its setup at SS under HOLD_INPUT_SETUP_MARGIN.
# An input whose pin stands far from its register loses hold once routed: its long port net goes to the
# upper layers and comes out faster than estimated here, and the port registers farthest from their pins
# get their clock later on routed wires. So the hold margin of each input grows with the distance from its
# pin to its register (HOLD_INPUT_GUARD, ps per um at SS and at FF).
set input_pattern "^([join $::env(HOLD_INPUT_PORTS) |])(\\\[|$)"
set input_ports [lmap bterm [$block getBTerms] {
  expr {[$bterm getIoType] eq "INPUT" && [regexp $input_pattern [$bterm getName]] ? $bterm : [continue]}
}]
set sample_inputs [get_ports [lmap bterm $input_ports {$bterm getName}]]
proc input_slack {bterm side corner} {
  get_property [lindex [find_timing_paths -from [get_ports [$bterm getName]] -path_delay $side -corner $corner] 0] slack
}

# loads at the end of the buffers in series from the pin
proc input_loads {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $loads
    }
    set net [output_net $inst]
  }
}

set input_margins [dict create]
lassign $::env(HOLD_INPUT_GUARD) guard_slow guard_fast
foreach bterm $input_ports {
  set box [$bterm getBBox]
  lassign [pin_location [lindex [input_loads $bterm] 0]] x y
  set distance [microns [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
  dict set input_margins $bterm [list [expr {$margin + $guard_slow * $distance}] [expr {$margin + $guard_fast * $distance}]]
}
set input_pads 0
set input_short [dict create]
for {set round 0} {$round < 4} {incr round} {
  set padded 0
  foreach bterm $input_ports {
    lassign [dict get $input_margins $bterm] margin_slow margin_fast
    set deficit [expr {max($margin_fast - [input_slack $bterm min fast], ($margin_slow - [input_slack $bterm min slow]) / 2.0)}]
    if {$deficit <= 0} continue
    set room [expr {[input_slack $bterm max slow] - $::env(HOLD_INPUT_SETUP_MARGIN)}]
    set choice ""
    foreach pad $pad_cells delay $::env(HOLD_INPUT_DELAYS) {
      if {2.3 * $delay > $room} break
      set choice $pad
      if {$delay >= $deficit} break
    }
    if {$choice eq ""} {
      dict set input_short [$bterm getName] $deficit
      continue
    }
    dict unset input_short [$bterm getName]
    set loads [input_loads $bterm]
    lassign [pin_location [lindex $loads 0]] x y
    set inst [add_buffer $choice hold_input_$input_pads [[lindex $loads 0] getNet] $loads [expr {$x - [um 1.0]}] $y]
    [output_net $inst] setSigType SIGNAL
    join_loads_region $inst
    incr input_pads
    incr padded
  }
  if {!$padded} break
  detailed_placement
  estimate_parasitics -placement
}
dict for {name deficit} $input_short {
  puts [format "note: %s stays %.1f ps short of its hold margin, because its setup at SS leaves no room for a delay cell" $name $deficit]
}

source flow/restitch.tcl
restitch_chains

# Hold repair
set cells_before_hold [llength [$block getInsts]]
set_false_path -hold -from $sample_inputs
repair_timing -hold -hold_margin $margin
unset_path_exceptions -hold -from $sample_inputs
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

# Legal placement
puts "cells joined to their regions where they stand: [adopt_by_location]"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/6_cts.odb
write_def $::env(BUILD_DIR)/6_cts.def
write_verilog $::env(BUILD_DIR)/6_cts.v

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_drv.rpt
report_clock_skew > $reports/6_cts_skew.rpt

unset_timing_derate
set report [open $reports/6_cts.rpt w]
puts $report "region    flops  macros  delay cells  insertion mean / min / max (ps, SS, nominal)"
dict for {name pin} $branches {
  set flops {}
  set macros 0
  foreach sink [tree_sinks [branch_root $name]] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      incr macros
    } else {
      lappend flops [arrival $sink]
    }
  }
  set delays [delay_count $name]
  puts $report [format "%-8s %6d %6d %8d          %6.1f / %6.1f / %6.1f" $name [llength $flops] [expr {$macros / 2}] \
    $delays [mean $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
}
puts $report "macro clock pins and stage registers against the mean of their bank's registers on the region tree (ps, SS, nominal):"
dict for {hook entry} $hooks {
  lassign $entry macro gate bank
  set mean [bank_mean $macro]
  set now [arrival [$macro findITerm rclk]]
  set stages [lmap stage_gate [dict get $macro_stages $macro] {
    expr {[mean [lmap sink [tree_sinks [output_net $stage_gate]] {arrival $sink}]] - $mean}
  }]
  set stage_text [expr {[llength $stages] ? [format "stages %+5.1f to %+5.1f" [tcl::mathfunc::min {*}$stages] \
    [tcl::mathfunc::max {*}$stages]] : "no stage gates"}]
  puts $report [format "  %-48s %-6s bank %6.1f  pins %6.1f  lead %5.1f  %s" [$macro getName] \
    $gate $mean $now [expr {$mean - $now}] $stage_text]
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts $report "setup after the tree: wns [format %.1f $tree_wns] ps, tns [format %.1f $tree_tns] ps"
puts $report "setup after repair: wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts $report "hold worst (both corners): [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -min]] ps"
puts $report "hold at macro inputs: before padding [format %.1f $macro_hold_before] ps, after padding [format %.1f $macro_hold_padded] ps, after repair [format %.1f [tcl::mathfunc::min {*}[lmap pin [macro_inputs] {hold_slack $pin}]]] ps"
puts $report "padding: $pads delay cells at macro inputs, $input_pads at sample inputs, $hold_buffers cells from hold repair"
set input_fast [lmap bterm $input_ports {input_slack $bterm min fast}]
puts $report [format "hold at sample inputs: FF %.1f to %.1f ps, SS from %.1f ps; setup at SS from %.1f ps; %d short of their margin" \
  [tcl::mathfunc::min {*}$input_fast] [tcl::mathfunc::max {*}$input_fast] \
  [tcl::mathfunc::min {*}[lmap bterm $input_ports {input_slack $bterm min slow}]] \
  [tcl::mathfunc::min {*}[lmap bterm $input_ports {input_slack $bterm max slow}]] [dict size $input_short]]
puts $report "cells added after the tree: [expr {[llength [$block getInsts]] - $cells_before}]"

# Clock-pin slew
# The stage times SS and FF only, so a session of its own for each of SS and TT reads the database just
# written, with the same estimate of the wires.
proc clock_pin_slews {tag} {
  set script [string map [list @TAG@ $tag] {
    rename read_liberty read_liberty_kit
    proc read_liberty {path} {
      read_liberty_kit [string map {_SS_ _@TAG@_} $path]
    }
    source flow/libraries.tcl
    read_db $::env(BUILD_DIR)/6_cts.odb
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    foreach pin [all_registers -clock_pins] {
      puts "slew [get_property $pin slew_max] [get_full_name $pin]"
    }
    exit
  }]
  set slews {}
  set output [exec -ignorestderr [info nameofexecutable] -threads $::thread_count -no_splash -no_init << $script]
  foreach line [split $output \n] {
    if {[regexp {^slew (\S+) (.+)$} $line -> value pin]} {
      lappend slews [list $pin $value]
    }
  }
  if {![llength $slews]} {
    error "no clock-pin slew read at $tag"
  }
  lsort -real -decreasing -index 1 $slews
}
foreach tag {SS TT} {
  set slews [clock_pin_slews $tag]
  lassign [lindex $slews 0] pin worst
  set over_50 [llength [lmap item $slews {expr {[lindex $item 1] > 50 ? 1 : [continue]}}]]
  set over_60 [llength [lmap item $slews {expr {[lindex $item 1] > 60 ? 1 : [continue]}}]]
  puts $report [format "clock-pin slew at %s: worst %.1f ps at %s, %d pins over 50 ps and %d over 60 ps of %d" \
    $tag $worst $pin $over_50 $over_60 [llength $slews]]
}
close $report
puts [exec cat $reports/6_cts.rpt]
