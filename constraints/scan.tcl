# Scan ports
# Chains never cross clocks. scan_in[0] to scan_in[5] and their outputs belong to the six smp_clk chains,
# bit 6 to the rd_clk chain and bit 7 to the cfg_clk chain, so each pin is timed against its own chain's clock.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$smp_outside -max $smp_scan_delay $scan_inputs
set_input_delay {*}$smp_outside -min 0 $scan_inputs
set_output_delay {*}$smp_outside -max $smp_scan_delay $scan_outputs
set_output_delay {*}$smp_outside -min 0 $scan_outputs

set_input_delay {*}$rd_outside -max $rd_scan_delay [get_ports {scan_in[6]}]
set_input_delay {*}$rd_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$rd_outside -max $rd_scan_delay [get_ports {scan_out[6]}]
set_output_delay {*}$rd_outside -min 0 [get_ports {scan_out[6]}]

set_input_delay {*}$cfg_outside -max $cfg_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max $cfg_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]
