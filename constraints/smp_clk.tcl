# Sample and decision ports
set smp_inputs [get_ports {smp_data[*] smp_phase[*] smp_acc}]
set smp_outputs [get_ports {dec_data[*] dec_valid[*]}]
set smp_outside [at_mean_arrival smp_clk]
set_input_delay {*}$smp_outside -max $smp_port_delay $smp_inputs
set_input_delay {*}$smp_outside -min 0 $smp_inputs
set_output_delay {*}$smp_outside -max $smp_port_delay $smp_outputs
set_output_delay {*}$smp_outside -min 0 $smp_outputs
