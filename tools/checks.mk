# Simulator command lines of the project's own checks

CHECK_THREADS ?= 4

SIM_EXE ?= poppy

# The check scripts put the words together: command, top, file list, seed, a parameter of the top, and the
# gate-level switch, which drops the cells' specify blocks so that a netlist runs with zero delays.
CHECK_SIM = $(SIM_EXE) sim --threads $(CHECK_THREADS)
CHECK_SIM_TOP = --top
CHECK_SIM_FILES = -f
CHECK_SIM_SEED = --seed
CHECK_SIM_PARAMETER = -G
CHECK_SIM_GATE = -nospecify

export CHECK_SIM CHECK_SIM_TOP CHECK_SIM_FILES CHECK_SIM_SEED CHECK_SIM_PARAMETER CHECK_SIM_GATE
