# Layout settings of eacc, by stage

# Design and kit
export DESIGN_NAME = eacc
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LANES ?= 8
export LANES
export ASAP7_USE_VT = LVT SLVT
export NUM_CORES = 8

# Speed grades
# One routed database signs off at both grades, each with its own functional constraints and sign-off
# configuration, and shift is one mode for both. A grade's sign-off run, timing views and trunk report take
# the name of its configuration (eacc, eacc_56g), so the 1.5 GHz grade keeps the names of earlier releases.
# GRADE picks the grade of make check-views and make trunk-report.
GRADES = 1500 56g
GRADE ?= 1500
GRADE_TITLE_1500 = 1.5 GHz
GRADE_TITLE_56g = 56 GS/s
FUNC_SDC_1500 = constraints/eacc_func.sdc
FUNC_SDC_56g = constraints/eacc_56g_func.sdc
SIGNOFF_CONFIG_1500 = signoff/eacc.toml
SIGNOFF_CONFIG_56g = signoff/eacc_56g.toml
SHIFT_SDC = constraints/eacc_shift.sdc

# Floorplan
export CORE_UTILIZATION = 62
# The respin keeps release 1.1's core, so that the die stays 151.2 x 224.64 um under the chip's bumps and
# pins. Sized at 62%, the core would have shrunk the die to 149.04 x 220.32 um, since the stage gates of
# release 1.3, then in every bank, took about 7,600 cells out.
export CORE_OUTLINE = 146.88 220.32
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_CHANNEL_WIDTH = 1.08
export TAP_DISTANCE = 25
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Power grid
export PDN_STRAP_PITCH = 5.4
export PDN_TOP_PITCH = 7.2

# Placement
export PLACE_DENSITY = 0.70
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_SEED = 1

# Spare groups
# About 1.5% of each area's logic cells, in groups of 17 cells and a tie cell (LVT). The kit has no MUX2,
# so AO22 stands in for it. The flops are the block's scan flop, SDFHx1, with D, SI and SE tied low and off
# the chains: the kit's layout of DFFHQNx1 breaks V1.S.4 on its own.
export SPARE_SHARE = 1.5
export SPARE_CELLS = INVx2:2 BUFx4:2 NAND2x1:2 NOR2x1:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 XOR2x1:1 \
  XNOR2x1:1 AO22x1:1 SDFHx1:2
export SPARE_TIE = TIELOx1
# Groups per area as release 1.1 placed them, since the bank stage gates took multiplexers out of the lanes
# (about 7,000 with gates in every bank) and the share alone would now give them fewer
export SPARE_GROUPS = FRONT 10 CLASS 10 REGPORT 1 CONTROL 1 HIST 2 LANE0 4 LANE1 4 LANE2 4 LANE3 4 LANE4 4 \
  LANE5 4 LANE6 4 LANE7 4 READ 5
# The register file's groups stand in the CONTROL region under an area name of their own
SPARE_SPLIT = REGPORT=CONTROL

# Scan chains
export SCAN_SMP_CHAINS = 6
export SCAN_BAND = 2.16

# Clock tree
# Clock wires are estimated as M5, where the tree is to be routed. Clock cells are SLVT, which took the
# slowest regional tree from 380 to 349 ps before balance.
export CTS_WIRE_LAYER = M5
export CTS_VT = SL
export CTS_INSERTION = 340
export CTS_TRUNK_CELL = BUFx16f
export CTS_ROOT_CELL = BUFx12f
export CTS_BRANCH_DRIVER_CELL = BUFx6f
export CTS_TAP_CELL = BUFx16f
export CTS_TAP_CELLS = BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export CTS_TAP_SPAN = 45
# The port registers stand in one column along the west edge and get taps and leaves of their own, a tap
# every 30 um, so that their arrivals stay within a few ps of the target instead of spreading with FRONT.
export CTS_PORT_BUSES = smp_data smp_phase smp_acc dec_data dec_valid
export CTS_PORT_TAP_SPAN = 30
export CTS_PORT_LEAF_CELL = BUFx6f
export CTS_BUFFERS = BUFx4 BUFx6f BUFx8 BUFx12f
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 15
export CTS_BUFFER_DISTANCE = 50
export CTS_DELAY_CELL = BUFx4
export CTS_TRIM_CELLS = BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f
export CTS_STAGE_DELAY = 20
export CTS_BALANCE_TOLERANCE = 3
# Each SRAM's buffer drives only its two port gates, which drive the macro's clock pins, so small sizes
# serve and give the aim a wider range.
export CTS_MACRO_CELL = BUFx4
export CTS_MACRO_CELLS = BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8
export CTS_MACRO_LEAD = 5
export CTS_MACRO_REACH = 60
# The hook buffer stands west of the macro's clock pins and its two port gates between, so the first guess
# of the hook's delay to the pins counts the gate too.
export CTS_MACRO_HOOK_DELAY = 75
export CTS_MACRO_HOOK_SPAN = 4.0
export CTS_PORT_GATE_SPAN = 2.0
# A stage gate (ICGx8DC) drives its registers directly, or through BUFx6f leaves of 24 where they spread
# over more than 30 um, and hangs on a tree net within 40 um, with a first guess of 40 ps from that net to
# its registers. The banks of plane 0 and the level bank have no stage gates, and their stage registers
# are sinks of their region's tree like the rest of the bank.
export CTS_STAGE_LEAF_SIZE = 24
export CTS_STAGE_LEAF_SPAN = 30
export CTS_STAGE_LEAF_CELL = BUFx6f
export CTS_STAGE_GATE_DELAY = 40
export CTS_STAGE_REACH = 40

# Hold
# Delay cells pad the macro inputs only; their delays are at FF (ps).
export HOLD_MARGIN = 5
export HOLD_PAD_CELLS = HB1xp67 HB2xp67 HB3xp67 HB4xp67
export HOLD_PAD_DELAYS = 14 19 25 31
export HOLD_PAD_FANOUT = 4
export HOLD_PAD_DRIVER = BUFx4
# The sample inputs take the same delay cells at their port registers, which give these delays into a
# register's D pin at FF (ps), and keep 10 ps of setup at SS. Each input's hold margin grows by the guard for
# every um from its pin to its register (ps per um, SS and FF). Padded to the plain margin, the inputs lost
# up to 0.21 ps per um at SS and 0.18 at FF from this stage's estimate to the routed wires.
export HOLD_INPUT_PORTS = smp_data smp_phase smp_acc
export HOLD_INPUT_DELAYS = 11 18 26 33
export HOLD_INPUT_SETUP_MARGIN = 10
export HOLD_INPUT_GUARD = 0.22 0.2

# Routing
# Every overflow edge of the congestion maps lay at the SRAM columns or in the readout strip. Over the
# macros M6 is the only horizontal layer, and the pin-side channels and the gaps between north and south
# macros pinch M2 and M4. The readout strip, 8.5 um wide, runs out of vertical tracks where its traffic
# crosses mid-height. So every layer keeps most of its capacity. M3 first kept 0.15 as reserve for pin
# access, but with the readout strip widened the last overflow (one track on two edges) sat on vertical
# tracks at the mouth of the gap in lane column 0, where the clock taps of four regions meet. With M3 at
# 0.10 the full edge moved a few um west, at capacity, so every vertical layer now keeps 0.05 in reserve,
# as M2 does.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.05 M3 0.05 M4 0.0 M5 0.05 M6 0.0 M7 0.05
# Gcell edges that global routing may leave one track over, for the detailed router to resolve
export ROUTE_OVERFLOW_EDGES = 2
export ROUTE_REPAIR_TIMING = 1
export ROUTE_HOLD_MARGIN = 5
export DETAILED_ROUTE_END_ITER = 64
export DETAILED_ROUTE_TIME_LIMIT = 3600
export FILL_CELLS = $(foreach tag,L SL R,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# ECO
# The ECO times SS, TT and FF on extracted wires and keeps a little slack in hand against the sign-off's own
# extraction (ps).
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_MARGIN = 5
# Slew margin of the ECO's design repair against the Liberty limit (percent)
export ECO_SLEW_MARGIN = 5
# Sample inputs with more hold at FF than the target and margin give back delay cells down to the target
# at every corner (ps). Cells on those paths may take these sizes, no wider than they stand. At the 56 GS/s
# grade an input's setup at SS and hold at FF add up to only 16 to 26 ps at sign-off, and the inputs with
# the least setup (+1.6 ps) held 15 to 17 ps at FF there, 2 to 3 ps over the ECO's own timing with a target
# of 13. So the target is the ECO's hold margin itself, although the routes of trimmed nets can take up to
# 2.6 ps from it at SS.
export ECO_INPUT_PORTS = smp_data smp_phase smp_acc
export ECO_INPUT_HOLD_TARGET = 10
export ECO_INPUT_HOLD_MARGIN = 2
export ECO_INPUT_CELLS = BUFx2 BUFx3 BUFx4

# Leakage recovery
# Cells off the clock network step up from SLVT to LVT to RVT where setup and hold keep their margins in both
# modes at SS, TT and FF. RVT stays out of ASAP7_USE_VT, so that no earlier stage places it. A batch takes a
# share of the candidates left, at least VT_SWAP_BATCH cells, and a cell is tried only with
# VT_SWAP_SLACK_FLOOR over the setup margin (ps). The setup margin is release 1.2's setup slack at sign-off,
# so that no path gives setup margin to leakage that it had before; the ECO's own 5 ps took sign-off's
# setup from +10.1 to +3.6 ps on a trial.
export VT_SWAP_SETUP_MARGIN = 15
export VT_SWAP_LADDER = SL L R
export VT_SWAP_PASSES = 2
export VT_SWAP_BATCH = 500
export VT_SWAP_BATCH_SHARE = 0.25
export VT_SWAP_SLACK_FLOOR = 2
export VT_SWAP_ROUNDS = 10
# Loss allowed to an end below its margin or its slack before the stage, in all batches together, and to an
# end already short of that in one batch (ps)
export VT_SWAP_TOLERANCE = 0.2
export VT_SWAP_BATCH_DRIFT = 0.005
# A port path may lose this much (ps) with no swapped cell on or near it: the register nearest the mean
# clock arrival, which its budget refers to, moves with the clock loads of swapped flops (about 0.3 ps
# at the 56 GS/s grade, where the decision outputs sit under the setup margin).
export VT_SWAP_PORT_DRIFT = 0.5
# The stage times the functional mode at the 56 GS/s grade alone. Its shorter period leaves no setup check
# more slack than at 1.5 GHz, and hold does not depend on the period, so a swap that keeps its margins at
# 56 GS/s keeps them at 1.5 GHz too.
VT_FUNC_SDC = $(FUNC_SDC_56g)

# GDS
# The SRAM has no layout in the kit and is streamed as its LEF pins
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_TAGS = L R SL
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(GDS_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELL_FILES = $(foreach tag,$(GDS_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ABSTRACTS = ^fakeregfile_128x64$$

# Hand-off views
# The router's own extraction read 8% more wire capacitance than sign-off's and took fast-corner hold 6 ps
# away from it, so the views' SPEF comes from OpenROAD's extraction, which sign-off runs. The check of the
# views times them in OpenROAD's sta, one mode and corner a session with that corner's own SDC, against a
# sign-off run. Its tolerance (ps) covers the port budgets, because the router's session and sign-off can
# pick different smp_clk registers whose clock arrivals, midway between early and late, lie within 0.02 ps
# of each other, while their late arrivals lay up to 0.9 ps apart on release 1.3's layout.
VIEW_RELEASE = 1.4
VIEW_CORNERS = SS TT FF
VIEW_EXTRACTOR = openroad
VIEW_TIMER = sta
VIEW_SLACK_TOLERANCE = 2
PICTURE_WIDTH = 600
PICTURE_PLACEMENT_WIDTH = 1200
PICTURE_MAX_BYTES = 307200

