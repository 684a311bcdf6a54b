# Mauchline-EACC, 56 GS/s speed grade: the specification's limits
# smp_clk runs at the ADC rate of 56 GS/s / 32 = 1.75 GHz. rd_clk, cfg_clk,
# scan shift, the corners, the power grid, the layers, the outline and the
# bench's throughput and latency (in cycles) are those of the 1.5 GHz grade.

kind = "block"
kit = "asap7"
# twice the planned 85,000 placed cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# IR drop is a target at the slow corner. The specification assumes 3 mW for
# each SRAM. Sign-off adds macro_mw to the power that the SRAM view itself draws
# at the workload, which is already above 3 mW for an SRAM clocked every cycle,
# so no macro_mw is set: the analysis draws each SRAM at its view's own power,
# at least as much as the specification assumes.
corner = "SS"

# Clocks, functional mode

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 0.5714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Clocks, scan shift at 100 MHz

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port drivers and loads, every mode

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Port budgets, functional mode, from the mean clock arrival
# The neighbors take 65% of the smp_clk period at either grade (433 ps at
# 666.7 ps); at 571.4 ps that is 371 ps, against their clock at 340 ps.

[[timing.port]]
name = ["smp_*", "dec_*"]
modes = ["func"]
input_ns = [0.0, 0.371]
output_ns = [0.0, 0.371]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Port budgets, scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput and latency from the testbench's workload run

[[goal]]
figure = "bench_lane_points_per_cycle"
min = 1.0

[[goal]]
figure = "bench_decided_ui_fraction"
min = 1.0

[[goal]]
figure = "bench_decision_latency_cycles"
max = 4

[[goal]]
figure = "bench_threshold_latency_cycles"
max = 7

# Outline, set at the RTL freeze: the frozen netlist's 11,961 um2 of cells,
# 267 um2 of taps and 7,584 um2 of SRAMs at 62% starting utilization give a
# 31,955 um2 core at 3:2; with the row and track grid, six-high SRAM columns
# and the core-to-die margins, the die is at most 34,000 um2.

[[goal]]
figure = "die_area_um2"
max = 34000
