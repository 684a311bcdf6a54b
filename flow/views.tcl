# Hand-off views of eacc
# One session for each step, because a timing view written with several corners loaded takes the slow
# corner's clock-to-output into the fast one.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
file mkdir $views

# Libraries of the step's corner
# The functional and shift steps time nothing, so they read the slow corner.
set corner [expr {$step in {func shift} ? "SS" : $step}]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view only, used at every corner
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(BUILD_DIR)/9_eco.odb
set_thread_count $::env(NUM_CORES)

switch $step {
  func {
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views/$::env(DESIGN_NAME)_func.sdc

    # Constraints of the timing views
    # The port drivers go, because the top's own cells drive these ports and a driver here would be
    # counted into every arc of the model.
    set source [open $views/$::env(DESIGN_NAME)_func.sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength [split $text \n]]} {
      error "no set_driving_cell line in $views/$::env(DESIGN_NAME)_func.sdc"
    }
    set model [open $views/$::env(DESIGN_NAME)_model.sdc w]
    puts $model [join $kept \n]
    close $model

    # Abstract and netlist
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog $views/$::env(DESIGN_NAME).v

    # Parasitics
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$::env(DESIGN_NAME).spef
  }
  shift {
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $views/$::env(DESIGN_NAME)_shift.sdc
  }
  default {
    read_sdc $views/$::env(DESIGN_NAME)_model.sdc
    read_spef $views/$::env(DESIGN_NAME).spef
    write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
    report_checks -path_delay max -group_path_count 1 > $views/$::env(DESIGN_NAME)_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 1 > $views/$::env(DESIGN_NAME)_${corner}_hold.rpt
  }
}
