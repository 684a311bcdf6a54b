include = "signoff/eacc.limits.toml"
design = "design.json"

[files]
synth = "build/eacc/1_synth.v"
def = "build/eacc/final.def"
gds = "build/eacc/eacc.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/eacc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eacc_shift.sdc"]

# SRAM

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched during placement; the RTL ties scan_out low"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["smp_rst_n", "rd_rst_n", "cfg_rst_n"]
reason = "reset pins, asynchronous, each sampled by a two-flop synchronizer in every domain whose state it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.xfer_req"]
reason = "request of the register transfer, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_link.xfer_ack", "u_control.status_running", "u_control.status_clearing", "u_control.status_reading", "u_control.status_ready"]
reason = "acknowledge of the register transfer and STATUS bits, levels that the sample domain holds for many cfg_clk cycles"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.chan_en", "u_regfile.ui_step", "u_regfile.ui_length", "u_regfile.loop_gain", "u_regfile.plane_map", "u_regfile.level_init", "u_regfile.clear_value", "u_regfile.command"]
reason = "register copies, held by the register file while its request is up and captured on the synchronized request's rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, one bit changing per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Scan ports in functional mode
# The specification budgets the scan ports only in shift. In func the chains are idle (scan_en held at 0),
# and the constraints give each scan port half its chain clock's period (constraints/scan.tcl).

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in[6]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Supply feed points
# Bumps feed every other M9 strap, 28.8 um apart along x and y, the pitch that the plan derives from the
# current at SS (section Power); feeding every strap end would understate the drop.

[power]
sources.VDD = [["M9", 6.76, 14.4], ["M9", 6.76, 43.2], ["M9", 6.76, 72.0], ["M9", 6.76, 100.8], ["M9", 6.76, 129.6], ["M9", 6.76, 158.4], ["M9", 6.76, 187.2], ["M9", 35.56, 14.4], ["M9", 35.56, 43.2], ["M9", 35.56, 72.0], ["M9", 35.56, 100.8], ["M9", 35.56, 129.6], ["M9", 35.56, 158.4], ["M9", 35.56, 187.2], ["M9", 64.36, 14.4], ["M9", 64.36, 43.2], ["M9", 64.36, 72.0], ["M9", 64.36, 100.8], ["M9", 64.36, 129.6], ["M9", 64.36, 158.4], ["M9", 64.36, 187.2], ["M9", 93.16, 14.4], ["M9", 93.16, 43.2], ["M9", 93.16, 72.0], ["M9", 93.16, 100.8], ["M9", 93.16, 129.6], ["M9", 93.16, 158.4], ["M9", 93.16, 187.2], ["M9", 121.96, 14.4], ["M9", 121.96, 43.2], ["M9", 121.96, 72.0], ["M9", 121.96, 100.8], ["M9", 121.96, 129.6], ["M9", 121.96, 158.4], ["M9", 121.96, 187.2]]
sources.VSS = [["M9", 4.16, 14.4], ["M9", 4.16, 43.2], ["M9", 4.16, 72.0], ["M9", 4.16, 100.8], ["M9", 4.16, 129.6], ["M9", 4.16, 158.4], ["M9", 4.16, 187.2], ["M9", 32.96, 14.4], ["M9", 32.96, 43.2], ["M9", 32.96, 72.0], ["M9", 32.96, 100.8], ["M9", 32.96, 129.6], ["M9", 32.96, 158.4], ["M9", 32.96, 187.2], ["M9", 61.76, 14.4], ["M9", 61.76, 43.2], ["M9", 61.76, 72.0], ["M9", 61.76, 100.8], ["M9", 61.76, 129.6], ["M9", 61.76, 158.4], ["M9", 61.76, 187.2], ["M9", 90.56, 14.4], ["M9", 90.56, 43.2], ["M9", 90.56, 72.0], ["M9", 90.56, 100.8], ["M9", 90.56, 129.6], ["M9", 90.56, 158.4], ["M9", 90.56, 187.2], ["M9", 119.36, 14.4], ["M9", 119.36, 43.2], ["M9", 119.36, 72.0], ["M9", 119.36, 100.8], ["M9", 119.36, 129.6], ["M9", 119.36, 158.4], ["M9", 119.36, 187.2], ["M9", 148.16, 14.4], ["M9", 148.16, 43.2], ["M9", 148.16, 72.0], ["M9", 148.16, 100.8], ["M9", 148.16, 129.6], ["M9", 148.16, 158.4], ["M9", 148.16, 187.2]]

# Coverage

[[coverage.exclude]]
module = "eacc_control"
text = ["default: begin"]
reason = "the state register holds one of six codes of three bits, and no input leads to the two unused codes"
