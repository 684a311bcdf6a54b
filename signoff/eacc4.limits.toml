# Mauchline-EACC, four-lane derivative (LANES = 4): the specification's limits
# The clocks, modes, port budgets, corners, power grid, layers and the bench's
# throughput and latency are those of the eight-lane block at 1.5 GHz. The
# lane count, the cell estimate and the outline differ.

kind = "block"
kit = "asap7"
# twice the planned 75,000 placed cells at four lanes (the eight-lane block's
# first synthesis counted 13% fewer cells at four lanes, 65,520 against 75,298)
cells = 150000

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
period_ns = 0.6667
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

[[timing.port]]
name = ["smp_*", "dec_*"]
modes = ["func"]
input_ns = [0.0, 0.433]
output_ns = [0.0, 0.433]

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

# Outline. The derivative's outline joins these limits as a goal on
# die_area_um2 once its netlist has been counted and its floorplan derived at
# 62% starting utilization and 3:2. The same 27 SRAMs with about 13% less
# standard-cell area than the eight-lane block's 11,961 um2 give a core of
# about 29,400 um2 and a die of about 31,300 um2 (the eight-lane die is 33,966 um2).
