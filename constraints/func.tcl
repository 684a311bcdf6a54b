# eacc functional mode: the body shared by both speed grades
# The including file sets smp_period (ps), the grade's sample clock period. Every figure that follows the
# period comes from it: the sample and decision port budgets (65% of the period, as the specification's
# limits give them at either grade), the scan ports' budget in this mode (half the period), and the bound on
# the resets and crossings (one period, in resets.tcl and crossings.tcl).
if {![info exists smp_period]} {
  error "constraints/func.tcl: set smp_period (ps) for the speed grade before sourcing it"
}
set smp_port_budget [expr {round(0.65 * $smp_period)}]

# Clocks
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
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

source $sdc_dir/resets.tcl
source $sdc_dir/crossings.tcl
