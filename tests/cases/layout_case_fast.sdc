# Constraints of the small layout at a period that no path meets
create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk -max 45 [get_ports d]
set_input_delay -clock clk -min 40 [get_ports d]
set_output_delay -clock clk -max 5 [get_ports {q q_sync}]
set_output_delay -clock clk -min 0 [get_ports {q q_sync}]

# The reset pin has no input delay and is bounded like the design's reset pins
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SRAM inputs left open, all but one data bit
set_case_analysis 0 [get_pins {u_sram/raddr_in* u_sram/waddr_in* u_sram/ren_in u_sram/wen_in u_sram/wmask_in*}]
for {set bit 1} {$bit < 64} {incr bit} {
  set_case_analysis 0 [get_pins "u_sram/wdata_in\[$bit\]"]
}
