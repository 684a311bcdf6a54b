# Trunk report of eacc at one speed grade: smp_clk insertion and skew per region and at the SRAM clock pins,
# gate enables and port budgets at SS and FF

# Errors
# The script runs inside a catch, so that an error ends it with exit code 2 and never reads as a missed
# target (1).
if {![info exists trunk_report_caught]} {
  set trunk_report_caught 1
  if {[catch {source [info script]} message]} {
    puts "trunk report: ERROR, $message"
    puts $::errorInfo
    exit 2
  }
  exit 0
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set database [setting TRUNK_DB build/eacc/9_eco.odb]
set parasitics [setting TRUNK_SPEF ""]
set constraints [setting TRUNK_SDC constraints/eacc_func.sdc]
set grade [setting TRUNK_GRADE ""]
set corner [setting TRUNK_CORNER ""]
set expected_gates {FRONT CLASS}
for {set lane 0} {$lane < [setting LANES 8]} {incr lane} {
  lappend expected_gates LANE$lane
}
set expected_gates [setting TRUNK_GATES [concat $expected_gates HIST READ]]
set neighbor_latency [setting TRUNK_NEIGHBOR_LATENCY 340]
set stage_gates_per_bank [setting TRUNK_STAGE_GATES_PER_BANK 4]
# Banks built without stage gates, as glob patterns: the level bank, and at eight lanes plane 0 of every lane
set ungated_banks {u_hist.u_level}
if {[setting LANES 8] == 8} {
  lappend ungated_banks {*u_lane[0-9].g_bank\[0\].u_bank}
}
set ungated_banks [setting TRUNK_UNGATED_BANKS $ungated_banks]

proc give_up {message} {
  puts "trunk report: ERROR, $message"
  exit 2
}

# Inputs
# TRUNK_SPEF=placement estimates the wires from the placement, for a look at a database before routing.
foreach {kind path} [list database $database constraints $constraints] {
  if {![file isfile $path]} {
    give_up "no $kind $path"
  }
}
if {$parasitics eq ""} {
  give_up "no SPEF given (TRUNK_SPEF)"
} elseif {$parasitics ne "placement" && ![file isfile $parasitics]} {
  give_up "no SPEF $parasitics"
}
if {$grade eq ""} {
  give_up "no speed grade given (TRUNK_GRADE)"
}

# One corner a session
# With both corners loaded in one session some figures mix them, so this session reads SS and starts a
# session of its own for FF, which writes its figures to a file and exits. They share the threads.
set threads [setting NUM_CORES 1]
if {$corner eq ""} {
  set corner SS
  set work [setting TRUNK_WORK [setting LOG_DIR [file dirname $database]]]
  file mkdir $work
  set fast_figures [file join $work trunk_report_FF.figures]
  set fast_log [file join $work trunk_report_FF.log]
  file delete $fast_figures
  set fast_threads [expr {max(1, $threads / 2)}]
  set ::env(TRUNK_CORNER) FF
  set ::env(TRUNK_FIGURES) $fast_figures
  set ::env(NUM_CORES) $fast_threads
  set fast_session [open |[list [info nameofexecutable] -threads $fast_threads -no_splash -no_init -exit \
    [info script] >& $fast_log] w]
  set ::env(NUM_CORES) [expr {max(1, $threads - $fast_threads)}]
  unset ::env(TRUNK_CORNER)
} elseif {$corner ne "FF"} {
  give_up "unknown corner $corner"
}
if {$corner eq "FF"} {
  rename read_liberty read_liberty_slow
  proc read_liberty {path} {
    read_liberty_slow [string map {_SS_ _FF_} $path]
  }
  source flow/libraries.tcl
  rename read_liberty {}
  rename read_liberty_slow read_liberty
} else {
  source flow/libraries.tcl
}
source flow/trunk.tcl
read_db $database
set ::clock_tree_built 1
# Extracted parasitics come before the constraints, whose port budgets choose their reference pin from the
# clock arrivals when the SDC is read. Estimates need the clocks first, to know the clock nets.
if {$parasitics eq "placement"} {
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# Period and port budget of the grade
# The functional constraints derive the sample and decision port budget from the grade's period and leave
# it in smp_port_budget.
if {![info exists ::smp_port_budget] || ![string is double -strict $::smp_port_budget]} {
  give_up "$constraints sets no smp_port_budget"
}
set port_budget $::smp_port_budget
set period [get_property [get_clocks smp_clk] period]

# Clock pins below a net
# Returns the clock pins, the clock gates and any other load, through buffers and inverters.
proc clock_loads {net} {
  set sinks {}
  set gates {}
  set others {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
        } else {
          lappend others [pin_name $iterm]
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks [pin_name $iterm]
        set ::macro([pin_name $iterm]) [$master isBlock]
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend queue [output_net $inst]
      } else {
        lappend others [pin_name $iterm]
      }
    }
  }
  list $sinks $gates $others
}

# Gates inside the banks
# A port or stage gate hangs on its region's tree, and its own sinks (one SRAM clock pin, or the registers of
# one bank stage) count with that region. Any gate below it is a stray. The stage gates stand in the bank's
# g_stage_gates scope, and directly in the bank in release 1.3's layout.
set bank_gates [dict create]
set stage_sinks {}
set port_sinks {}
proc bank_gate {gate region} {
  global bank_gates stage_sinks port_sinks strays
  set name [$gate getName]
  if {[regexp {^(.*)\.u_sram\.u_(read|write)_gate\.u_icg$} $name -> bank role]} {
    set kind port
  } elseif {[regexp {^(.*?)(?:\.g_stage_gates)?\.u_(b[234](?:_data)?)_gate\.u_icg$} $name -> bank role]} {
    set kind stage
  } else {
    lappend strays $name
    return {}
  }
  lassign [clock_loads [[$gate findITerm GCLK] getNet]] sinks inner others
  lappend strays {*}$others {*}[lmap inner_gate $inner {$inner_gate getName}]
  lappend ${kind}_sinks {*}$sinks
  dict set bank_gates $name [dict create kind $kind bank [string map {\\ {}} $bank] role $role region $region \
    clock [pin_name [$gate findITerm CLK]] enable [pin_name [$gate findITerm ENA]] sinks [llength $sinks]]
  return $sinks
}

# Regions
set rows [dict create]
set gates [dict create]
set strays {}
lassign [clock_loads [[$block findBTerm smp_clk] getNet]] ungated found strays
foreach gate $found {
  if {[is_bank_gate $gate]} {
    lappend ungated {*}[bank_gate $gate UNGATED]
    continue
  }
  if {[regexp {(?:^|\.)u_gate_([a-z]+[0-9]*)\.} [$gate getName] -> unit]} {
    set name [string toupper $unit]
  } else {
    set name [$gate getName]
  }
  lassign [clock_loads [[$gate findITerm GCLK] getNet]] sinks inner others
  foreach inner_gate $inner {
    if {[is_bank_gate $inner_gate]} {
      lappend sinks {*}[bank_gate $inner_gate $name]
    } else {
      lappend strays [$inner_gate getName]
    }
  }
  dict set rows $name $sinks
  dict set gates $name [list clock [pin_name [$gate findITerm CLK]] enable [pin_name [$gate findITerm ENA]]]
  lappend strays {*}$others
}
foreach name $expected_gates {
  if {![dict exists $rows $name]} {
    dict set rows $name {}
  }
}
set region_names [concat $expected_gates [lsort [lmap name [dict keys $rows] {
  expr {$name in $expected_gates ? [continue] : $name}
}]]]
dict set rows UNGATED $ungated
set all_sinks $ungated
foreach name $region_names {
  lappend all_sinks {*}[dict get $rows $name]
}

# Port registers
# A register at a smp_ or dec_ port reaches it through port buffers and inverters alone, and at a sample
# input through the hold delay cells (HB) that the clock tree stage puts in front of it.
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
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend queue [output_net $inst]
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[string match SDFH* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend queue [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $found
}
set port_pattern {^(smp_data|smp_phase|smp_acc|dec_data|dec_valid)}
set port_registers {}
set unregistered {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {![regexp $port_pattern [$bterm getName]]} continue
  incr port_count
  set registers [through_repeaters [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
  if {![llength $registers]} {
    lappend unregistered [$bterm getName]
  }
  lappend port_registers {*}$registers
}
dict set rows PORTS [lmap inst [lsort -unique $port_registers] {pin_name [$inst findITerm CLK]}]

# Port taps
# The clock tree stage gives the port registers taps of their own (clock_tap_port_REGION_N).
set taps [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clock_tap_port_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set tap_names {}
foreach tap $taps {
  set name [string toupper [string range $tap [string length clock_tap_] end]]
  lappend tap_names $name
  dict set rows $name [lindex [clock_loads [output_net [$block findInst $tap]]] 0]
}

# SRAM clock pins and the registers behind stage gates
dict set rows SRAM_PINS [lmap pin $all_sinks {expr {$macro($pin) ? $pin : [continue]}}]
dict set rows STAGE_FLOPS $stage_sinks
set sram_banks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [regsub {\.u_sram\.u_macro$} [string map {\\ {}} [$inst getName]] {}] : [continue]}
}]

dict set rows smp_clk $all_sinks
foreach clock {rd_clk cfg_clk} {
  lassign [clock_loads [[$block findBTerm $clock] getNet]] sinks inner others
  dict set rows $clock $sinks
  lappend strays {*}$others {*}[lmap inner_gate $inner {$inner_gate getName}]
}
set row_order [concat $region_names UNGATED PORTS $tap_names SRAM_PINS STAGE_FLOPS smp_clk rd_clk cfg_clk]

# Arrivals with the derate
# The constraints derate cells and nets by 5% either way, so the early and late arrivals carry it.
set pins [lsort -unique [concat {*}[dict values $rows] [lmap {name gate} $gates {dict get $gate clock}] \
  [lmap {name gate} $bank_gates {dict get $gate clock}]]]
foreach pin $pins {
  set object [get_pins $pin]
  set early($pin) [get_property $object arrival_min_rise]
  set late($pin) [get_property $object arrival_max_rise]
}

# Gate enables
# Setup and hold at the enable pin are timed against the gate's own clock pin.
dict for {name gate} $gates {
  set object [get_pins [dict get $gate enable]]
  dict set gates $name setup [get_property $object slack_max]
  dict set gates $name hold [get_property $object slack_min]
}
dict for {name gate} $bank_gates {
  set object [get_pins [dict get $gate enable]]
  dict set bank_gates $name setup [get_property $object slack_max]
  dict set bank_gates $name hold [get_property $object slack_min]
}

# Port budgets
# First against the reference that the constraints give (the mean arrival at the port registers), then
# against the neighbors' clock at a fixed latency, with no derate on that latency.
set inputs [get_ports {smp_data[*] smp_phase[*] smp_acc}]
set outputs [get_ports {dec_data[*] dec_valid[*]}]
proc worst {ports property} {
  set worst ""
  set where ""
  foreach port $ports {
    set slack [get_property $port $property]
    if {![string is double -strict $slack]} {
      return [list unconstrained [get_full_name $port]]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $port]
    }
  }
  list $worst $where
}
proc port_slacks {} {
  global inputs outputs
  dict create input_setup [worst $inputs slack_max] input_hold [worst $inputs slack_min] \
    output_setup [worst $outputs slack_max] output_hold [worst $outputs slack_min]
}
set budgets [dict create constraints [port_slacks]]
unset_input_delay -clock smp_clk $inputs
unset_output_delay -clock smp_clk $outputs
set_input_delay -clock smp_clk -max [expr {$neighbor_latency + $port_budget}] $inputs
set_input_delay -clock smp_clk -min $neighbor_latency $inputs
set_output_delay -clock smp_clk -max [expr {$port_budget - $neighbor_latency}] $outputs
set_output_delay -clock smp_clk -min [expr {-$neighbor_latency}] $outputs
dict set budgets neighbors [port_slacks]

# Arrivals without the derate
unset_timing_derate
foreach pin $pins {
  set nominal($pin) [get_property [get_pins $pin] arrival_max_rise]
}

# Figures
# Names lose the escapes of the database, and the earliest and latest sinks of each row keep their region.
proc spread {values} {
  if {![llength $values]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}
set region_of [dict create]
foreach name [concat $region_names UNGATED] {
  foreach pin [dict get $rows $name] {
    dict set region_of $pin $name
  }
}
set row_figures [dict create]
dict for {name sinks} $rows {
  set macros [llength [lmap pin $sinks {expr {$macro($pin) ? 1 : [continue]}}]]
  set row [dict create sinks [llength $sinks] macros $macros]
  foreach kind {nominal early late} {
    dict set row $kind [spread [lmap pin $sinks {set ${kind}($pin)}]]
  }
  if {[llength $sinks]} {
    set ordered [lsort -real -index 1 [lmap pin $sinks {list $pin $nominal($pin)}]]
    foreach end {first last} index {0 end} {
      set pin [lindex $ordered $index 0]
      set region [expr {[dict exists $region_of $pin] ? [dict get $region_of $pin] : $name}]
      dict set row $end [list [string map {\\ {}} $pin] $region]
    }
  }
  dict set row_figures $name $row
}
dict for {name gate} $gates {
  dict set gates $name arrival $nominal([dict get $gate clock])
}
dict for {name gate} $bank_gates {
  dict set bank_gates $name arrival $nominal([dict get $gate clock])
}
set sram_pins [dict create]
foreach pin [dict get $rows SRAM_PINS] {
  dict set sram_pins [string map {\\ {}} $pin] [dict create region [dict get $region_of $pin] nominal $nominal($pin) \
    early $early($pin) late $late($pin) gated [expr {$pin in $port_sinks}]]
}
set figures [dict create corner $corner database $database spef $parasitics period $period budget $port_budget \
  rows $row_figures order $row_order \
  regions $region_names gates $gates budgets $budgets strays $strays \
  ports [dict create count $port_count unregistered $unregistered] \
  bank_gates $bank_gates sram_pins $sram_pins srams [llength $sram_banks] sram_banks $sram_banks]
dict set figures complete 1
if {$corner eq "FF"} {
  set channel [open $::env(TRUNK_FIGURES) w]
  puts $channel $figures
  close $channel
  exit 0
}

# Both corners
# A session that cannot run, or figures without a section, fail the report with exit code 2.
if {[catch {close $fast_session}]} {
  give_up "the FF session failed, see $fast_log"
}
if {![file isfile $fast_figures]} {
  give_up "the FF session wrote no figures, see $fast_log"
}
set channel [open $fast_figures]
set corners [dict create SS $figures FF [read $channel]]
close $channel
proc figure {corner args} {
  global corners
  if {[catch {dict exists [dict get $corners $corner] {*}$args} present] || !$present} {
    give_up "the $corner figures have no [join $args /]"
  }
  dict get $corners $corner {*}$args
}
foreach corner {SS FF} {
  figure $corner complete
  foreach {key value} [list database $database spef $parasitics period $period budget $port_budget \
    order [figure SS order]] {
    if {[figure $corner $key] ne $value} {
      give_up "the $corner figures are of another $key"
    }
  }
  foreach name [figure SS order] {
    if {[figure $corner rows $name sinks] != [figure SS rows $name sinks]} {
      give_up "the corners count the sinks of $name apart"
    }
  }
  foreach key {bank_gates sram_pins} {
    if {[lsort [dict keys [figure $corner $key]]] ne [lsort [dict keys [figure SS $key]]]} {
      give_up "the corners find different $key"
    }
  }
}

# Report
set lines {}
set failures {}
proc line {{text ""}} {
  lappend ::lines $text
}
proc judge {text passed} {
  set marker [expr {$passed ? "pass" : "FAIL"}]
  line [format "%-104s %s" $text $marker]
  if {!$passed} {
    lappend ::failures $text
  }
}
proc hash {path} {
  return "sha256 [string range [lindex [exec sha256sum $path] 0] 0 11]"
}
proc grouped {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}
proc ps {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}
lassign [setting TRUNK_PORT_WINDOW {320 360}] port_low port_high
set max_insertion [setting TRUNK_MAX_INSERTION 380]
set max_skew [setting TRUNK_MAX_SKEW 60]
set min_gated [setting TRUNK_MIN_GATED_SHARE 85]

line "eacc trunk report, $grade grade, smp_clk period [ps $period] ps, port budgets $port_budget ps"
line "written by scripts/trunk_report.tcl (make trunk-report, GRADE picks the grade) from $database and\
[expr {$parasitics eq "placement" ? "wires estimated from the placement" : $parasitics}]"
line "database [hash $database], SPEF [expr {$parasitics eq "placement" ? "none" : [hash $parasitics]}],\
constraints $constraints (functional mode), one session for each corner"
line
line "Arrivals are those of the rising edge at each clock pin, with propagated clocks, from the clock's edge at\
the input of the"
line "port's driving cell. Nominal arrivals carry no derate, early and late ones the constraints' 5% OCV derate\
(0.95 and 1.05)."
line "Skew is the latest nominal arrival less the earliest. The SRAM column counts SRAM clock pins (two for each\
SRAM). FRONT"
line "includes the port registers. PORTS are the registers at the smp_ and dec_ ports, and PORT_FRONT_n are\
those on port tap n."
line "Each region counts the sinks behind the port and stage gates of its banks. SRAM_PINS are the SRAM clock\
pins, each behind"
line "a port gate, and STAGE_FLOPS the registers behind the stage gates. smp_clk covers every sink of the\
clock. SS and FF use"
line "the kit's SS and FF views, and the SRAM's one typical view at both."

foreach corner {SS FF} {
  line
  line "Insertion at $corner (ps)"
  line [format "%-13s %6s %6s | %-31s | %-23s | %s" "" "" "" nominal "early, derated" "late, derated"]
  line [format "%-13s %6s %6s | %7s %7s %7s %7s | %7s %7s %7s | %7s %7s %7s" "" flops SRAM \
    min mean max skew min mean max min mean max]
  foreach name [figure $corner order] {
    if {$name in {UNGATED smp_clk}} {
      line
    }
    set row [figure $corner rows $name]
    set count [dict get $row sinks]
    set macros [dict get $row macros]
    if {!$count} {
      line [format "%-13s %6d %6d | no sinks" $name 0 0]
      continue
    }
    lassign [dict get $row nominal] low average high
    line [format "%-13s %6d %6d | %7.1f %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f" $name \
      [expr {$count - $macros}] $macros $low $average $high [expr {$high - $low}] {*}[dict get $row early] \
      {*}[dict get $row late]]
  }
}

# Targets
line
line "Targets at SS, nominal arrivals (ps)"
foreach name [figure SS regions] {
  if {![figure SS rows $name sinks]} {
    judge "region $name: no gate or no sinks" 0
  }
}
set strays [figure SS strays]
if {[llength $strays]} {
  judge "clock loads that the report does not follow: [llength $strays], first [lindex $strays 0]" 0
}
set ports [figure SS ports]
set unregistered [dict get $ports unregistered]
judge [format "smp_ and dec_ ports with a register behind port buffers: %d of %d%s" \
  [expr {[dict get $ports count] - [llength $unregistered]}] [dict get $ports count] \
  [expr {[llength $unregistered] ? ", not [lrange $unregistered 0 3]" : ""}]] \
  [expr {[dict get $ports count] > 0 && ![llength $unregistered]}]
set row [figure SS rows PORTS]
if {[dict get $row sinks]} {
  lassign [dict get $row nominal] low average high
  judge [format "port registers (%d): %.1f to %.1f, window %s to %s" [dict get $row sinks] $low $high \
    $port_low $port_high] [expr {$low >= $port_low && $high <= $port_high}]
  line [format "port registers' mean: %.1f, %+.1f from the neighbors' %s, see the port budgets below" $average \
    [expr {$average - $neighbor_latency}] $neighbor_latency]
} else {
  judge "port registers: none found" 0
}
set row [figure SS rows smp_clk]
lassign [dict get $row nominal] low average high
lassign [dict get $row first] first_pin first_region
lassign [dict get $row last] last_pin last_region
judge [format "largest insertion, SRAM pins and stage flops included: %.1f (%s), at most %s" $high $last_region \
  $max_insertion] [expr {$high <= $max_insertion}]
judge [format "smp_clk skew over %s sinks: %.1f, from %.1f (%s) to %.1f (%s), at most %s" \
  [grouped [dict get $row sinks]] [expr {$high - $low}] $low $first_region $high $last_region $max_skew] \
  [expr {$high - $low <= $max_skew}]
line "  earliest $first_pin"
line "  latest $last_pin"
set flops [expr {[dict get $row sinks] - [dict get $row macros]}]
set gated 0
foreach name [figure SS regions] {
  set region [figure SS rows $name]
  incr gated [expr {[dict get $region sinks] - [dict get $region macros]}]
}
set share [expr {$flops ? 100.0 * $gated / $flops : 0}]
judge [format "smp_clk flops behind a regional gate: %s of %s (%.1f%%), at least %s%%" [grouped $gated] \
  [grouped $flops] $share $min_gated] [expr {$share >= $min_gated}]
set srams [figure SS srams]
set sram_pins [figure SS sram_pins]
set row [figure SS rows SRAM_PINS]
set gated_pins [llength [lmap {pin entry} $sram_pins {expr {[dict get $entry gated] ? 1 : [continue]}}]]
set text [format "SRAM clock pins behind a port gate: %d of %d" $gated_pins [expr {2 * $srams}]]
if {[dict get $row sinks]} {
  lassign [dict get $row nominal] low average high
  append text [format ", %.1f to %.1f" $low $high]
}
judge $text [expr {$srams > 0 && $gated_pins == 2 * $srams && [dict size $sram_pins] == 2 * $srams}]
set bank_gates [figure SS bank_gates]
proc planned_ungated {bank} {
  foreach pattern $::ungated_banks {
    if {[string match $pattern $bank]} {
      return 1
    }
  }
  return 0
}
set gated_banks [lmap bank [figure SS sram_banks] {expr {[planned_ungated $bank] ? [continue] : $bank}}]
foreach kind {port stage} planned [list [expr {2 * $srams}] [expr {$stage_gates_per_bank * [llength $gated_banks]}]] {
  set found [dict filter $bank_gates script {name gate} {expr {[dict get $gate kind] eq $kind}}]
  set unplanned [lmap {name gate} $found {
    expr {$kind eq "stage" && [dict get $gate bank] ni $gated_banks ? $name : [continue]}
  }]
  set short [lmap bank [expr {$kind eq "stage" ? $gated_banks : {}}] {
    set count [llength [lmap {name gate} $found {expr {[dict get $gate bank] eq $bank ? 1 : [continue]}}]]
    expr {$count == $stage_gates_per_bank ? [continue] : $bank}
  }]
  set sinks [tcl::mathop::+ 0 {*}[lmap {name gate} $found {dict get $gate sinks}]]
  set off [lmap {name gate} $found {expr {[dict get $gate region] in [figure SS regions] ? [continue] : $name}}]
  set loads [expr {$kind eq "port" ? "exactly one sink" : "at least one sink"}]
  set odd [lmap {name gate} $found {
    expr {($kind eq "port" ? [dict get $gate sinks] == 1 : [dict get $gate sinks] > 0) ? [continue] : $name}
  }]
  judge [format "%s gates: %d, %d planned, with %d sinks%s%s%s%s" $kind [dict size $found] $planned $sinks \
    [expr {[llength $off] ? ", [llength $off] behind no regional gate, first [lindex $off 0]" : ""}] \
    [expr {[llength $odd] ? ", [llength $odd] without $loads, first [lindex $odd 0]" : ""}] \
    [expr {[llength $unplanned] ? ", [llength $unplanned] in banks planned without, first [lindex $unplanned 0]" : ""}] \
    [expr {[llength $short] ? ", [llength $short] banks without $stage_gates_per_bank, first [lindex $short 0]" : ""}]] \
    [expr {[dict size $found] == $planned && ![llength $off] && ![llength $odd] && ![llength $unplanned] \
      && ![llength $short]}]
}
line [format "  banks planned without stage gates: %d of %d (%s)" [expr {$srams - [llength $gated_banks]}] $srams \
  [join $ungated_banks ", "]]

# Gates
line
line "Regional gates: clock arrival at the gate (nominal) and enable slack against it with the 5% OCV derate (ps)"
line [format "%-8s %6s %6s | %-23s | %s" "" "" "" SS FF]
line [format "%-8s %6s %6s | %7s %7s %7s | %7s %7s %7s" gate flops share clock setup hold clock setup hold]
foreach name [figure SS regions] {
  set region [figure SS rows $name]
  set count [expr {[dict get $region sinks] - [dict get $region macros]}]
  set text [format "%-8s %6d %5.1f%%" $name $count [expr {$flops ? 100.0 * $count / $flops : 0}]]
  set passed 1
  foreach corner {SS FF} {
    if {![dict exists [figure $corner gates] $name]} {
      append text " | no gate"
      set passed 0
      continue
    }
    set gate [figure $corner gates $name]
    foreach key {setup hold} {
      set slack [dict get $gate $key]
      if {![string is double -strict $slack] || $slack < 0} {
        set passed 0
      }
    }
    append text [format " | %7s %7s %7s" [ps [dict get $gate arrival]] [ps [dict get $gate setup]] \
      [ps [dict get $gate hold]]]
  }
  judge $text $passed
}

# Gates inside the banks
# The rows are ordered by region, as the regional gates are, and by bank within a region.
proc bank_order {kind} {
  set order {}
  foreach {name gate} [figure SS bank_gates] {
    if {[dict get $gate kind] ne $kind} continue
    set region [lsearch -exact [figure SS regions] [dict get $gate region]]
    set role [lsearch -exact {read write b2_data b2 b3 b4} [dict get $gate role]]
    lappend order [list $region [dict get $gate bank] $role $name]
  }
  set order [lsort -integer -index 2 $order]
  set order [lsort -dictionary -index 1 $order]
  lmap entry [lsort -integer -index 0 $order] {lindex $entry 3}
}
foreach kind {port stage} title {"Port gates" "Stage gates"} {
  line
  line "$title: clock arrival at the gate (nominal) and enable slack against it with the 5% OCV derate (ps)"
  set role_width [expr {$kind eq "port" ? 5 : 7}]
  line [format "%-38s %-*s %-6s | %-23s | %s" "" $role_width "" "" SS FF]
  line [format "%-38s %-*s %-6s | %7s %7s %7s | %7s %7s %7s" bank $role_width $kind region clock setup hold clock \
    setup hold]
  set names [bank_order $kind]
  if {![llength $names]} {
    line "none found"
  }
  foreach name $names {
    set gate [figure SS bank_gates $name]
    set text [format "%-38s %-*s %-6s" [dict get $gate bank] $role_width \
      [string map {b2_data "B2 data" b2 B2 b3 B3 b4 B4} [dict get $gate role]] [dict get $gate region]]
    set passed [expr {[dict get $gate region] in [figure SS regions]}]
    foreach corner {SS FF} {
      set gate [figure $corner bank_gates $name]
      foreach key {setup hold} {
        set slack [dict get $gate $key]
        if {![string is double -strict $slack] || $slack < 0} {
          set passed 0
        }
      }
      append text [format " | %7s %7s %7s" [ps [dict get $gate arrival]] [ps [dict get $gate setup]] \
        [ps [dict get $gate hold]]]
    }
    judge $text $passed
  }
}

# SRAM clock pins
line
line "SRAM clock pins: insertion at each pin behind its port gate (ps), judged at SS, nominal"
line [format "%-38s %-4s %-6s | %-23s | %s" "" "" "" SS FF]
line [format "%-38s %-4s %-6s | %7s %7s %7s | %7s %7s %7s" bank pin region nominal early late nominal early late]
if {![dict size $sram_pins]} {
  line "none found"
}
set order [lmap {pin entry} $sram_pins {list [lsearch -exact [figure SS regions] [dict get $entry region]] $pin}]
foreach pin [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $order]] {lindex $entry 1}] {
  set entry [figure SS sram_pins $pin]
  if {![regexp {^(.*)\.u_sram\.u_macro/(\w+)$} $pin -> bank pin_label]} {
    lassign [split $pin /] bank pin_label
  }
  set text [format "%-38s %-4s %-6s" $bank $pin_label [dict get $entry region]]
  foreach corner {SS FF} {
    set entry [figure $corner sram_pins $pin]
    append text [format " | %7.1f %7.1f %7.1f" [dict get $entry nominal] [dict get $entry early] [dict get $entry late]]
  }
  if {![figure SS sram_pins $pin gated]} {
    append text "  no port gate"
  }
  judge $text [expr {[figure SS sram_pins $pin nominal] <= $max_insertion && [figure SS sram_pins $pin gated]}]
}

# Port budgets
line
line "Port budgets: $port_budget ps at the smp_ and dec_ ports, worst slack with the 5% OCV derate (ps)"
line "Sign-off times these ports against the mean arrival at the port registers, through a reference pin that\
the constraints"
line "choose, and derates that pin's arrival like any clock path. The specification puts the neighbors' clock at\
$neighbor_latency ps,"
line "so the same budgets are also timed against a fixed latency of $neighbor_latency ps without derate. That\
latency is given at SS,"
line "so only the SS rows against it are judged."
line [format "%-6s %-24s %-7s %-5s %8s  %s" corner reference ports check slack port]
foreach corner {SS FF} {
  set average [lindex [figure $corner rows PORTS nominal] 1]
  foreach {reference label} [list constraints "port registers' mean" neighbors "neighbors at $neighbor_latency"] {
    foreach {key ports check} {input_setup inputs setup input_hold inputs hold output_setup outputs setup
      output_hold outputs hold} {
      lassign [figure $corner budgets $reference $key] slack port
      set text [format "%-6s %-24s %-7s %-5s %8s  %s" $corner $label $ports $check [ps $slack] $port]
      if {$reference eq "constraints"} {
        line $text
      } elseif {$corner eq "SS"} {
        judge $text [expr {[string is double -strict $slack] && $slack >= 0}]
      } else {
        line [format "%-104s %s" $text "not judged"]
      }
    }
  }
  line [format "%-6s port registers' mean arrival %s (nominal), %+.1f from %s" $corner [ps $average] \
    [expr {$average - $neighbor_latency}] $neighbor_latency]
}

line
if {[llength $failures]} {
  line "FAIL: [llength $failures] target(s) missed, on the lines marked FAIL above"
} else {
  line "PASS: every target met"
}

set output [setting TRUNK_REPORT build/eacc/reports/trunk.rpt]
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
