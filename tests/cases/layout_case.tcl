# Small routed layouts for the layout check's cases: one good, and one for each fault of the database
source flow/corners.tcl
set out_dir $::env(CASE_DIR)
file mkdir $out_dir
read_kit_lefs
read_verilog tests/cases/layout_case.v
link_design layout_case

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# The SRAM's write data from the last delay cell, its read data into the capture flop
proc join_pins {name pins} {
  global block
  set net [odb::dbNet_create $block $name]
  foreach {inst term} $pins {
    [[$block findInst $inst] findITerm $term] connect $net
  }
}
join_pins pad_4 {hold_macro_3 Y u_sram wdata_in[0]}
join_pins read_0 {u_sram rdata_out[0] capture D}

# Floorplan
initialize_floorplan -site asap7sc7p5t -die_area {0 0 30.24 43.2} -core_area {2.16 2.16 28.08 41.04}
source $platform/openRoad/make_tracks.tcl
# west edge 32 nm past a multiple of 48 nm, where the router reaches the SRAM pins
place_macro -macro_name u_sram -orientation R0 -exact -location {17.984 4.32}
[$block findInst u_sram] setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# Power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# A region with one spare group: a tie cell, a gate under dont_touch and a clocked scan flop
set west [odb::dbRegion_create $block WEST]
odb::dbBox_create $west [um 2.16] [um 2.16] [um 12.0] [um 41.04]
set tie_net [odb::dbNet_create $block spare_WEST_00_low]
foreach {name master} {spare_WEST_00_tie TIELOx1 spare_WEST_00_nand2x1_0 NAND2x1 spare_WEST_00_sdfhx1_0 SDFHx1} {
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] $name]
  $west addInst $inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      $iterm connect [$block findNet clk]
    } elseif {[$iterm isInputSignal] || $pin eq "L"} {
      $iterm connect $tie_net
    }
  }
  if {$master ne "SDFHx1"} {
    $inst setDoNotTouch 1
  }
}
$tie_net setDoNotTouch 1

# Placement and routing
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -density 0.3 -skip_io
detailed_placement
global_route
detailed_route
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
write_db $out_dir/good.odb

# A spare gate that lost dont_touch, then a layout whose region has no spare cells
set gate [$block findInst spare_WEST_00_nand2x1_0]
$gate setDoNotTouch 0
write_db $out_dir/touchable.odb
$gate setDoNotTouch 1
foreach name {spare_WEST_00_tie spare_WEST_00_nand2x1_0 spare_WEST_00_sdfhx1_0} {
  [$block findInst $name] rename [string map {spare_ kept_} $name]
}
write_db $out_dir/nospare.odb
foreach name {kept_WEST_00_tie kept_WEST_00_nand2x1_0 kept_WEST_00_sdfhx1_0} {
  [$block findInst $name] rename [string map {kept_ spare_} $name]
}

# Macro turned and no longer fixed
set sram [$block findInst u_sram]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation $x $y
write_db $out_dir/macro.odb
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# A supply pin off its net
set supply [[$block findInst synced] findITerm VDD]
$supply disconnect
write_db $out_dir/supply.odb
$supply connect [$block findNet VDD]

# A net without its wire
odb::dbWire_destroy [[$block findNet stage_n] getWire]
write_db $out_dir/unrouted.odb

# A routed cell moved off its wires, which the extractor refuses
set moved [$block findInst capture]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [um 2.16]}] $y
write_db $out_dir/moved.odb
