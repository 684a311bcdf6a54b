# Clock structure of smp_clk found by query: regional gates, enable flops, trees
proc um {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Gates inside a bank, behind its region's gate: a port gate clocks one SRAM port, a stage gate the
# registers of one bank stage
proc is_port_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && [regexp {\.u_(read|write)_gate\.} [$inst getName]]}
}

proc is_stage_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && [regexp {\.u_b[234](_data)?_gate\.} [$inst getName]]}
}

proc is_bank_gate {inst} {
  expr {[is_port_gate $inst] || [is_stage_gate $inst]}
}

proc port_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_port_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc stage_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_stage_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Gate instances by region name (FRONT, CLASS, LANE0 to LANE7, HIST, READ)
proc regional_gates {} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [is_bank_gate $inst]} continue
    if {![regexp {(?:^|\.)u_gate_([a-z]+[0-9]*)\.} [$inst getName] -> unit]} {
      error "clock gate [$inst getName] belongs to no region"
    }
    dict set gates [string toupper $unit] $inst
  }
  return $gates
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The flop that launches a gate's enable, through the inverter that its QN needs
proc enable_flop {gate} {
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  error "no enable flop found for [$gate getName]"
}

# Row that holds a y coordinate (database units)
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y [microns $y]"
}

proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# First x at or east of a point where a cell of this width clears the fixed cells (taps) of a row
proc free_x {row x width} {
  set box [$row getBBox]
  if {![info exists ::fixed_cells]} {
    set ::fixed_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isFixed]} {
        set cell [$inst getBBox]
        lappend ::fixed_cells [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      }
    }
  }
  set blocked {}
  foreach cell $::fixed_cells {
    lassign $cell low bottom high top
    if {$bottom >= [$box yMax] || $top <= [$box yMin]} continue
    lappend blocked [list $low $high]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $blocked {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x $high
        set moved 1
      }
    }
  }
  return $x
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sinks of a clock net through the buffers of its tree and, unless asked not to, the gates inside the
# banks: flop clock pins and macro clock pins
proc tree_sinks {net {through_gates 1}} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match SDFH* $master]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]
                || ($through_gates && [is_bank_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $sinks
}

# Nets of a tree, the root net first
proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $nets
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
