# eacc functional mode
set sdc_dir [file dirname [info script]]

# Clocks
create_clock -name smp_clk -period 666.7 [get_ports smp_clk]
create_clock -name rd_clk -period 1000 [get_ports rd_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [get_clocks smp_clk]
set_clock_uncertainty -setup 30 [get_clocks rd_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {smp_clk rd_clk cfg_clk}]

# Functional operation holds scan_en at 0, which selects the data input of every scan flop and leaves each
# clock gate to its own enable. As a constant it starts no path, so the port gets no input delay here.
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/boundary.tcl

# Port budgets
source /opt/signoff/sdc.tcl
set smp_port_delay 433
set rd_port_delay 450
set cfg_port_delay 5000
source $sdc_dir/smp_clk.tcl
source $sdc_dir/rd_clk.tcl
source $sdc_dir/cfg_clk.tcl

# Scan data ports carry data only in shift. Here they keep the shift budget of half their chain clock's
# period, so the chain ends stay timed and get hold repair with the rest.
set smp_scan_delay 333
set rd_scan_delay 500
set cfg_scan_delay 5000
source $sdc_dir/scan.tcl

source $sdc_dir/resets.tcl
source $sdc_dir/crossings.tcl
