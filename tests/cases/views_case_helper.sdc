# views_case constraints, mode func, corner SS, with the port budgets left to a helper
set_units -time ps -capacitance fF
current_design views_case
create_clock -name clk -period 200 [get_ports {clk}]
set_clock_uncertainty -setup 10 clk
set_clock_uncertainty -hold 5 clk
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 60 [get_ports {d}]
set_input_delay {*}$outside -min 40 [get_ports {d}]
set_output_delay {*}$outside -max 60 [get_ports {q}]
set_output_delay {*}$outside -min 0 [get_ports {q}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {clk d}]
set_load -pin_load 4 [get_ports {q}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
