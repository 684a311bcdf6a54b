# Scan flops for every register of eacc
source flow/libraries.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Swap to the scan twin
# SDFHx<n> has the same D, CLK and QN as DFFHQNx<n>, and with SE low it captures D exactly as the plain flop
# does, so the function is unchanged. In shift it captures SI and QN gives its complement, so every chain
# inverts at each stage, which the chain scripts must count.
# The chains are stitched by location after global placement. Until then SI reads the flop's own QN, which
# holds the register in shift and needs no cell.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$plain getName] -> drive tag]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  if {$twin eq "NULL"} {
    error "no scan twin for [$plain getName]"
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  [$flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  dict incr swapped [$twin getName]
}
global_connect

# Report
set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
set report [open $::env(REPORTS_DIR)/4_scan.rpt w]
dict for {master count} $swapped {
  puts $report [format "%-24s %6d" $master $count]
}
puts $report "plain flops left: $remaining"
puts $report "scan_en loads: [llength [$scan_enable getITerms]]"
close $report
puts [exec cat $::env(REPORTS_DIR)/4_scan.rpt]
if {$remaining > 0} {
  error "$remaining flops without a scan twin"
}

write_db $::env(BUILD_DIR)/4_scan.odb
write_def $::env(BUILD_DIR)/4_scan.def
