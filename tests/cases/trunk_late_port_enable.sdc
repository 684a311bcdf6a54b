# Functional constraints with no time at all for the enable of one port gate
source constraints/eacc_func.sdc
set_max_delay 0 -to [get_pins u_hist.u_level.u_sram.u_read_gate.u_icg/ENA]
