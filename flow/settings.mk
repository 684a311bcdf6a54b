# Layout settings of eacc, by stage

# Design and kit
export DESIGN_NAME = eacc
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LANES ?= 8
export LANES
export ASAP7_USE_VT = LVT SLVT
export NUM_CORES = 8

# Floorplan
export CORE_UTILIZATION = 62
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
export PDN_TOP_PITCH = 14.4

# Placement
export PLACE_DENSITY = 0.70
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_SEED = 1
