# Kit views at the slow corner, read by every layout step
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Every flavour is read, because the constraints name RVT port drivers and the clock gate wrapper places
# the RVT ICG; only the flavours of ASAP7_USE_VT are used for new cells.
set all_vts {LVT RVT SLVT}
set vt_tags {}
foreach vt $all_vts {
  lappend vt_tags [string range $vt 0 end-2]
}

proc read_kit_lefs {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
}

foreach vt $all_vts {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Same exclusions as synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
foreach vt $all_vts {
  if {$vt ni $::env(ASAP7_USE_VT)} {
    set_dont_use "*_ASAP7_75t_[string range $vt 0 end-2]"
  }
}

set primary_tag [string range [lindex $::env(ASAP7_USE_VT) 0] 0 end-2]
set thread_count $::env(NUM_CORES)
set_thread_count $thread_count
