# eacc constraints for synthesis, placement, clock tree and routing
# One database signs off at both speed grades. The layout is built at the faster one, the 56 GS/s grade
# (smp_clk 571.4 ps), whose budgets are the tighter in every setup check; hold checks do not depend on the
# period, since every smp_clk path starts and ends on the same edge.
set sdc_dir [file dirname [info script]]
set smp_period 571.4
set smp_port_budget [expr {round(0.65 * $smp_period)}]

# Clocks
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
create_clock -name rd_clk -period 1000 [get_ports rd_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [get_clocks smp_clk]
set_clock_uncertainty -setup 30 [get_clocks rd_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {smp_clk rd_clk cfg_clk}]

source $sdc_dir/boundary.tcl

# Port budgets
source /opt/signoff/sdc.tcl
set smp_port_delay $smp_port_budget
set rd_port_delay 450
set cfg_port_delay 5000
source $sdc_dir/smp_clk.tcl
source $sdc_dir/rd_clk.tcl
source $sdc_dir/cfg_clk.tcl

# Scan data ports carry data only in shift. Here they keep the shift budget of half their chain clock's
# period, so the chain ends stay timed and get hold repair with the rest.
set smp_scan_delay [expr {round($smp_period / 2.0)}]
set rd_scan_delay 500
set cfg_scan_delay 5000
source $sdc_dir/scan.tcl

# Scan enable
# scan_en is left free here. Held at 1 it would stop every gated clock in the timer, because a clock gate
# whose test enable is 1 passes no edge there, and held at 0 it would leave its own tree to the test enables
# untimed. Both sign-off modes hold it constant, so the flow only bounds that tree to half a shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
# hold from scan_en is never checked at sign-off, where the port is a constant in both modes
set_false_path -hold -from [get_ports scan_en]

source $sdc_dir/resets.tcl
source $sdc_dir/crossings.tcl
