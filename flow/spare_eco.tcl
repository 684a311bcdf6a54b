# Metal-only functional change on the spare cells of the routed database
# The edits file names every pin that moves. Only spare cells take new logic; every other cell keeps its
# place, size and kind, and only the nets whose pins change are routed again.
source flow/corners.tcl
read_db $::env(SPARE_ECO_BASE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set out_dir $::env(SPARE_ECO_DIR)
file mkdir $out_dir $out_dir/reports

proc placement_digest {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $lines]
}
set placed_before [placement_digest]
set faults_before [check_wiring]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

# Nets whose wiring the change invalidates, and the spare cells it takes
set ::touched [dict create]
set ::cut [dict create]
set ::used_spares [dict create]
set ::changes {}

# Tie nets are dont_touch: they are released for the change and held again after it
set ::released [dict create]
proc release {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::released [$net getName] $net
  }
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc group_of {inst_name} {
  if {![regexp {^spare_([A-Z0-9]+_[0-9]+)_} $inst_name -> group]} {
    error "$inst_name is not a spare cell"
  }
  return $group
}

# A spare cell is taken whole: every input still on its group's tie net and no output in use
proc take_spare {inst_name} {
  if {[dict exists $::used_spares $inst_name]} {
    return
  }
  set inst [find_inst $inst_name]
  set tie "spare_[group_of $inst_name]_low"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "$inst_name is already in use ([[$iterm getMTerm] getName] drives [$net getName])"
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne $tie)} {
      error "$inst_name is already in use ([[$iterm getMTerm] getName] is off $tie)"
    }
  }
  $inst setDoNotTouch 0
  dict set ::used_spares $inst_name [[$inst getMaster] getName]
}

# A pin moves onto a net: a spare input off its tie, or a load of the old logic onto the new
proc join_pin {inst_name pin net_name} {
  if {[string match spare_* $inst_name]} {
    take_spare $inst_name
  }
  set iterm [find_iterm $inst_name $pin]
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    dict set ::cut [$old getName] $old
    release $old
    $iterm disconnect
  }
  release $net
  $iterm connect $net
  touch $net
  lappend ::changes [format "%-34s %-3s %s -> %s" $inst_name $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
}

# A spare output drives a new net
proc drive_net {inst_name pin net_name} {
  take_spare $inst_name
  set iterm [find_iterm $inst_name $pin]
  if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
    error "net $net_name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $iterm connect $net
  touch $net
  lappend ::changes [format "%-34s %-3s drives %s" $inst_name $pin $net_name]
}

# Register of the RTL that a used spare flop implements, for the equivalence check's name map
set ::registers {}
proc implements {spare_name register_name} {
  if {![dict exists $::used_spares $spare_name] || ![[[find_inst $spare_name] getMaster] isSequential]} {
    error "$spare_name is no used spare flop"
  }
  lappend ::registers [list $spare_name $register_name]
}

# Scan chains
# A used spare flop joins the chain of its clock between two neighbours: it takes the net that fed the
# next flop's SI, that flop's SI takes the spare's output, and the spare's SE the next flop's enable.
set ::chain_rows {}
set chain_file [open $::env(SPARE_ECO_CHAINS)]
gets $chain_file ::chain_header
while {[gets $chain_file line] >= 0} {
  lappend ::chain_rows [split $line \t]
}
close $chain_file

proc chain_after {spare_name previous_name {enable_net ""}} {
  set rows $::chain_rows
  set index [lsearch -exact -index 2 $rows $previous_name]
  if {$index < 0} {
    error "$previous_name is on no scan chain"
  }
  lassign [lindex $rows $index] chain position instance clock
  set next_row [lindex $rows [expr {$index + 1}]]
  if {[lindex $next_row 0] ne $chain} {
    error "$previous_name ends chain $chain: join the spare elsewhere"
  }
  set next_name [lindex $next_row 2]
  set next_si [find_iterm $next_name SI]
  set spare_out [[find_iterm $spare_name QN] getNet]
  if {$spare_out eq "NULL"} {
    error "$spare_name drives nothing yet: join its logic first"
  }
  join_pin $spare_name SI [[$next_si getNet] getName]
  if {$enable_net eq ""} {
    set enable_net [[[find_iterm $next_name SE] getNet] getName]
  }
  join_pin $spare_name SE $enable_net
  join_pin $next_name SI [$spare_out getName]

  # the table follows: the spare takes the next place, and the rest of the chain moves down by one
  set rows [linsert $rows [expr {$index + 1}] [list $chain 0 $spare_name $clock]]
  set position -1
  set ::chain_rows [lmap row $rows {
    if {[lindex $row 0] eq $chain} {
      lset row 1 [incr position]
    }
    set row
  }]
  lappend ::chain_joins "chain $chain ($clock): $previous_name -> $spare_name -> $next_name"
}
set ::chain_joins {}

# Revision
# Each bit whose value changes takes its loads from its tie cell to the one of the other kind beside it.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

proc set_revision {value} {
  set block [ord::get_db_block]
  set old_value 0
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
    touch $net
    dict set ::cut [$net getName] $net
    foreach item [list $net $driver $other] {
      $item setDoNotTouch 1
    }
    lappend ::changes [format "%-34s %-3s %s now from %s" "revision bit $bit" "" [$net getName] [$other getName]]
  }
  return $old_value
}

# The change
global_route -start_incremental
source $::env(SPARE_ECO_EDITS)
set old_revision [set_revision $::env(SPARE_ECO_REVISION)]

# A net that lost a pin is routed anew, since its old wire still reaches that pin; the tie nets of the used
# groups are among them. A net that only gained pins keeps its wire, and the router adds the new branches.
dict for {name net} $::cut {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The new wiring keeps to the layers that the change may use, and the wires of every other net stay put
set layers $::env(SPARE_ECO_LAYERS)
set_net_routing -layers $layers [lmap net [dict values $::touched] {$net getName}]
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $::touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/spare_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) \
  -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT)

foreach net $held {
  $net setDoNotTouch 0
}
dict for {name net} $::released {
  $net setDoNotTouch 1
}

# The used gates stay dont_touch as the spare gates were, so that no later repair resizes or removes them
dict for {name master} $::used_spares {
  set inst [find_inst $name]
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

if {[placement_digest] ne $placed_before} {
  error "the metal-only change moved, added or resized cells"
}
set violations 0
if {[file exists $out_dir/reports/spare_eco_drc.rpt]} {
  set violations [regexp -all -line {^violation type:} [exec cat $out_dir/reports/spare_eco_drc.rpt]]
}
set faults_after [check_wiring]
set unrouted [lmap net [dict values $::touched] {
  expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 ? [$net getName] : [continue]}
}]

# Database, DEF, netlist and chain table
write_db $out_dir/9_eco.odb
write_def $out_dir/9_eco.def
file copy -force $out_dir/9_eco.def $out_dir/final.def
write_verilog $out_dir/9_eco.v
set chain_file [open $out_dir/6_scan_chains.tsv w]
puts $chain_file $::chain_header
foreach row $::chain_rows {
  puts $chain_file [join $row \t]
}
close $chain_file

# Every net whose wiring differs from the base: the touched ones, and any that the router moved aside
set base_def [file rootname $::env(SPARE_ECO_BASE)].def
set moved {}
set layers_used {}
foreach line [split [exec python3 scripts/net_diff.py $base_def $out_dir/9_eco.def 2>@ stderr] \n] {
  lassign [split $line \t] state name net_layers
  if {$name eq ""} continue
  lappend layers_used {*}$net_layers
  if {![dict exists $::touched $name]} {
    lappend moved [list $name $net_layers]
  }
}
set layers_used [lsort -unique $layers_used]
regexp {M(\d+)-M(\d+)} $layers {} low high
set allowed {}
for {set index $low} {$index <= $high} {incr index} {
  lappend allowed M$index V[expr {$index - 1}]
}
set outside [lmap layer $layers_used {expr {$layer in $allowed ? [continue] : $layer}}]

# Timing of the nets that the change touched or moved, on extracted wires at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/9_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco.spef
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  if {[catch {$wire getLength} length]} {
    return -1.0
  }
  return [expr {$length / 1000.0}]
}

set report [open $out_dir/reports/spare_eco.rpt w]
puts $report "eacc metal-only change, [file tail $::env(SPARE_ECO_EDITS)] on [file tail $::env(SPARE_ECO_BASE)]"
puts $report "revision $old_revision -> $::env(SPARE_ECO_REVISION)"
puts $report "\npin changes:"
foreach line $::changes {
  puts $report "  $line"
}
puts $report "\nscan chains:"
foreach line $::chain_joins {
  puts $report "  $line"
}
puts $report "\nspare cells used: [dict size $::used_spares]"
dict for {name master} $::used_spares {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-30s %-22s at %7.2f %7.2f" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report "\nnets routed again: [dict size $::touched]"
foreach name [lsort [dict keys $::touched]] {
  puts $report [format "  %-40s %7.1f um" $name [wire_length [dict get $::touched $name]]]
}
puts $report "\nnets moved aside by the router, their pins unchanged: [llength $moved]"
foreach entry $moved {
  puts $report [format "  %-40s %s" {*}$entry]
}
puts $report "\nlayers of the routing that differs: $layers_used (allowed: $allowed)"
puts $report "\ncells moved, added or resized: 0"
puts $report "router violations $violations"
puts $report "unrouted nets [llength $unrouted]"
puts $report "wiring faults (opens, dead ends, rings) $faults_before before, $faults_after after"

# worst setup and hold through each new net
set timed [lsort -unique [concat [dict keys $::touched] [lmap entry $moved {lindex $entry 0}]]]
puts $report "\nslack through the touched and moved nets (ps):"
foreach name $timed {
  if {[string match spare_*_low $name]} continue
  set pin_list [get_pins -quiet -of_objects [get_nets $name]]
  if {![llength $pin_list]} continue
  set line [format "  %-40s" $name]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
      append line [format " %s %s %7s" $corner $delay $slack]
    }
  }
  puts $report $line
}
close $report
puts [exec cat $out_dir/reports/spare_eco.rpt]
set register_file [open $out_dir/reports/spare_eco_registers.txt w]
foreach pair $::registers {
  puts $register_file [join $pair " "]
}
close $register_file
set used_file [open $out_dir/reports/spare_eco_used.txt w]
puts $used_file [join [lsort [dict keys $::used_spares]] \n]
close $used_file

foreach corner {slow fast} {
  foreach name $timed {
    if {[string match spare_*_low $name] || ![llength [get_pins -quiet -of_objects [get_nets $name]]]} continue
    report_checks -through [get_nets $name] -path_delay min_max -corner $corner -fields {slew cap fanout} \
      >> $out_dir/reports/spare_eco_paths_$corner.rpt
  }
}

if {[llength $outside]} {
  error "the change reaches layers $outside outside $layers"
}
if {$violations || [llength $unrouted] || $faults_after > $faults_before} {
  error "$violations router violations, [llength $unrouted] unrouted nets and [expr {$faults_after - $faults_before}] new wiring faults after the change"
}
