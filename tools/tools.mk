# Tool names and options

# Synthesis
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= high
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# Place and route, and its database tool
LAYPNR ?= /usr/local/bin/laypnr
PNR_THREADS ?= 4
PNR_CMD = $(LAYPNR) -no_init -exit

# Layout pictures, with the open OpenROAD
OPENROAD ?= openroad
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit

# Flow scripts, run under the place-and-route tool
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS)

# Four-state simulation
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_CMD = $(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS)
