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
# The routed layout as released: the ECO round, then the leakage recovery
export LAYOUT = $(BUILD_DIR)/10_vt

# Speed grade of the targets that serve one grade at a time
# A grade's sign-off run, timing views and trunk report carry the name of its sign-off configuration.
$(if $(and $(filter 1,$(words $(GRADE))),$(filter $(GRADE),$(GRADES))),,$(error GRADE=$(GRADE) is not one of $(GRADES)))
grade_name = $(basename $(notdir $(SIGNOFF_CONFIG_$(1))))
grade_suffix = $(patsubst $(DESIGN)%,%,$(call grade_name,$(1)))
FUNC_SDC = $(FUNC_SDC_$(GRADE))
SIGNOFF_NAME = $(call grade_name,$(GRADE))

.PHONY: all synth floorplan pdn scan place stitch cts trunk-report picture check-floorplan check-gates clean FORCE
all: place

# Content stamps
# A stage runs again when the digest of its inputs and settings changes, whatever the file dates say.
define write_stamp
	@mkdir -p $(STAMP_DIR)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOOR_SETTINGS = CORE_UTILIZATION CORE_OUTLINE CORE_ASPECT_RATIO CORE_MARGIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  MACRO_CHANNEL_WIDTH TAP_DISTANCE IO_PLACER_H IO_PLACER_V ASAP7_USE_VT LANES
PLACE_SETTINGS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_SEED ASAP7_USE_VT SPARE_SHARE SPARE_GROUPS SPARE_CELLS SPARE_TIE
STITCH_SETTINGS = SCAN_SMP_CHAINS SCAN_BAND MIN_ROUTING_LAYER MAX_ROUTING_LAYER ASAP7_USE_VT
CTS_SETTINGS = $(sort $(filter-out CTS_SETTINGS,$(filter CTS_% HOLD_%,$(.VARIABLES)))) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ASAP7_USE_VT

$(STAMP_DIR)/1_synth: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call write_stamp,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl,LANES ASAP7_USE_VT SYNTH_EXE)
$(STAMP_DIR)/2_floorplan: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/libraries.tcl $(FLOW_SDC) FORCE
	$(call write_stamp,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/libraries.tcl $(FLOW_SDC),$(FLOOR_SETTINGS) PNR_EXE)
$(STAMP_DIR)/3_pdn: $(BUILD_DIR)/2_floorplan.def flow/pdn.tcl FORCE
	$(call write_stamp,$(BUILD_DIR)/2_floorplan.def flow/pdn.tcl,PDN_STRAP_PITCH PDN_TOP_PITCH PNR_EXE)
$(STAMP_DIR)/4_scan: $(BUILD_DIR)/3_pdn.def flow/scan.tcl FORCE
	$(call write_stamp,$(BUILD_DIR)/3_pdn.def flow/scan.tcl,PNR_EXE)
$(STAMP_DIR)/5_place: $(BUILD_DIR)/4_scan.def flow/place.tcl flow/spares.tcl flow/trunk.tcl flow/regions.tcl flow/libraries.tcl $(FLOW_SDC) FORCE
	$(call write_stamp,$(BUILD_DIR)/4_scan.def flow/place.tcl flow/spares.tcl flow/trunk.tcl flow/regions.tcl flow/libraries.tcl $(FLOW_SDC),$(PLACE_SETTINGS) PNR_EXE)
$(STAMP_DIR)/5a_stitch: $(BUILD_DIR)/5_place.def flow/stitch.tcl flow/trunk.tcl flow/regions.tcl flow/libraries.tcl $(FLOW_SDC) FORCE
	$(call write_stamp,$(BUILD_DIR)/5_place.def flow/stitch.tcl flow/trunk.tcl flow/regions.tcl flow/libraries.tcl $(FLOW_SDC),$(STITCH_SETTINGS) PNR_EXE)
$(STAMP_DIR)/6_cts: $(BUILD_DIR)/5a_stitch.def flow/cts.tcl flow/restitch.tcl flow/corners.tcl flow/trunk.tcl flow/regions.tcl flow/libraries.tcl $(FLOW_SDC) FORCE
	$(call write_stamp,$(BUILD_DIR)/5a_stitch.def flow/cts.tcl flow/restitch.tcl flow/corners.tcl flow/trunk.tcl flow/regions.tcl flow/libraries.tcl $(FLOW_SDC),$(CTS_SETTINGS) PNR_EXE)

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

stitch: $(BUILD_DIR)/5a_stitch.def
$(BUILD_DIR)/5a_stitch.def: $(STAMP_DIR)/5a_stitch
	$(PNR) flow/stitch.tcl > $(LOG_DIR)/5a_stitch.log 2>&1 || { tail -20 $(LOG_DIR)/5a_stitch.log; exit 1; }

cts: $(BUILD_DIR)/6_cts.def
$(BUILD_DIR)/6_cts.def: $(STAMP_DIR)/6_cts
	$(PNR) flow/cts.tcl > $(LOG_DIR)/6_cts.log 2>&1 || { tail -20 $(LOG_DIR)/6_cts.log; exit 1; }

# Trunk report of one speed grade (GRADE) on the routed database with its extracted parasitics, or on the
# database that TRUNK_DB names
# Only the routed database with its own SPEF writes the committed report (doc/trunk_report.txt for 1.5 GHz,
# doc/trunk_report_56g.txt); any other, or a build folder given on the command line, goes to the build's reports.
TRUNK_DB ?= $(LAYOUT).odb
TRUNK_SPEF ?= $(LAYOUT).spef
TRUNK_OTHER_INPUTS = $(filter-out file,$(origin TRUNK_DB) $(origin TRUNK_SPEF))$(filter command line,$(origin BUILD_DIR))
TRUNK_SUFFIX = $(call grade_suffix,$(GRADE))
TRUNK_REPORT ?= $(if $(TRUNK_OTHER_INPUTS),$(REPORTS_DIR)/trunk$(TRUNK_SUFFIX).rpt,doc/trunk_report$(TRUNK_SUFFIX).txt)
TRUNK_LOG = $(LOG_DIR)/trunk_report$(TRUNK_SUFFIX).log
trunk-report: $(LAYOUT).def scripts/trunk_report.tcl
	@mkdir -p $(LOG_DIR)
	TRUNK_DB=$(TRUNK_DB) TRUNK_SPEF=$(TRUNK_SPEF) TRUNK_SDC=$(FUNC_SDC) TRUNK_GRADE="$(GRADE_TITLE_$(GRADE))" \
	  TRUNK_REPORT=$(TRUNK_REPORT) TRUNK_WORK=$(LOG_DIR)/trunk_$(GRADE) NUM_CORES=$(THREADS) $(PNR) scripts/trunk_report.tcl \
	  > $(TRUNK_LOG) 2>&1; status=$$?; \
	  if grep -q '^eacc trunk report' $(TRUNK_LOG); then \
	    sed -n '/^eacc trunk report/,$$p' $(TRUNK_LOG); else tail -5 $(TRUNK_LOG); fi; \
	  exit $$status

# Spare cells of the routed database
.PHONY: spare-report
spare-report: $(LAYOUT).def flow/spare_report.tcl
	@mkdir -p $(LOG_DIR)
	SPARE_DB=$(LAYOUT).odb SPARE_REPORT=$(REPORTS_DIR)/spares.rpt $(PNR) flow/spare_report.tcl \
	  > $(LOG_DIR)/spare_report.log 2>&1 || { tail -20 $(LOG_DIR)/spare_report.log; exit 1; }
	@cat $(REPORTS_DIR)/spares.rpt

# The trunk report's cases run on the routed database
.PHONY: selftest-trunk-report
selftest-checks: selftest-trunk-report
selftest-trunk-report: scripts/trunk_report.tcl
	TRUNK_TOOL="$(PNR)" TRUNK_DB=$(LAYOUT).odb TRUNK_SPEF=$(LAYOUT).spef NUM_CORES=$(THREADS) \
	  CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/trunk_cases.sh

# Picture of the placed block
picture: doc/layout_placed.png
doc/layout_placed.png: $(BUILD_DIR)/5_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(VIEWER) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# Routing, final database, GDS, ECO and hand-off views
.PHONY: route final gds eco views picture-routed clean-route
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENTS ROUTE_OVERFLOW_EDGES ROUTE_REPAIR_TIMING ROUTE_HOLD_MARGIN HOLD_INPUT_PORTS \
  DETAILED_ROUTE_END_ITER DETAILED_ROUTE_TIME_LIMIT FILL_CELLS ASAP7_USE_VT
ECO_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_INPUT_PORTS ECO_INPUT_HOLD_TARGET \
  ECO_INPUT_HOLD_MARGIN ECO_INPUT_CELLS DETAILED_ROUTE_END_ITER DETAILED_ROUTE_TIME_LIMIT FILL_CELLS ASAP7_USE_VT
CONSTRAINT_FILES = $(sort $(wildcard constraints/*))
VIEWS_DIR = $(BUILD_DIR)/views

$(STAMP_DIR)/7_route: $(BUILD_DIR)/6_cts.def flow/route.tcl flow/corners.tcl flow/libraries.tcl $(FLOW_SDC) FORCE
	$(call write_stamp,$(BUILD_DIR)/6_cts.def flow/route.tcl flow/corners.tcl flow/libraries.tcl $(FLOW_SDC),$(ROUTE_SETTINGS) PNR_EXE)
$(STAMP_DIR)/8_final: $(BUILD_DIR)/7_route.def flow/final.tcl flow/corners.tcl flow/libraries.tcl $(FLOW_SDC) FORCE
	$(call write_stamp,$(BUILD_DIR)/7_route.def flow/final.tcl flow/corners.tcl flow/libraries.tcl $(FLOW_SDC),ASAP7_USE_VT PNR_EXE)
$(STAMP_DIR)/gds: $(LAYOUT).def flow/gds.py FORCE
	$(call write_stamp,$(LAYOUT).def flow/gds.py,GDS_LEFS GDS_CELL_FILES GDS_ABSTRACTS GDS_TECH KLAYOUT_PYTHON)
ECO_INPUTS = $(BUILD_DIR)/8_final.def flow/eco.tcl flow/corners.tcl flow/libraries.tcl scripts/check_gate_spacing.py $(FLOW_SDC)
$(STAMP_DIR)/9_eco: $(ECO_INPUTS) FORCE
	$(call write_stamp,$(ECO_INPUTS),$(ECO_SETTINGS) GDS_CELL_FILES KLAYOUT_PYTHON PNR_EXE)
VIEW_SETTINGS = VIEW_CORNERS VIEW_RELEASE VIEW_EXTRACTOR GRADES \
  $(foreach grade,$(GRADES),GRADE_TITLE_$(grade) FUNC_SDC_$(grade) SIGNOFF_CONFIG_$(grade)) SHIFT_SDC PNR_EXE
$(STAMP_DIR)/views: $(LAYOUT).def flow/views.tcl $(CONSTRAINT_FILES) FORCE
	$(call write_stamp,$(LAYOUT).def flow/views.tcl flow/libraries.tcl $(CONSTRAINT_FILES),$(VIEW_SETTINGS))

route: $(BUILD_DIR)/7_route.def
$(BUILD_DIR)/7_route.def: $(STAMP_DIR)/7_route
	$(PNR) flow/route.tcl > $(LOG_DIR)/7_route.log 2>&1 || { tail -20 $(LOG_DIR)/7_route.log; exit 1; }

# The DEF is written before the timing, so a failed run removes it again, or the next make would take
# it as done. The leakage recovery stage writes final.def, the layout that sign-off reads.
final: $(BUILD_DIR)/8_final.def
$(BUILD_DIR)/8_final.def: $(STAMP_DIR)/8_final
	$(PNR) flow/final.tcl > $(LOG_DIR)/8_final.log 2>&1 || { tail -20 $(LOG_DIR)/8_final.log; rm -f $@; exit 1; }

gds: $(BUILD_DIR)/$(DESIGN).gds
$(BUILD_DIR)/$(DESIGN).gds: $(STAMP_DIR)/gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(LAYOUT).def --tech $(GDS_TECH) --top $(DESIGN) \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELL_FILES),--cells $(gds)) \
	  --abstract '$(GDS_ABSTRACTS)' --out $@ > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

# The round runs the gate spacing check on DEFs of its own, with the kit's GDS
eco: $(BUILD_DIR)/9_eco.def
$(BUILD_DIR)/9_eco.def: $(STAMP_DIR)/9_eco
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) GDS_CELL_FILES="$(GDS_CELL_FILES)" $(PNR) flow/eco.tcl > $(LOG_DIR)/9_eco.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/9_eco.log; rm -f $@; exit 1; }

# Leakage recovery on the ECO's database
# The stage reads the ECO's SPEF, so that goes into its stamp too. Its database is the released layout
# (LAYOUT), and it writes final.def, which sign-off reads.
.PHONY: vt
VT_SETTINGS = ECO_HOLD_MARGIN $(sort $(filter VT_SWAP_%,$(.VARIABLES))) VT_FUNC_SDC SHIFT_SDC ASAP7_USE_VT
VT_INPUTS = $(BUILD_DIR)/9_eco.def $(BUILD_DIR)/9_eco.spef flow/vt_swap.tcl flow/trunk.tcl flow/libraries.tcl $(CONSTRAINT_FILES)

$(STAMP_DIR)/10_vt: $(VT_INPUTS) FORCE
	$(call write_stamp,$(VT_INPUTS),$(VT_SETTINGS) PNR_EXE)

vt: $(BUILD_DIR)/10_vt.def
$(BUILD_DIR)/10_vt.def: $(STAMP_DIR)/10_vt
	FUNC_SDC=$(VT_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR) flow/vt_swap.tcl > $(LOG_DIR)/10_vt.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/10_vt.log; rm -f $@; exit 1; }

# One session for each view step, with one corner's libraries at most
# The extraction runs in OpenROAD, as sign-off's does (flow/settings.mk gives the reason). Each speed grade
# has SDC and Liberty views of its own, named as its sign-off run (eacc_func_SS.sdc, eacc_56g_SS.lib); the
# parasitics, abstract, netlist, layout and scan views serve both grades.
VIEW_NAMES = $(foreach grade,$(GRADES),$(call grade_name,$(grade)))
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS = $(foreach name,$(VIEW_NAMES),$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(name)_$(mode)_$(corner).sdc)))
VIEW_LIBS = $(foreach name,$(VIEW_NAMES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(name)_$(corner).lib))
VIEW_MODEL_SDCS = $(foreach name,$(VIEW_NAMES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS_DIR)/views_model_$(name)_$(corner).sdc))
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEW_LEFS="$(GDS_LEFS)" VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_RELEASE=$(VIEW_RELEASE) \
  NUM_CORES=$(THREADS)
VIEW_TOOL = $(VIEW_EXTRACTOR) -threads $(THREADS) -no_splash -no_init -exit

VIEW_SCAN = $(VIEWS_DIR)/$(DESIGN)_scan.def $(VIEWS_DIR)/$(DESIGN)_scan.tsv

views: $(foreach suffix,odb def gds lef v,$(VIEWS_DIR)/$(DESIGN).$(suffix)) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SCAN)
$(VIEW_SPEFS) &: $(STAMP_DIR)/views
	@mkdir -p $(VIEWS_DIR) $(REPORTS_DIR)
	VIEWS_STEP=parasitics $(VIEW_ENV) $(VIEW_TOOL) flow/views.tcl \
	  > $(LOG_DIR)/views_parasitics.log 2>&1 || { tail -20 $(LOG_DIR)/views_parasitics.log; rm -f $(VIEW_SPEFS); exit 1; }

# grade_views GRADE NAME CORNER: the SDC of each mode and the timing model of one grade at one corner
# The func step also writes the constraints of the corner's timing model, which make keeps. The shift step
# takes its reference registers from the func SDC of the same grade and corner.
define grade_views
$(VIEWS_DIR)/$(2)_func_$(3).sdc $(REPORTS_DIR)/views_model_$(2)_$(3).sdc &: $(VIEWS_DIR)/$(DESIGN)_$(3).spef
	VIEWS_STEP=func VIEWS_CORNER=$(3) VIEWS_NAME=$(2) VIEWS_GRADE="$(GRADE_TITLE_$(1))" FUNC_SDC=$(FUNC_SDC_$(1)) \
	  VIEWS_MODEL_SDC=$(REPORTS_DIR)/views_model_$(2)_$(3).sdc $(VIEW_ENV) $(VIEW_TOOL) flow/views.tcl \
	  > $(LOG_DIR)/views_$(2)_func_$(3).log 2>&1 || { tail -20 $(LOG_DIR)/views_$(2)_func_$(3).log; \
	  rm -f $(VIEWS_DIR)/$(2)_func_$(3).sdc $(REPORTS_DIR)/views_model_$(2)_$(3).sdc; exit 1; }
$(VIEWS_DIR)/$(2)_shift_$(3).sdc: $(VIEWS_DIR)/$(DESIGN)_$(3).spef $(VIEWS_DIR)/$(2)_func_$(3).sdc
	VIEWS_STEP=shift VIEWS_CORNER=$(3) VIEWS_NAME=$(2) VIEWS_GRADE="$(GRADE_TITLE_$(1))" SHIFT_SDC=$(SHIFT_SDC) \
	  $(VIEW_ENV) $(VIEW_TOOL) flow/views.tcl > $(LOG_DIR)/views_$(2)_shift_$(3).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_$(2)_shift_$(3).log; rm -f $(VIEWS_DIR)/$(2)_shift_$(3).sdc; exit 1; }
$(VIEWS_DIR)/$(2)_$(3).lib: $(VIEWS_DIR)/$(DESIGN)_$(3).spef $(REPORTS_DIR)/views_model_$(2)_$(3).sdc
	VIEWS_STEP=model VIEWS_CORNER=$(3) VIEWS_NAME=$(2) VIEWS_GRADE="$(GRADE_TITLE_$(1))" \
	  VIEWS_MODEL_SDC=$(REPORTS_DIR)/views_model_$(2)_$(3).sdc $(VIEW_ENV) $(PNR) flow/views.tcl \
	  > $(LOG_DIR)/views_$(2)_$(3).log 2>&1 || { tail -20 $(LOG_DIR)/views_$(2)_$(3).log; rm -f $(VIEWS_DIR)/$(2)_$(3).lib; exit 1; }
endef
.SECONDARY: $(VIEW_MODEL_SDCS)
$(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call grade_views,$(grade),$(call grade_name,$(grade)),$(corner)))))

# The abstract step writes the LEF and the netlist, and the scan step the chains as wired, in a scan DEF and
# a table of their ports
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(STAMP_DIR)/views
	@mkdir -p $(VIEWS_DIR)
	VIEWS_STEP=abstract $(VIEW_ENV) $(PNR) flow/views.tcl > $(LOG_DIR)/views_abstract.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_abstract.log; rm -f $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v; exit 1; }
$(VIEW_SCAN) &: $(STAMP_DIR)/views
	@mkdir -p $(VIEWS_DIR)
	VIEWS_STEP=scan $(VIEW_ENV) $(PNR) flow/views.tcl > $(LOG_DIR)/views_scan.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_scan.log; rm -f $(VIEW_SCAN); exit 1; }
$(VIEWS_DIR)/$(DESIGN).odb: $(LAYOUT).def
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT).odb $@
$(VIEWS_DIR)/$(DESIGN).def: $(LAYOUT).def
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/$(DESIGN).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Hand-off views of one speed grade (GRADE) against that grade's sign-off run: each mode and corner timed
# afresh from the netlist, SPEF and SDC, and the scan chains of the view traced again in the netlist
.PHONY: check-views selftest-check-views
SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
CHECK_VIEWS = $(firstword $(wildcard scripts/check_views.*))
check-views:
	$(call run_script,$(CHECK_VIEWS),check-views) $(VIEWS_DIR) --design $(DESIGN) --grade-name $(SIGNOFF_NAME) \
	  --grade "$(GRADE_TITLE_$(GRADE))" --report $(SIGNOFF_REPORT) \
	  --modes "func shift" --corners "$(VIEW_CORNERS)" --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --macro-liberty $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib --timer "$(VIEW_TIMER)" --jobs $(THREADS) \
	  --tolerance $(VIEW_SLACK_TOLERANCE) --chain-list $(BUILD_DIR)/6_scan_chains.tsv --out $(CHECKS_DIR)/views/$(SIGNOFF_NAME)

# The cases of the two checks that only make signoff runs, the views and the whole-die DRC, take most of
# the self-test's time, so they run with make signoff alone.
.PHONY: selftest-signoff-checks
selftest-signoff-checks: selftest-check-views
selftest-check-views:
	VIEW_TIMER="$(VIEW_TIMER)" PLATFORM_DIR=$(PLATFORM_DIR) CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/check_views_cases.sh

# Pictures of the routed block, kept small for the README: the clock wiring with the pins, and the placement
# by region with the trunk, gates, taps, spares and pins
.PHONY: picture-placement
picture-routed: doc/layout.png
doc/layout.png: $(LAYOUT).def flow/picture_routed.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) flow/picture_routed.tcl > $(LOG_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }
	@test $$(stat -c %s $@) -le $(PICTURE_MAX_BYTES) || { echo "$@ is over $(PICTURE_MAX_BYTES) bytes"; rm -f $@; exit 1; }

picture-placement: doc/layout_placement.png
doc/layout_placement.png: $(LAYOUT).def flow/picture_placement.py
	$(KLAYOUT_PYTHON) flow/picture_placement.py --def $< $(foreach lef,$(GDS_LEFS),--lef $(lef)) --width $(PICTURE_PLACEMENT_WIDTH) \
	  $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
	  --out $@ > $(LOG_DIR)/picture_placement.log 2>&1 || { tail -20 $(LOG_DIR)/picture_placement.log; exit 1; }
	@cat $(LOG_DIR)/picture_placement.log
	@test $$(stat -c %s $@) -le $(PICTURE_MAX_BYTES) || { echo "$@ is over $(PICTURE_MAX_BYTES) bytes"; rm -f $@; exit 1; }

clean: clean-route
clean-route:
	rm -rf $(BUILD_DIR)/7_* $(BUILD_DIR)/8_* $(BUILD_DIR)/9_* $(BUILD_DIR)/10_* $(BUILD_DIR)/final.def $(BUILD_DIR)/$(DESIGN).gds \
	  $(VIEWS_DIR) $(STAMP_DIR)/7_route $(STAMP_DIR)/8_final $(STAMP_DIR)/gds $(STAMP_DIR)/9_eco $(STAMP_DIR)/10_vt $(STAMP_DIR)/views

# Checks of the layout and the netlist
# A check script that is missing fails the target.
run_script = $(if $(1),$(if $(filter %.py,$(1)),python3,$(if $(filter %.tcl,$(1)),tclsh,bash)) $(1),false no script for $(2))
CHECK_FLOORPLAN = $(firstword $(wildcard scripts/check_floorplan.*))
CHECK_GATES = $(firstword $(wildcard scripts/check_gates.*))

check-floorplan: $(BUILD_DIR)/5a_stitch.def
	$(call run_script,$(CHECK_FLOORPLAN),check-floorplan) $(BUILD_DIR)/5a_stitch.def

check-gates: $(BUILD_DIR)/1_synth.v
	$(call run_script,$(CHECK_GATES),check-gates) $(BUILD_DIR)/1_synth.v

clean:
	rm -rf $(BUILD_DIR)/1_* $(BUILD_DIR)/2_* $(BUILD_DIR)/3_* $(BUILD_DIR)/4_* $(BUILD_DIR)/5_* $(BUILD_DIR)/5a_* $(BUILD_DIR)/6_* \
	  $(BUILD_DIR)/scan_chains.tsv $(BUILD_DIR)/stages $(STAMP_DIR) $(LOG_DIR) $(REPORTS_DIR)

FORCE:

# Project checks: four-state start-up, scan shift, SLVT share, equivalence
include tools/checks.mk tools/eqcheck.mk

.PHONY: fourstate fourstate-rtl fourstate-synth scan-shift slvt eqcheck eqcheck-synth eqcheck-final eqcheck-case \
  selftest-checks
CHECKS_DIR = build/checks

# the newest netlist that the flow has written, up to detailed routing
FLOW_NETLISTS = $(wildcard $(addprefix $(BUILD_DIR)/,1_synth.v 5_place.v 5a_stitch.v 6_cts.v 7_route.v 8_final.v 9_eco.v 10_vt.v))
LAST_NETLIST ?= $(lastword $(FLOW_NETLISTS))
SCAN_NETLIST ?= $(lastword $(filter-out %/1_synth.v %/5_place.v,$(FLOW_NETLISTS)))
# The clock tree stage stitches the chains again and writes its own chain list, which every later netlist keeps
SCAN_CHAINS ?= $(BUILD_DIR)/$(if $(filter %/5a_stitch.v,$(SCAN_NETLIST)),scan_chains.tsv,6_scan_chains.tsv)

TB_DIR ?= tb

fourstate: fourstate-rtl fourstate-synth
fourstate-rtl:
	RTL_FILES="$(RTL_FILES)" python3 scripts/fourstate.py --testbench $(TB_DIR)/fourstate_tb.sv --out $(CHECKS_DIR)/fourstate
fourstate-synth:
	python3 scripts/fourstate.py --testbench $(TB_DIR)/fourstate_tb.sv --out $(CHECKS_DIR)/fourstate \
	  --netlist $(BUILD_DIR)/1_synth.v

scan-shift:
	python3 scripts/scan_shift.py "$(or $(SCAN_NETLIST),no stitched netlist in $(BUILD_DIR))" $(SCAN_CHAINS) \
	  --testbench $(TB_DIR)/scan_shift_tb.sv --out $(CHECKS_DIR)/scan_shift

slvt:
	python3 scripts/slvt_share.py "$(or $(LAST_NETLIST),no netlist in $(BUILD_DIR))"

eqcheck: eqcheck-synth eqcheck-final
eqcheck-synth:
	$(call eqcheck_proof,synth,$(BUILD_DIR)/1_synth.v,$(RTL_FILES),$(CHECKS_DIR)/eqcheck/synth,$(BUILD_DIR)/stages,fresh)
eqcheck-final:
	$(call eqcheck_proof,final,$(or $(LAST_NETLIST),$(BUILD_DIR)/5_place.v),$(RTL_FILES),$(CHECKS_DIR)/eqcheck/final,$(BUILD_DIR)/stages,fresh,$(EQCHECK_NAME_MAP))

# one proof on a stand-in design, for the self-test
eqcheck-case:
	$(call eqcheck_proof,case,$(EQCHECK_CASE_NETLIST),$(EQCHECK_CASE_RTL),$(CHECKS_DIR)/eqcheck/case,)

# Every check against its cases in tests/cases: each bad case must fail with its own message.
selftest-checks:
	CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/selftest_checks.sh
	bash tests/cases/check_scripts.sh

# Proofs of the surviving mutants on their units
# Each proof runs beside mutants of the same unit that the bench catches, and these must fail.
.PHONY: mutant-proofs selftest-mutant-proofs
mutant-proofs:
	python3 formal/mutant_proofs.py --out $(CHECKS_DIR)/mutant_proofs --jobs 4

selftest-checks: selftest-mutant-proofs
selftest-mutant-proofs:
	CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/mutant_proofs_cases.sh

# Regional clock gates that never close in the bench's runs
# FRONT follows the channel enable, which the workload never clears, so it may stay open there.
.PHONY: gate-activity selftest-gate-activity
GATE_RUNS = workload ui_step
gate-activity:
	RTL_FILES="$(RTL_FILES)" python3 scripts/gate_activity.py $(foreach run,$(GATE_RUNS),--run $(run)) \
	  --open workload:FRONT --out $(CHECKS_DIR)/gate_activity

selftest-checks: selftest-gate-activity
selftest-gate-activity:
	CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/gate_activity_cases.sh

# Counter bank with its gated SRAM against a reference of its function, with and without its stage gates
.PHONY: bank-test selftest-bank-test
bank-test:
	python3 scripts/bank_test.py --stage-gates 1 --out $(CHECKS_DIR)/bank_test/stage_gates
	python3 scripts/bank_test.py --stage-gates 0 --out $(CHECKS_DIR)/bank_test/stage_enables

selftest-checks: selftest-bank-test
selftest-bank-test:
	CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/bank_test_cases.sh

# Continuous integration (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci.sh

# Whole sign-off of the built layout and the project's own checks, outside CI; SIGNOFF_RECORD=1 records it
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Routed layout check: constraints in every mode, macros, supplies, routing, router violations and slack
# The functional mode of each speed grade is a mode of its own (func, func_56g), whose slack items are listed
# under that grade's sign-off keys.
.PHONY: check-layout selftest-check-layout
CHECK_LAYOUT_DIR = build/checklayout
ROUTE_REPORT ?= $(REPORTS_DIR)/7_route.rpt
ROUTE_DRC_REPORT ?= $(REPORTS_DIR)/7_route_drc.rpt

check-layout: $(LAYOUT).def
	python3 scripts/check_layout.py $(LAYOUT).odb --flow-sdc $(FLOW_SDC) \
	  $(foreach grade,$(GRADES),--mode func$(call grade_suffix,$(grade))=$(FUNC_SDC_$(grade)) \
	    --signoff-mode func$(call grade_suffix,$(grade))=$(call grade_name,$(grade)):func) --mode shift=$(SHIFT_SDC) \
	  --route-report $(ROUTE_REPORT) --drc-report $(ROUTE_DRC_REPORT) \
	  --pending signoff/pending --design $(DESIGN) --tool "$(PNR)" --spare-split "$(SPARE_SPLIT)" --out $(CHECK_LAYOUT_DIR)

# Small routed layouts for its cases, built anew each time
selftest-checks: selftest-check-layout
selftest-check-layout:
	@mkdir -p $(CHECKS_DIR)/selftest/layout
	CASE_DIR=$(CHECKS_DIR)/selftest/layout $(PNR) tests/cases/layout_case.tcl > $(CHECKS_DIR)/selftest/layout/build.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/selftest/layout/build.log; exit 1; }
	LAYOUT_TOOL="$(PNR)" CHECKS_DIR=$(CHECKS_DIR) bash tests/cases/check_layout_cases.sh

# Whole-die DRC with the flow's KLayout deck, in tiles, judged as sign-off judges its windows
.PHONY: drc-full selftest-drc-full
DRC_FULL_DIR = build/drc_full
DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
# The 13 rules that sign-off's drc counts but does not judge, because stock blocks break them too, as named in
# its markers of the second sign-off run
DRC_STOCK_RULES = LIG.LISD.S.7,LIG.S.4-5,M1.S.2,M4.S.3,M4.S.4,M4.S.5,M5.S.5,V0.S.1,V2.M3.AUX.2,V4.M5.AUX.2,V5.M6.AUX.2,V6.M7.AUX.2,V7.M8.AUX.2
# Sections of the deck and their tiles (width x height + halo, in um), each tile a flat run of its own. A
# line of the deck reaches twice its largest length. Below M4 that is at most 0.648 um (the 324 nm height
# steps of ACTIVE.W.2 and SDT.W.3), on M4 to V7 1.282 um (the 641 nm width of M6.W.3 and M7.W.3), and on M8
# and M9 3.6 um, so those two run over the whole die. A line past its halo (ACTIVE.LUP.1 at 60 um,
# ACTIVE.AUX.3 and GATE.AUX.2 at 2 mm) runs over the whole die on its own.
DRC_FULL_GROUPS = WELL,FIN,GATE,ACTIVE,GCUT,NSELECT/PSELECT  LVT/SLVT/SRAMVT,SDT,LISD,LIG,V0,M1,M2,M3,V1,V2,V3@10x10+0.7;\
  M4,M5,V4,V5,M6,M7,V6,V7@40x40+1.5;M8,M9,V8,V9,tail@die
DRC_FULL_WORKERS = 6
DRC_FULL_TIMEOUT = 2400
# 1 keeps the runs of the last check whose runset and inputs are unchanged, and runs only the rest
DRC_FULL_RESUME =

drc-full: $(BUILD_DIR)/$(DESIGN).gds
	$(KLAYOUT_PYTHON) scripts/drc_full.py --gds $< --top $(DESIGN) --deck $(DRC_DECK) --groups '$(DRC_FULL_GROUPS)' \
	  --abstract '$(GDS_ABSTRACTS)' --stock $(DRC_STOCK_RULES) --workers $(DRC_FULL_WORKERS) --timeout $(DRC_FULL_TIMEOUT) \
	  $(if $(DRC_FULL_RESUME),--resume) --out $(DRC_FULL_DIR)

selftest-signoff-checks: selftest-drc-full
selftest-drc-full:
	CHECKS_DIR=$(CHECKS_DIR) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) DRC_DECK=$(DRC_DECK) bash tests/cases/drc_full_cases.sh

# Gate ends at open row edges (GATE.S.1) in the placed rows of the released layout, from the kit's GDS
.PHONY: check-gate-spacing selftest-check-gate-spacing
check-gate-spacing: $(LAYOUT).def
	$(KLAYOUT_PYTHON) scripts/check_gate_spacing.py --def $< $(foreach file,$(GDS_CELL_FILES),--gds $(file))

selftest-checks: selftest-check-gate-spacing
selftest-check-gate-spacing:
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) GDS_CELL_FILES="$(GDS_CELL_FILES)" bash tests/cases/gate_spacing_cases.sh
