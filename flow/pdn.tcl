# Power grid of eacc
source flow/libraries.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 under every row, straps on M5 to M7 over the logic, and M8 and M9 above them. The block
# is fed on its M9 straps, which are the supply pins. M5 stands at half the M6 pitch, because the rows
# beside a macro edge reach M6 only through M5, and clusters of clock buffers sit there. The M8 and M9
# pairs are centered on the bump columns and rows of the plan's bump array (section Power), so that
# every bump pad lands on the same straps of its own rail.
set strap_pitch $::env(PDN_STRAP_PITCH)
set top_pitch $::env(PDN_TOP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $top_pitch -offset 0.86
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $top_pitch -offset 0.14
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The SRAMs have their supplies as M4 bars across the whole macro. Dense M5 straps over each macro pick
# them up and join the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M8 and M9 carry no resistance in the kit's technology view, which stops any drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(BUILD_DIR)/3_pdn.odb
write_def $::env(BUILD_DIR)/3_pdn.def
