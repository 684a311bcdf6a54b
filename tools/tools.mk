# Tool command lines of the flow

THREADS ?= 8

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
VIEWER_EXE ?= openroad

# synthesis: tools/synth.tcl reads its inputs from the environment
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# layout steps: one Tcl script each, run to the end
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -no_init -exit

# pictures come from OpenROAD's own viewer, without a display
VIEWER = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -threads $(THREADS) -no_splash -no_init -exit
