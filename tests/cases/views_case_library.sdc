# views_case constraints, mode func, corner FF
set_units -time ps -capacitance fF
current_design views_case
create_clock -name clk -period 200 [get_ports {clk}]
set_clock_uncertainty -setup 10 clk
set_clock_uncertainty -hold 5 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 60 -clock [get_clocks {clk}] -max -reference_pin [get_pins {launch/CLK}] [get_ports {d}]
set_input_delay 40 -clock [get_clocks {clk}] -min -reference_pin [get_pins {launch/CLK}] [get_ports {d}]
set_output_delay 60 -clock [get_clocks {clk}] -max -reference_pin [get_pins {launch/CLK}] [get_ports {q}]
set_output_delay 0 -clock [get_clocks {clk}] -min -reference_pin [get_pins {launch/CLK}] [get_ports {q}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_220122 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {clk d}]
set_load -pin_load 4 [get_ports {q}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
