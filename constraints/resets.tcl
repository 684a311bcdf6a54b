# Reset pins
# smp_rst_n is asynchronous and reaches only the first stages of two-flop synchronizers, one in each domain
# whose state it clears. Its paths are bounded by one sample clock period, the shortest of the three, to keep
# those flops near the pin.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports smp_rst_n]
# no clock launches the pin, so it has no hold relation to any register
set_false_path -hold -from [get_ports smp_rst_n]

# rd_rst_n reaches only its synchronizers in rd_clk and smp_clk, and takes the same bound as smp_rst_n.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports rd_rst_n]
# no clock launches the pin, so it has no hold relation to any register
set_false_path -hold -from [get_ports rd_rst_n]

# cfg_rst_n reaches only its synchronizers in cfg_clk and smp_clk, and takes the same bound as smp_rst_n.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# no clock launches the pin, so it has no hold relation to any register
set_false_path -hold -from [get_ports cfg_rst_n]
