# Metal-only change of the ID revision on the routed database
# Each bit whose value changes takes its loads from its tie cell to the one of the other kind beside it.
# No cell is added, moved or resized; only the touched nets are routed again.
source flow/libraries.tcl
read_db $::env(BUILD_DIR)/9_eco.odb
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set out_dir $::env(METAL_ECO_DIR)
file mkdir $out_dir

proc placement_digest {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $lines]
}
set placed_before [placement_digest]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

# Bits that change
set value $::env(METAL_REVISION)
set changed {}
set old_value 0
global_route -start_incremental
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_regfile.u_revision.g_bit\[$bit\]."
  set ties [lmap inst [$block getInsts] {
    expr {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0 ? $inst : [continue]}
  }]
  set partner [$block findInst revision_spare_tie_$bit]
  if {[llength $ties] != 1 || $partner eq "NULL"} {
    error "bit $bit: [llength $ties] revision tie cells, partner $partner"
  }
  set tie [lindex $ties 0]
  # The bit is driven by whichever of the two holds the net
  set driver $tie
  if {[[output_iterm $tie] getNet] eq "NULL"} {
    set driver $partner
  }
  set now [string match TIEHI* [[$driver getMaster] getName]]
  set old_value [expr {$old_value | ($now << $bit)}]
  if {$now == (($value >> $bit) & 1)} continue

  set other [expr {$driver eq $tie ? $partner : $tie}]
  set net [[output_iterm $driver] getNet]
  foreach item [list $net $driver $other] {
    $item setDoNotTouch 0
  }
  [output_iterm $driver] disconnect
  [output_iterm $other] connect $net
  odb::dbWire_destroy [$net getWire]
  foreach item [list $net $driver $other] {
    $item setDoNotTouch 1
  }
  lappend changed "bit $bit: [$net getName] from [$driver getName] to [$other getName]"
}
if {![llength $changed]} {
  error "revision already reads $value"
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT)

# The change must leave every cell where it stood
if {[placement_digest] ne $placed_before} {
  error "the metal-only change moved, added or resized cells"
}
set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set violations [regexp -all -line {^violation type:} [exec cat $out_dir/drc.rpt]]
}
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def

set report [open $out_dir/metal_eco.rpt w]
puts $report "revision $old_value -> $value"
foreach line $changed {
  puts $report $line
}
puts $report "cells moved, added or resized: 0"
puts $report "router violations $violations"
close $report
puts [exec cat $out_dir/metal_eco.rpt]
if {$violations} {
  error "$violations router violations after the metal-only change"
}
