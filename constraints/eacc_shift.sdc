# eacc scan shift mode, one mode for both speed grades
set sdc_dir [file dirname [info script]]
# The resets and crossings are bounded by one functional sample clock period (resets.tcl, crossings.tcl).
# Both grades share this mode, so it takes the faster grade's period, 571.4 ps.
set smp_period 571.4

# Clocks
# The tester drives all three clock ports at 100 MHz in shift.
create_clock -name smp_clk -period 10000 [get_ports smp_clk]
create_clock -name rd_clk -period 10000 [get_ports rd_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks {smp_clk rd_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {smp_clk rd_clk cfg_clk}]

# Shift holds scan_en at 1, which opens every clock gate and selects the scan input of every scan flop.
# The port still gets its input delay below as a budget, but as a constant it starts no path.
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/boundary.tcl

# Port budgets
source /opt/signoff/sdc.tcl
set smp_port_delay 5000
set rd_port_delay 5000
set cfg_port_delay 5000
source $sdc_dir/smp_clk.tcl
source $sdc_dir/rd_clk.tcl
source $sdc_dir/cfg_clk.tcl

set smp_scan_delay 5000
set rd_scan_delay 5000
set cfg_scan_delay 5000
source $sdc_dir/scan.tcl

# Scan enable
set_input_delay {*}$smp_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$smp_outside -min 0 [get_ports scan_en]

source $sdc_dir/resets.tcl
source $sdc_dir/crossings.tcl
