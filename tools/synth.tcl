# Synthesis of eacc at the slow corner
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Cell libraries, macros last
# Every threshold flavour is read, because the constraints name RVT port drivers and the clock gate
# wrapper places the RVT ICG, but only those of SYNTH_VT are mapped to.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Every register must have a scan twin (SDFH), so only the QN flops of the H family are used.
# The clock gates that the RTL places behind its wrappers stay free: ICGx1 for the regional gates, ICGx5
# for the SRAM port gates and ICGx8DC for the bank stage gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* SDF* DHL* DLL*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
foreach vt {LVT RVT SLVT} {
  if {$vt ni $::env(SYNTH_VT)} {
    set_dont_use "*_ASAP7_75t_[string range $vt 0 end-2]"
  }
}
unset_dont_use ICGx1_ASAP7_75t_R
unset_dont_use ICGx5_ASAP7_75t_SL
unset_dont_use ICGx8DC_ASAP7_75t_SL

# Registers as written, for the register check of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders but every cell keeps its unit's path in its name, which the
# floorplan uses to put each unit into its region.
set_keep_hierarchy -all -across

read_rtl -top eacc -parameter LANES=$::env(LANES) {*}$::env(SYNTH_SOURCES)
link_design eacc
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The revision's tie cells stay as placed, one a bit, so that no constant reaches the ID read logic
set_dont_touch [get_cells -hier *u_revision*]

synthesize -effort medium -stages $out_dir/stages
write_netlist -flat -paths $::env(SYNTH_NETLIST)

report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
report_checks -path_count 1
