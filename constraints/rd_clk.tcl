# Readout port
set rd_inputs [get_ports rd_ready]
set rd_outputs [get_ports {rd_data[*] rd_valid rd_last}]
set rd_outside [at_mean_arrival rd_clk]
set_input_delay {*}$rd_outside -max $rd_port_delay $rd_inputs
set_input_delay {*}$rd_outside -min 0 $rd_inputs
set_output_delay {*}$rd_outside -max $rd_port_delay $rd_outputs
set_output_delay {*}$rd_outside -min 0 $rd_outputs
