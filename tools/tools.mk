# Tool commands

# Every run is pinned to the same thread count, so results repeat.
THREADS ?= 8

# Installed tools that the build calls
TOOL_NAMES := gatesyn laypnr poppy eqcheck

# Synthesis
# The SDC sources the sign-off command's port helper from /opt/signoff.
SYNTH_EFFORT := medium
SYNTH_VERSION := $(shell gatesyn --version) effort $(SYNTH_EFFORT)
SYNTH = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC_DIR=/opt/signoff \
        gatesyn --run-record $(OUT)/reports/1_synth.run.json tools/synth.tcl

# Place and route
PNR_VERSION := $(shell laypnr --version)
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Options of the place-and-route tool's own for the hold repairs, which the flow passes to
# repair_timing -hold. Without -hold_missed_only, laypnr also pads endpoints that meet the hold
# margin narrowly (RSZ-9495), which added about 1,650 of the 2,960 hold cells of release 2.1.
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# Simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck --config

# Open tools for the layout check and pictures
OPENROAD = openroad -threads $(THREADS) -no_splash -exit

# Simulator threads of the checks
SIM_THREADS = --threads $(THREADS) --build-threads $(THREADS)

# Equivalence check
include tools/equiv.mk
