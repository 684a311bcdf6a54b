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
