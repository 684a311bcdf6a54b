# eacc: synthesis to placement in ASAP7

DESIGN := eacc
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/eacc_flow.sdc

include tools/tools.mk
include flow/settings.mk
-include model/model.mk

export BUILD_DIR FLOW_SDC
export REPORTS_DIR = $(BUILD_DIR)/reports
export LOG_DIR = $(BUILD_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps

.PHONY: all synth floorplan pdn scan place picture check-floorplan check-gates clean FORCE
all: place

# Content stamps
# A stage runs again when the digest of its inputs and settings changes, whatever the file dates say.
define write_stamp
	@mkdir -p $(STAMP_DIR)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOOR_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  MACRO_CHANNEL_WIDTH TAP_DISTANCE IO_PLACER_H IO_PLACER_V ASAP7_USE_VT LANES
PLACE_SETTINGS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_SEED ASAP7_USE_VT

$(STAMP_DIR)/1_synth: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call write_stamp,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl,LANES ASAP7_USE_VT SYNTH_EXE)
$(STAMP_DIR)/2_floorplan: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/libraries.tcl $(FLOW_SDC) FORCE
	$(call write_stamp,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/libraries.tcl $(FLOW_SDC),$(FLOOR_SETTINGS) PNR_EXE)
$(STAMP_DIR)/3_pdn: $(BUILD_DIR)/2_floorplan.def flow/pdn.tcl FORCE
	$(call write_stamp,$(BUILD_DIR)/2_floorplan.def flow/pdn.tcl,PDN_STRAP_PITCH PDN_TOP_PITCH PNR_EXE)
$(STAMP_DIR)/4_scan: $(BUILD_DIR)/3_pdn.def flow/scan.tcl FORCE
	$(call write_stamp,$(BUILD_DIR)/3_pdn.def flow/scan.tcl,PNR_EXE)
$(STAMP_DIR)/5_place: $(BUILD_DIR)/4_scan.def flow/place.tcl flow/libraries.tcl $(FLOW_SDC) FORCE
	$(call write_stamp,$(BUILD_DIR)/4_scan.def flow/place.tcl flow/libraries.tcl $(FLOW_SDC),$(PLACE_SETTINGS) PNR_EXE)

# Stages
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/1_synth
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@ SYNTH_OUT_DIR=$(BUILD_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_VT="$(ASAP7_USE_VT)" \
	  $(SYNTH) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }

floorplan: $(BUILD_DIR)/2_floorplan.def
$(BUILD_DIR)/2_floorplan.def: $(STAMP_DIR)/2_floorplan
	$(PNR) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/2_floorplan.log; exit 1; }

pdn: $(BUILD_DIR)/3_pdn.def
$(BUILD_DIR)/3_pdn.def: $(STAMP_DIR)/3_pdn
	$(PNR) flow/pdn.tcl > $(LOG_DIR)/3_pdn.log 2>&1 || { tail -20 $(LOG_DIR)/3_pdn.log; exit 1; }

scan: $(BUILD_DIR)/4_scan.def
$(BUILD_DIR)/4_scan.def: $(STAMP_DIR)/4_scan
	$(PNR) flow/scan.tcl > $(LOG_DIR)/4_scan.log 2>&1 || { tail -20 $(LOG_DIR)/4_scan.log; exit 1; }

place: $(BUILD_DIR)/5_place.def
$(BUILD_DIR)/5_place.def: $(STAMP_DIR)/5_place
	$(PNR) flow/place.tcl > $(LOG_DIR)/5_place.log 2>&1 || { tail -20 $(LOG_DIR)/5_place.log; exit 1; }

# Picture of the placed block
picture: doc/layout_placed.png
doc/layout_placed.png: $(BUILD_DIR)/5_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(VIEWER) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# Checks of the layout and the netlist
# A check script that is missing fails the target.
run_script = $(if $(1),$(if $(filter %.py,$(1)),python3,$(if $(filter %.tcl,$(1)),tclsh,bash)) $(1),false no script for $(2))
CHECK_FLOORPLAN = $(firstword $(wildcard scripts/check_floorplan.*))
CHECK_GATES = $(firstword $(wildcard scripts/check_gates.*))

check-floorplan: $(BUILD_DIR)/5_place.def
	$(call run_script,$(CHECK_FLOORPLAN),check-floorplan) $(BUILD_DIR)/5_place.def

check-gates: $(BUILD_DIR)/1_synth.v
	$(call run_script,$(CHECK_GATES),check-gates) $(BUILD_DIR)/1_synth.v

clean:
	rm -rf $(BUILD_DIR)/1_* $(BUILD_DIR)/2_* $(BUILD_DIR)/3_* $(BUILD_DIR)/4_* $(BUILD_DIR)/5_* \
	  $(BUILD_DIR)/stages $(STAMP_DIR) $(LOG_DIR) $(REPORTS_DIR)

FORCE:
