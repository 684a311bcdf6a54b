# Crossings between the asynchronous clocks
# Every path between two of the three clocks ends in a two-flop synchronizer or in a register enabled by a
# synchronized qualifier. Each direction is bounded by one sample clock period, the fastest clock, with clock
# latency left out. That keeps the bits of a Gray pointer within one period of each other and lands held data
# well ahead of its qualifier, which takes at least two destination cycles.

# FIFO words and write pointer into the rd_clk domain
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks rd_clk]
# the capture edge is unrelated to the launch edge, so a hold check has no meaning
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks rd_clk]

# FIFO read pointer into the smp_clk domain
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks smp_clk]
# the capture edge is unrelated to the launch edge, so a hold check has no meaning
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks smp_clk]

# register copies and the transfer request into the smp_clk domain
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks smp_clk]
# the capture edge is unrelated to the launch edge, so a hold check has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks smp_clk]

# transfer acknowledge and STATUS bits into the cfg_clk domain
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks cfg_clk]
# the capture edge is unrelated to the launch edge, so a hold check has no meaning
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks cfg_clk]
