# Trunk report of eacc: insertion and skew of smp_clk per region, port registers and gate enables
# Reads a database behind the clock tree at SS with propagated clocks and exits 1 where a target is missed.
# TRUNK_DB names the database, TRUNK_SPEF its extracted parasitics (estimated from the placement without).
# TRUNK_PORT_WINDOW, TRUNK_MAX_INSERTION and TRUNK_MAX_SKEW replace the specification's figures.
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set database [setting TRUNK_DB build/eacc/6_cts.odb]
set output [setting TRUNK_REPORT build/eacc/reports/trunk.rpt]
lassign [setting TRUNK_PORT_WINDOW {320 360}] port_low port_high
set max_insertion [setting TRUNK_MAX_INSERTION 380]
set max_skew [setting TRUNK_MAX_SKEW 60]

source flow/libraries.tcl
source flow/trunk.tcl
if {![file exists $database]} {
  puts "trunk report: no database $database"
  exit 2
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne ""} {
  read_spef $::env(TRUNK_SPEF)
  set parasitics "extracted ($::env(TRUNK_SPEF))"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from the placement, clock wires as $::env(CTS_WIRE_LAYER)"
}
set block [ord::get_db_block]

# Sinks by region
# The ungated branch is every smp_clk sink that no gate drives.
set gates [regional_gates]
set regions [dict create]
dict for {name gate} $gates {
  dict set regions $name [tree_sinks [[$gate findITerm GCLK] getNet]]
}
set ungated {}
set queue [list [[$block findBTerm smp_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]]} {
      lappend ungated $iterm
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      lappend queue [output_net [$iterm getInst]]
    }
  }
}
dict set regions UNGATED $ungated

# Port registers
# A register at a smp_ or dec_ port reaches it through port buffers and inverters alone.
proc through_repeaters {net direction} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend queue [output_net $inst]
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[string match SDFH* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend queue [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $found
}
set port_flops {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(smp_data|smp_phase|smp_acc|dec_data|dec_valid)} $name]} continue
  set flops [through_repeaters [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
  if {![llength $flops]} {
    lappend unregistered $name
  }
  lappend port_flops {*}$flops
}
set port_pins [lmap inst [lsort -unique $port_flops] {$inst findITerm CLK}]

# Arrivals
# Early and late with the constraints' derates first, then nominal without them.
proc early {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_min_rise
}
set derated [dict create]
dict for {name sinks} $regions {
  foreach sink $sinks {
    dict set derated $sink [list [early $sink] [arrival $sink]]
  }
}
set enables [dict create]
dict for {name gate} $gates {
  set pin [get_pins [pin_name [$gate findITerm ENA]]]
  dict set enables $name [list [get_property $pin slack_max] [get_property $pin arrival_max_rise]]
}
unset_timing_derate
set nominal [dict create]
dict for {name sinks} $regions {
  foreach sink $sinks {
    dict set nominal $sink [arrival $sink]
  }
}

# Report
set failures {}
set report [open $output w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}
line "smp_clk trunk report of $database"
line "SS, propagated clocks, parasitics $parasitics"
line "nominal arrivals without derate; early and late with the 5% derate of the constraints (ps)"
line ""
line [format "%-8s %6s %6s | %7s %7s %7s %6s | %7s %7s" region flops macros min mean max skew early late]
set all_sinks {}
dict for {name sinks} $regions {
  set flops [lmap sink $sinks {expr {[[[$sink getInst] getMaster] isBlock] ? [continue] : $sink}}]
  set macros [expr {[llength $sinks] - [llength $flops]}]
  if {![llength $sinks]} {
    lappend failures "region $name has no sinks"
    continue
  }
  lassign [spread [lmap sink $sinks {dict get $nominal $sink}]] low average high
  set soonest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex [dict get $derated $sink] 0}]]
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex [dict get $derated $sink] 1}]]
  line [format "%-8s %6d %6d | %7.1f %7.1f %7.1f %6.1f | %7.1f %7.1f" $name [llength $flops] $macros \
    $low $average $high [expr {$high - $low}] $soonest $latest]
  lappend all_sinks {*}$sinks
}

line ""
lassign [spread [lmap pin $port_pins {dict get $nominal $pin}]] low average high
set soonest [tcl::mathfunc::min {*}[lmap pin $port_pins {lindex [dict get $derated $pin] 0}]]
set latest [tcl::mathfunc::max {*}[lmap pin $port_pins {lindex [dict get $derated $pin] 1}]]
line [format "port registers: %d, nominal %.1f / %.1f / %.1f, early %.1f, late %.1f, window %s to %s" \
  [llength $port_pins] $low $average $high $soonest $latest $port_low $port_high]
if {[llength $unregistered]} {
  lappend failures "ports without a register: [lrange $unregistered 0 4]"
}
if {$low < $port_low || $high > $port_high} {
  lappend failures [format "port registers at %.1f to %.1f, outside %s to %s" $low $high $port_low $port_high]
}

lassign [spread [lmap sink $all_sinks {dict get $nominal $sink}]] low average high
line [format "largest insertion at any sink: %.1f (at most %s)" $high $max_insertion]
if {$high > $max_insertion} {
  lappend failures [format "largest insertion %.1f over %s" $high $max_insertion]
}
line [format "skew over all %d sinks, macro clock pins included: %.1f (at most %s)" [llength $all_sinks] \
  [expr {$high - $low}] $max_skew]
if {$high - $low > $max_skew} {
  lappend failures [format "skew %.1f over %s" [expr {$high - $low}] $max_skew]
}

line ""
line "gate enables: nominal clock arrival at the gate, late enable arrival and its setup slack (ps)"
line [format "%-8s %12s %14s %12s" gate clock enable slack]
dict for {name gate} $gates {
  lassign [dict get $enables $name] slack enable_arrival
  line [format "%-8s %12.1f %14.1f %12.1f" $name [arrival [$gate findITerm CLK]] $enable_arrival $slack]
  if {![string is double -strict $slack] || $slack < 0} {
    lappend failures "enable of gate $name has slack $slack"
  }
}

foreach clock {rd_clk cfg_clk} {
  set sinks [tree_sinks [[$block findBTerm $clock] getNet]]
  lassign [spread [lmap sink $sinks {arrival $sink}]] low average high
  line [format "%s: %d sinks, nominal %.1f / %.1f / %.1f, skew %.1f" $clock [llength $sinks] $low $average $high \
    [expr {$high - $low}]]
}

line ""
if {[llength $failures]} {
  foreach failure $failures {
    line "FAIL $failure"
  }
} else {
  line "PASS every target"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
