# Tool command lines of the flow

THREADS ?= 8

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
VIEWER_EXE ?= openroad

# synthesis: tools/synth.tcl reads its inputs from the environment
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# layout steps: one Tcl script each, run to the end
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -no_init -exit

# clock tree builder options of its own, which flow/cts.tcl passes on: trees without skew on purpose, whose
# own skew and leaf slew are bounded (ps)
export CTS_TOOL_OPTIONS = -no_timing -max_skew 40 -max_slew 40

# pictures come from OpenROAD's own viewer, without a display
VIEWER = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -threads $(THREADS) -no_splash -no_init -exit

# GDS merge in KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Every tool of the flow must be on the path
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(VIEWER_EXE) poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
