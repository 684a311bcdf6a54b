# Hand-off views of eacc
# One session for each step, with one corner's libraries at most. A timing view written with several corners
# loaded takes the slow corner's clock-to-output into the fast one, and the port budgets of an SDC take their
# reference register from every corner loaded.
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set step $::env(VIEWS_STEP)
set corners $::env(VIEW_CORNERS)
file mkdir $views

# Speed grade of the timing views
# The SDC and Liberty views of a grade carry its name (VIEWS_NAME), and their header line names the grade.
if {$step in {func shift model}} {
  set grade_name $::env(VIEWS_NAME)
  set grade $::env(VIEWS_GRADE)
}

# Libraries of the step's corner
# The extraction reads the layout first, because OpenROAD sets cells apart only in a linked design, and
# the slow corner then for the units of the via resistances. The SRAM has a typical view only, used at
# every corner.
switch $step {
  parasitics {
    set step_corner SS
    foreach lef $::env(VIEW_LEFS) {
      read_lef $lef
    }
    read_def $::env(LAYOUT).def
  }
  func - shift {
    set step_corner $::env(VIEWS_CORNER)
    foreach lef $::env(VIEW_LEFS) {
      read_lef $lef
    }
    read_def $::env(LAYOUT).def
  }
  model { set step_corner $::env(VIEWS_CORNER) }
  abstract - scan { set step_corner SS }
  default { error "unknown view step $step" }
}
rename read_liberty read_kit_liberty
proc read_liberty {path} {
  read_kit_liberty [string map [list _SS_ _${::step_corner}_] $path]
}
source flow/libraries.tcl
rename read_liberty {}
rename read_kit_liberty read_liberty

# Constraints of one mode and corner as flat SDC
# The project's constraints source helpers and place port budgets against the mean clock arrival at the
# registers. write_sdc leaves plain commands with the numbers and the reference register. The helper picks
# that register from every corner loaded, so each corner's SDC comes from a session with only that corner's
# libraries and SPEF, as sign-off times it. The register nearest the mean is a near tie among thousands,
# and the layout tool's session ranked them differently from sign-off's timer (4.4 ps of setup at TT on
# release 1.3), so these steps run in the extraction's tool on the DEF, whose timer ranks them as sign-off's. The writer's own header names the tool and the libraries, so it
# is replaced. The port drivers lose their library name, which the chip's own libraries need not share, and
# a derate that the writer repeats is written once.
proc write_mode_sdc {mode corner source} {
  global views design grade_name grade
  set ::clock_tree_built 1
  read_sdc $source
  set_propagated_clock [all_clocks]
  set file $views/${grade_name}_${mode}_$corner.sdc
  write_sdc $file.raw

  set input [open $file.raw]
  set lines [split [read $input] \n]
  close $input
  while {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set kept {}
  foreach line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {![string match "set_timing_derate *" $line] || $line ni $kept} {
      lappend kept $line
    }
  }
  set text [join $kept \n]
  if {[regexp -line {(^|[\s\{\["])(/|~/)[^\s\}\]"]*} $text path]} {
    error "$file.raw names the path [string trim $path]"
  }
  set output [open $file w]
  puts $output "# $design constraints, $grade grade, mode $mode, corner $corner, release $::env(VIEW_RELEASE)"
  puts $output "set_units -time ps -capacitance fF"
  puts $output $text
  close $output
  file delete $file.raw
}

# Reference registers of shift
# Shift holds every gate's test enable at 1, and the timer passes no clock through a gate whose enable is
# held at 1, so in this session the registers behind the gates have no arrival, and the helper picked an
# ungated register (u_control.u_link.plane_map[20] at FF on release 1.4, hold 7.3 ps better than sign-off).
# Sign-off passes the clock through the gates in shift, where the arrivals are those of func, and picks
# the same register as in func. So each clock takes the register of the func SDC of the grade and corner.
proc use_func_references {file func_file} {
  set references [dict create]
  set input [open $func_file]
  foreach line [split [read $input] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "$func_file gives clock $clock two reference registers"
      }
      dict set references $clock $pin
    }
  }
  close $input
  set input [open $file]
  set lines [split [read $input] \n]
  close $input
  set changed 0
  set kept {}
  foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {![dict exists $references $clock]} {
        error "$func_file gives clock $clock no reference register"
      }
      set func_pin [dict get $references $clock]
      if {$func_pin ne $pin} {
        set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$func_pin\}\]"] $line]
        incr changed
      }
    }
    lappend kept $line
  }
  set output [open $file w]
  puts -nonewline $output [join $kept \n]
  close $output
  puts "shift reference registers from [file tail $func_file]: [dict size $references] clocks, $changed port delays changed"
}

# Scan chains
# Each chain is traced back from its scan_out pin through the repeaters and the SI pins of its flops to
# its scan_in pin, so the view holds the order that is wired, not the order that was planned. Spare cells
# with their scan input on the group's tie net sit on no chain and are only counted.
proc scan_driver {net through_gates} {
  set inverters 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inverters]
        }
      }
      return [list none [$net getName] $inverters]
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $driver $inverters]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list logic [$driver getName] $inverters]
    }
  }
}

# Port behind a flop pin, and whether it arrives inverted
proc flop_source {inst pin through_gates} {
  lassign [scan_driver [[$inst findITerm $pin] getNet] $through_gates] kind source inverters
  if {$kind ne "port"} {
    error "$pin of [$inst getName] comes from $kind $source, not from a port"
  }
  list $source [expr {$inverters % 2}]
}

proc write_scan_views {} {
  global views design
  set block [ord::get_db_block]
  set flops {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # a spare flop that a metal-only change took joins a chain, and counts as a scan flop
    set scan_in [[$inst findITerm SI] getNet]
    if {[string match spare_* [$inst getName]] && ($scan_in eq "NULL" || [string match spare_*_low [$scan_in getName]])} {
      incr spares
    } else {
      lappend flops $inst
    }
  }

  set chains {}
  set seen [dict create]
  for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set stop "scan_out\[$index\]"
    lassign [scan_driver [[$block findBTerm $stop] getNet] 0] kind source inverters
    set order {}
    while {$kind eq "flop"} {
      if {[dict exists $seen $source]} {
        error "[$source getName] is reached twice, from $stop and from [dict get $seen $source]"
      }
      dict set seen $source $stop
      set order [linsert $order 0 $source]
      lassign [scan_driver [[$source findITerm SI] getNet] 0] kind source hop_inverters
      incr inverters $hop_inverters
    }
    if {$kind ne "port" || [llength $order] == 0} {
      error "$stop leads back to $kind $source instead of a scan_in pin through flops"
    }
    set start $source

    # one clock and one enable, both taken without inversion
    set clocks [lsort -unique [lmap inst $order {flop_source $inst CLK 1}]]
    set enables [lsort -unique [lmap inst $order {flop_source $inst SE 0}]]
    if {[llength $clocks] != 1 || [llength $enables] != 1} {
      error "chain $index has clocks {$clocks} and enables {$enables}, with 1 for inverted"
    }
    lassign [lindex $clocks 0] clock clock_inverted
    lassign [lindex $enables 0] enable enable_inverted
    if {$clock_inverted || $enable_inverted} {
      error "chain $index takes $clock or $enable inverted"
    }
    set inverted [expr {($inverters + [llength $order]) % 2 ? "yes" : "no"}]
    lappend chains [list chain$index $start $stop $clock $enable $order $inverted]
  }
  if {[dict size $seen] != [llength $flops]} {
    error "[expr {[llength $flops] - [dict size $seen]}] scan flops on no chain"
  }

  # Chain table and scan DEF
  # Chains of one clock go into one partition, the only chains that may trade flops.
  set table [open $views/${design}_scan.tsv w]
  puts $table "chain\tscan_in\tscan_out\tclock\tenable\tflops\tinverted"
  set def [open $views/${design}_scan.def w]
  puts $def "# $design scan chains, release $::env(VIEW_RELEASE)"
  puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;\n"
  puts $def "SCANCHAINS [llength $chains] ;"
  foreach chain $chains {
    lassign $chain name start stop clock enable order inverted
    puts $table [join [list $name $start $stop $clock $enable [llength $order] $inverted] \t]
    puts $def "  - $name\n    + PARTITION $clock\n    + START PIN $start\n    + ORDERED"
    foreach inst $order {
      puts $def "      [$inst getName] ( IN SI ) ( OUT QN )"
    }
    puts $def "    + STOP PIN $stop ;"
  }
  puts $def "END SCANCHAINS\n\nEND DESIGN"
  close $def
  close $table
  puts "scan chains [llength $chains], flops [dict size $seen], spare scan cells $spares"
  foreach chain $chains {
    lassign $chain name start stop clock enable order inverted
    puts [format "%-7s %-12s %-12s %-8s %5d flops, inverted %s" $name $start $stop $clock [llength $order] $inverted]
  }
}

switch $step {
  parasitics {
    # Parasitics
    # Sign-off's extraction, from the DEF of the same database, with the kit's via resistances. ASAP7 has
    # one set of RC rules, so every corner's SPEF is the same extraction.
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set first [lindex $corners 0]
    write_spef $views/${design}_$first.spef
    foreach corner [lrange $corners 1 end] {
      file copy -force $views/${design}_$first.spef $views/${design}_$corner.spef
    }
  }
  func {
    read_spef $views/${design}_$step_corner.spef
    write_mode_sdc func $step_corner $::env(FUNC_SDC)

    # Constraints of the corner's timing model
    # The port drivers go, because the top's own cells drive these ports and a driver here would be
    # counted into every arc of the model.
    set sdc $views/${grade_name}_func_$step_corner.sdc
    set source [open $sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength [split $text \n]]} {
      error "no set_driving_cell line in $sdc"
    }
    set model [open $::env(VIEWS_MODEL_SDC) w]
    puts $model [join $kept \n]
    close $model
  }
  shift {
    read_spef $views/${design}_$step_corner.spef
    write_mode_sdc shift $step_corner $::env(SHIFT_SDC)
    use_func_references $views/${grade_name}_shift_$step_corner.sdc $views/${grade_name}_func_$step_corner.sdc
  }
  abstract {
    read_db $::env(LAYOUT).odb

    # Abstract and netlist
    # Fill, decap and tap cells have no timing view and stay out of the netlist.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
  }
  scan {
    read_db $::env(LAYOUT).odb
    write_scan_views
  }
  model {
    read_db $::env(LAYOUT).odb
    read_spef $views/${design}_$step_corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_MODEL_SDC)
    set library $views/${grade_name}_$step_corner.lib
    write_timing_model -library_name ${grade_name}_$step_corner $library.raw
    report_checks -path_delay max -group_path_count 1 > $::env(REPORTS_DIR)/views_${grade_name}_${step_corner}_setup.rpt
    report_checks -path_delay min -group_path_count 1 > $::env(REPORTS_DIR)/views_${grade_name}_${step_corner}_hold.rpt

    # The writer's comment on its first line gives way to a header that names the grade.
    set input [open $library.raw]
    set first [gets $input]
    set output [open $library w]
    puts $output "/* $design timing model, $grade grade, corner $step_corner, release $::env(VIEW_RELEASE) */"
    if {![regexp {^\s*/\*.*\*/\s*$} $first]} {
      puts $output $first
    }
    fcopy $input $output
    close $input
    close $output
    file delete $library.raw
  }
}
