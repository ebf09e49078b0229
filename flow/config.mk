# bfa flow settings

# Platform
# The flow scripts of the installed OpenROAD flow hold the ASAP7 platform.
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Liberty by corner, LVT first, SLVT second, SRAM last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_USE_VT := LVT SLVT
corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES := $(strip $(call corner_libs,SS))
export TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))
export FAST_LIB_FILES := $(strip $(call corner_libs,FF))

# Synthesis
# DFFHQx4 has no scan twin, and the scan flops come in after the floorplan. The fractional
# drives (*x1p*, *xp*) are barred as in the platform, whose router setup was not tried on them,
# except that the hold cells are freed for hold repair alone.
export DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
export HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SLVT_MAX_SHARE := 35

# Floorplan
# The die is the chip's slot for the block. The core is derived from it in the floorplan step,
# and the rows and sites below freeze what that gave for release 2.1.
export DIE_WIDTH := 330.0
export DIE_HEIGHT := 165.0
export CORE_MARGIN := 2.16
export CORE_TOP_MARGIN_MIN := 1.9
export CORE_ROWS := 596
export CORE_SITES := 6031
export PLACE_SITE := asap7sc7p5t
export MACRO_CHANNEL := 5.0
export MACRO_ROWS_HALO_X := 0.54
export MACRO_ROWS_HALO_Y := 1.08
export ROW_MIN_WIDTH := 14
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE := 25
export IO_PLACER_H := M4
export IO_PLACER_V := M5
export PIN_GROUP_GAP := 4
export PIN_BAND_CLEARANCE := 1.0
# Cells that 2.0 added after its first placement (tree, repair, hold, spares and port buffers)
export BAND_GROWTH := 1650
# Bounds of the floorplan check on cells and macros over the core, placed and final
export UTILIZATION_MIN := 72
export UTILIZATION_MAX := 80
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Scan
export SCAN_CHAIN_COUNT := 16

# Spare cells
# Islands on a grid over the core, each with the flops and ties in one row and the gates in the
# row above; the specification's floorplan section gives the grid and the mix.
export SPARE_PREFIX := spare_
export SPARE_COLUMNS := 12
export SPARE_ROWS := 10
export SPARE_SEARCH := 10
export SPARE_FORM_PENALTY := 8
export SPARE_LOWER_ROW := flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L \
                          tiehi TIEHIx1_ASAP7_75t_L
export SPARE_UPPER_ROW := nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L inv INVx1_ASAP7_75t_L \
                          aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L \
                          xnor2 XNOR2x1_ASAP7_75t_L ao222 AO222x2_ASAP7_75t_L buf BUFx2_ASAP7_75t_L \
                          delay HB2xp67_ASAP7_75t_L

# Placement
export PLACE_DENSITY := 0.76
export PORT_BUFFER := BUFx4_ASAP7_75t_L
export PLACE_SETUP_SLACK_MARGIN := 0
export PLACE_SETUP_SLACK_MIN := -37

# Clock trees
# Every clock cell is SLVT: buffers, gates and the SRAM tree (Runs, section Release 2.2). The tree
# builder leaves the register gates' branches to itself (no branch buffers), and each gate stands
# at the middle of its registers.
export SRAM_MASTER := fakeram_256x128
export CLOCK_MIN_LAYER := M4
export CLOCK_WIRE_LAYER := M5
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS := BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE := 60
export CTS_CLUSTER_DIAMETER := 40
export CTS_MAX_SLEW := 55
export CTS_MAX_SKEW := 25
export CTS_GATE_CELL := ICGx8DC_ASAP7_75t_SL
export CTS_SMALL_GATE_CELL := ICGx4_ASAP7_75t_SL
export CTS_SMALL_GATE_SINKS := 24
export CTS_GATE_BUFFER := BUFx12f_ASAP7_75t_SL
export GATE_BRANCHES := 0
export GATE_MAX_SINKS := 64
export GATE_MAX_SPAN := 40
export GATE_AT_SINKS := 1
export SRAM_GATE_CELL := ICGx8DC_ASAP7_75t_SL
export SRAM_ROOT_BUFFER := BUFx24_ASAP7_75t_SL
export SRAM_CLOCK_BUFFER := BUFx16f_ASAP7_75t_SL
export SRAM_CLOCK_LEVELS := 2
export SRAM_CLOCK_PARTS := 2
# The router keeps the least width on M2 to M7 and writes wider rules as taper, so the rule below
# does not widen the SRAM clock nets.
export SRAM_CLOCK_WIDTH := *3
export SRAM_CLOCK_SPACING := *2
export SRAM_TRUNK_LAYERS := M6-M7
export SRAM_CLOCK_LEAD_MIN := 45
# Lead aimed at on estimated wires: the 45 ps minimum and the 23 ps by which the tree stage's
# estimate read above extraction in trial b22h, with 2 ps to spare
export SRAM_CLOCK_LEAD_AIM := 70
# Repair margins after the tree
# Sign-off asks +15 ps of setup at SS, and its extraction read 5 ps worse than the flow's on the
# routed layout, so the ECO on extracted wires aims at +20 ps and the repairs on estimated wires
# at +25 ps.
export SETUP_SLACK_MARGIN := 25
# The ECO's hold margin is above the +6 ps kept for the chip: trimmed and repaired to 7 ps (trial
# b22h), sign-off read hold 2.7 ps worse than the flow, on scan_in port paths.
export HOLD_SLACK_MARGIN := 6
export ECO_HOLD_SLACK_MARGIN := 10
export ECO_SETUP_SLACK_MARGIN := 20
# The removal pass on the routed layout takes a hold cell out only where the slack through it, less
# its own delay, keeps this much above the ECO hold margin; the loads are read again after each.
export HOLD_TRIM_GUARD := 1.0
export CTS_ROOT_DELAY_BUFFER := BUFx4f_ASAP7_75t_L
# Buffers that may delay the register tree roots for the SRAM clock lead, in the order tried: the
# first that brings the lead to its aim is taken
export SRAM_LEAD_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
                            BUFx4f_ASAP7_75t_L
export CTS_ROOT_BALANCE := 10

# Routing
export GLOBAL_ROUTE_ADJUSTMENT := 0.25
export GLOBAL_ROUTE_ADJUSTMENT_M2 := 0.4
export ROUTE_ITERATIONS := 64
fill_cells = DECAPx10_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx4_ASAP7_75t_$(1) DECAPx2_ASAP7_75t_$(1) \
             DECAPx1_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) FILLERxp5_ASAP7_75t_$(1)
export FILL_CELLS := $(call fill_cells,L) $(call fill_cells,SL)
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Engines, as the RTL parameter NUM_ENGINES sets them
export NUM_ENGINES := 2
