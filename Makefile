# bfa build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_JSON ?= design.json
OUT ?= build/bfa
TOP := bfa

include tools/tools.mk
include flow/config.mk
include scripts/checks.mk
include scripts/clocks.mk
include scripts/accumulators.mk
include flow/views.mk

# RTL files and include folders, relative to the design file
design_key = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
    print(" ".join(os.path.normpath(os.path.join(os.path.dirname(sys.argv[1]), f)) for f in d.get(sys.argv[2]) or []))' \
    $(DESIGN_JSON) $(1))
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)
endif

LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
STAMPS := $(OUT)/stamps

.PHONY: all synth floorplan place timing path-classes check-slack cts groute route eco final views signoff early check-floorplan check-floorplan-fault check-floorplan-leaf-fault check-floorplan-spare-fault bench-engine picture \
    check-floorplan-die-fault check-floorplan-track-fault check-floorplan-order-fault check-floorplan-utilization-fault floorplan-rows-fault \
    hold-cells \
    tool-names clean FORCE
.DEFAULT_GOAL := all
all: final

# Content stamps
# A stage runs again when the hash of its inputs and settings changes, not when a date does.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ for file in $(1); do sha256sum < "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl constraints/func.sdc
SYNTH_SETTINGS = $(SYNTH_VERSION) $(RTL_INCLUDES) $(SLOW_LIB_FILES) $(DONT_USE_CELLS) $(SLVT_MAX_SHARE)
synth: $(OUT)/1_synth.v

$(STAMPS)/synth.sum: FORCE
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing, so the RTL is unknown" >&2; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(OUT)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(OUT) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_SLVT_MAX_SHARE=$(SLVT_MAX_SHARE) \
	SYNTH_SDC=constraints/func.sdc $(SYNTH) 2>&1 | tee $(LOGS)/1_synth.log

# Floorplan, power grid and scan flops
# Each stage hashes the values of the settings that it reads, not the whole settings file.
LAYOUT_VARS = TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES \
    DONT_USE_CELLS SLVT_MAX_SHARE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAIN_COUNT SPARE_PREFIX
FLOORPLAN_VARS = $(LAYOUT_VARS) MAKE_TRACKS DIE_WIDTH DIE_HEIGHT CORE_MARGIN CORE_TOP_MARGIN_MIN CORE_ROWS CORE_SITES PLACE_SITE \
    MACRO_CHANNEL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y ROW_MIN_WIDTH TAP_CELL_NAME TAPCELL_DISTANCE \
    IO_PLACER_H IO_PLACER_V PIN_GROUP_GAP PIN_BAND_CLEARANCE BAND_GROWTH PLACE_DENSITY
PLACE_VARS = $(LAYOUT_VARS) PLACE_DENSITY PORT_BUFFER PLACE_SETUP_SLACK_MARGIN SPARE_COLUMNS SPARE_ROWS SPARE_SEARCH SPARE_LOWER_ROW SPARE_UPPER_ROW
settings_of = $(PNR_VERSION) $(foreach name,$(1),$(name)=$($(name)))

FLOORPLAN_INPUTS = $(OUT)/1_synth.v constraints/func.sdc flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
floorplan: $(OUT)/2_floorplan.odb

$(STAMPS)/floorplan.sum: FORCE | $(OUT)/1_synth.v
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(call settings_of,$(FLOORPLAN_VARS)))

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS) $(REPORTS)
	NETLIST=$(OUT)/1_synth.v SDC_FILE=constraints/func.sdc OUT=$(OUT) \
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Placement and scan chains
PLACE_INPUTS = $(OUT)/2_floorplan.odb constraints/func.sdc flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl
place: $(OUT)/3_place.odb

$(STAMPS)/place.sum: FORCE | $(OUT)/2_floorplan.odb
	$(call content_stamp,$(PLACE_INPUTS),$(call settings_of,$(PLACE_VARS)))

$(OUT)/3_place.odb: $(STAMPS)/place.sum
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FILE=constraints/func.sdc OUT=$(OUT) \
	$(PNR) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Timing of the placed layout as the sign-off timer reads it
timing: $(OUT)/3_place.odb
	@mkdir -p $(LOGS) $(REPORTS)
	DEF_FILE=$(OUT)/3_place.def SDC_FILE=constraints/func.sdc REPORTS=$(REPORTS) STAGE=3_place \
	$(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/3_place_timing.log

# Slack by path class on a routed layout with extracted wires: setup at the slow corner against
# the +15 ps margin, hold at the fast corner against +6 ps, one corner in each session.
# The port budgets count from the reference registers that sign-off named for the same layout and
# corner; with CLASS_REFERENCES empty the timer picks its own, which can differ by a few ps.
CLASS_DEF ?= $(OUT)/6_final.def
CLASS_SIGNOFF_DIR ?= build/signoff/bfa
CLASS_SPEF_DIR ?= $(CLASS_SIGNOFF_DIR)/parasitics
CLASS_SPEF_SS ?= $(CLASS_SPEF_DIR)/SS.spef
CLASS_SPEF_FF ?= $(CLASS_SPEF_DIR)/FF.spef
CLASS_REFERENCES ?= $(CLASS_SIGNOFF_DIR)/timing/func
CLASS_REPORTS ?= $(REPORTS)
path-classes:
	@test -f $(CLASS_DEF) || { echo "path-classes: $(CLASS_DEF) is missing" >&2; exit 1; }
	@mkdir -p $(LOGS) $(CLASS_REPORTS)
	DEF_FILE=$(CLASS_DEF) SPEF_FILE=$(CLASS_SPEF_SS) SDC_FILE=constraints/func.sdc CORNER=slow MARGIN=15 \
	    REFERENCE_SDC=$(if $(CLASS_REFERENCES),$(CLASS_REFERENCES)/SS/effective.sdc) \
	    REPORT=$(CLASS_REPORTS)/path_classes_setup_SS.rpt $(OPENROAD) scripts/path_classes.tcl 2>&1 | tee $(LOGS)/path_classes_SS.log
	DEF_FILE=$(CLASS_DEF) SPEF_FILE=$(CLASS_SPEF_FF) SDC_FILE=constraints/func.sdc CORNER=fast MARGIN=6 \
	    REFERENCE_SDC=$(if $(CLASS_REFERENCES),$(CLASS_REFERENCES)/FF/effective.sdc) \
	    REPORT=$(CLASS_REPORTS)/path_classes_hold_FF.rpt $(OPENROAD) scripts/path_classes.tcl 2>&1 | tee $(LOGS)/path_classes_FF.log

# Hold the placed setup slack at the slow corner to its target. Hold is not judged before the
# clock tree is built.
check-slack: timing
	@awk -v target=$(PLACE_SETUP_SLACK_MIN) ' \
	    $$1 == "slow" && $$2 == "setup" { found = 1; slack = $$5 } \
	    END { if (!found) { print "check-slack: no slow setup slack in the report"; exit 1 } \
	          printf "check-slack: worst setup slack at the slow corner %.1f ps (target %s ps)\n", slack, target; \
	          exit (slack < target) }' $(REPORTS)/3_place_timing.rpt
	@echo "check-slack: hold is not judged before the clock tree"

# Clock trees
CTS_VARS = $(LAYOUT_VARS) SRAM_MASTER CLOCK_MIN_LAYER CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS \
    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SLEW CTS_MAX_SKEW CTS_ROOT_DELAY_BUFFER SRAM_LEAD_BUFFERS CTS_ROOT_BALANCE \
    CTS_GATE_CELL CTS_SMALL_GATE_CELL CTS_SMALL_GATE_SINKS CTS_GATE_BUFFER GATE_BRANCHES GATE_MAX_SINKS GATE_MAX_SPAN GATE_AT_SINKS \
    SRAM_GATE_CELL SRAM_ROOT_BUFFER \
    SRAM_CLOCK_BUFFER SRAM_CLOCK_LEVELS SRAM_CLOCK_PARTS SRAM_CLOCK_WIDTH SRAM_CLOCK_SPACING SRAM_TRUNK_LAYERS \
    SRAM_CLOCK_LEAD_MIN SRAM_CLOCK_LEAD_AIM SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_CELLS HOLD_REPAIR_OPTIONS
CTS_INPUTS = $(OUT)/3_place.odb constraints/func.sdc flow/setup.tcl flow/cts.tcl flow/clock_taps.tcl \
    flow/clock_gates.tcl flow/scan.tcl
cts: $(OUT)/4_cts.odb

$(STAMPS)/cts.sum: FORCE | $(OUT)/3_place.odb
	$(call content_stamp,$(CTS_INPUTS),$(call settings_of,$(CTS_VARS)))

$(OUT)/4_cts.odb: $(STAMPS)/cts.sum
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FILE=constraints/func.sdc OUT=$(OUT) \
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# Global routing and repair
ROUTE_VARS = $(CTS_VARS) GLOBAL_ROUTE_ADJUSTMENT GLOBAL_ROUTE_ADJUSTMENT_M2
GROUTE_INPUTS = $(OUT)/4_cts.odb constraints/func.sdc flow/setup.tcl flow/groute.tcl
groute: $(OUT)/5_1_groute.odb

$(STAMPS)/groute.sum: FORCE | $(OUT)/4_cts.odb
	$(call content_stamp,$(GROUTE_INPUTS),$(call settings_of,$(ROUTE_VARS)))

$(OUT)/5_1_groute.odb: $(STAMPS)/groute.sum
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FILE=constraints/func.sdc OUT=$(OUT) \
	$(PNR) flow/groute.tcl 2>&1 | tee $(LOGS)/5_1_groute.log

# Fill and detailed routing
ROUTE_INPUTS = $(OUT)/5_1_groute.odb constraints/func.sdc flow/setup.tcl flow/route.tcl
route: $(OUT)/5_route.odb

$(STAMPS)/route.sum: FORCE | $(OUT)/5_1_groute.odb
	$(call content_stamp,$(ROUTE_INPUTS),$(call settings_of,$(ROUTE_VARS) ROUTE_ITERATIONS FILL_CELLS))

$(OUT)/5_route.odb: $(STAMPS)/route.sum
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FILE=constraints/func.sdc OUT=$(OUT) \
	$(PNR) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# ECO on the routed layout
# The cfg_clk root is balanced again and the last setup and hold misses are repaired on extracted
# wires.
ECO_INPUTS = $(OUT)/5_route.odb constraints/func.sdc flow/setup.tcl flow/clock_taps.tcl flow/hold_trim.tcl flow/eco.tcl
eco: $(OUT)/5_2_eco.odb

$(STAMPS)/eco.sum: FORCE | $(OUT)/5_route.odb
	$(call content_stamp,$(ECO_INPUTS),$(call settings_of,$(ROUTE_VARS) ROUTE_ITERATIONS FILL_CELLS RCX_RULES ECO_HOLD_SLACK_MARGIN ECO_SETUP_SLACK_MARGIN HOLD_TRIM_GUARD))

$(OUT)/5_2_eco.odb: $(STAMPS)/eco.sum
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FILE=constraints/func.sdc OUT=$(OUT) \
	$(PNR) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco.log

# Final views and GDS
# The SRAM has no layout in the platform, so its cell stays empty and is judged as a black box.
FINAL_INPUTS = $(OUT)/5_2_eco.odb constraints/func.sdc flow/setup.tcl flow/final.tcl flow/clock_taps.tcl
GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
final: $(OUT)/6_final.gds

$(STAMPS)/final.sum: FORCE | $(OUT)/5_2_eco.odb
	$(call content_stamp,$(FINAL_INPUTS),$(call settings_of,$(ROUTE_VARS) RCX_RULES))

$(OUT)/6_final.def: $(STAMPS)/final.sum
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FILE=constraints/func.sdc OUT=$(OUT) \
	$(PNR) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(OUT)/6_final.gds: $(OUT)/6_final.def scripts/def2gds.py
	klayout -zz -r scripts/def2gds.py -rd def=$(OUT)/6_final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    -rd gds="$(GDS_FILES)" -rd empty='^$(SRAM_MASTER)$$' 2>&1 | tee $(LOGS)/6_gds.log

# Early sign-off on the placed layout
EARLY_DEF ?= $(OUT)/3_place.def
early: $(OUT)/3_place.odb
	@test -f signoff/bfa.toml || { echo "early: signoff/bfa.toml is missing" >&2; exit 1; }
	signoff run signoff/bfa.toml --early $(EARLY_DEF) --out build/signoff-early -j $(THREADS)

# Floorplan and scan targets
CHECK_DEF ?= $(OUT)/3_place.def
check-floorplan: $(CHECK_DEF)
	@mkdir -p $(LOGS)
	DEF_FILE=$(CHECK_DEF) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Show that the check fails on a broken copy, in which the first macro is turned back to N.
check-floorplan-fault: $(CHECK_DEF)
	@mkdir -p $(OUT)/fault
	awk 'done == 0 && / fakeram_256x128 / { sub(/ (S|FS) ;/, " N ;"); done = 1 } { print }' \
	    $(CHECK_DEF) > $(OUT)/fault/turned_macro.def
	@if DEF_FILE=$(OUT)/fault/turned_macro.def $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/fault/check.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed a macro in N orientation" >&2; exit 1; fi
	@grep "FAIL.*orientation" $(OUT)/fault/check.log
	@echo "check-floorplan-fault: the check failed on the broken copy, as it must"

# Show that the check fails on a copy whose die is the outline of releases 1.0 to 2.0
check-floorplan-die-fault: $(CHECK_DEF)
	@mkdir -p $(OUT)/fault
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 343764 173880 ) ;/' $(CHECK_DEF) > $(OUT)/fault/old_die.def
	@if DEF_FILE=$(OUT)/fault/old_die.def $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/fault/die_check.log 2>&1; then \
	    echo "check-floorplan-die-fault: the check passed a die of 343.764 x 173.880 um" >&2; exit 1; fi
	@grep "FAIL: die" $(OUT)/fault/die_check.log
	@echo "check-floorplan-die-fault: the check failed on the broken copy, as it must"

# Show that the check fails on a copy that has lost its top row, so that the core's top edge is off
# the macro pins' track rule.
check-floorplan-track-fault: $(CHECK_DEF)
	@mkdir -p $(OUT)/fault
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 == top)' \
	    $(CHECK_DEF) $(CHECK_DEF) > $(OUT)/fault/off_track.def
	@if DEF_FILE=$(OUT)/fault/off_track.def $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/fault/track_check.log 2>&1; then \
	    echo "check-floorplan-track-fault: the check passed a core with 595 rows" >&2; exit 1; fi
	@grep "FAIL: core top edge" $(OUT)/fault/track_check.log
	@echo "check-floorplan-track-fault: the check failed on the broken copy, as it must"

# Show that the check fails on a copy in which fb_tdata[3] and fb_tdata[4] have swapped places
check-floorplan-order-fault: $(CHECK_DEF)
	@mkdir -p $(OUT)/fault
	awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	    pins && $$1 == "-" { pin = $$2 } \
	    NR == FNR { if (pins && /FIXED/ && (pin == "fb_tdata[3]" || pin == "fb_tdata[4]")) fixed[pin] = $$0; next } \
	    pins && /FIXED/ && pin == "fb_tdata[3]" { print fixed["fb_tdata[4]"]; next } \
	    pins && /FIXED/ && pin == "fb_tdata[4]" { print fixed["fb_tdata[3]"]; next } { print }' \
	    $(CHECK_DEF) $(CHECK_DEF) > $(OUT)/fault/swapped_pins.def
	@cmp -s $(CHECK_DEF) $(OUT)/fault/swapped_pins.def && { echo "check-floorplan-order-fault: no pins swapped" >&2; exit 1; } || true
	@if DEF_FILE=$(OUT)/fault/swapped_pins.def $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/fault/order_check.log 2>&1; then \
	    echo "check-floorplan-order-fault: the check passed two swapped bits" >&2; exit 1; fi
	@grep "FAIL: .* west pins .*fb_tdata" $(OUT)/fault/order_check.log
	@echo "check-floorplan-order-fault: the check failed on the broken copy, as it must"

# Show that the check fails on a copy in which every SDFHx1 is drawn as an SDFHx4 and every INVx1
# as an INVx13, which takes the utilization over its bound. The flops alone took the 2.2 layout
# from 75.6% to 80.0%, on the bound, and the check passed it.
check-floorplan-utilization-fault: $(CHECK_DEF)
	@mkdir -p $(OUT)/fault
	sed 's/ SDFHx1_ASAP7_75t_L / SDFHx4_ASAP7_75t_L /; s/ INVx1_ASAP7_75t_L / INVx13_ASAP7_75t_L /' $(CHECK_DEF) > $(OUT)/fault/grown_cells.def
	@if DEF_FILE=$(OUT)/fault/grown_cells.def $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/fault/utilization_check.log 2>&1; then \
	    echo "check-floorplan-utilization-fault: the check passed the grown cells" >&2; exit 1; fi
	@grep "FAIL: utilization" $(OUT)/fault/utilization_check.log
	@echo "check-floorplan-utilization-fault: the check failed on the broken copy, as it must"

# Show that the floorplan step stops on a frozen row count off the macro pins' track rule
floorplan-rows-fault: $(OUT)/1_synth.v
	@mkdir -p $(OUT)/fault/floorplan/reports
	@if NETLIST=$(OUT)/1_synth.v SDC_FILE=constraints/func.sdc OUT=$(OUT)/fault/floorplan CORE_ROWS=595 \
	    $(PNR) flow/floorplan.tcl > $(OUT)/fault/floorplan_rows.log 2>&1; then \
	    echo "floorplan-rows-fault: the floorplan step took 595 rows" >&2; exit 1; fi
	@grep "off the macro pins' M4 track rule" $(OUT)/fault/floorplan_rows.log
	@echo "floorplan-rows-fault: the floorplan step stopped, as it must"

# Show that the check fails on a copy of the final layout in which one scan flop of chain 0 hangs on
# another clock leaf, so that the chain returns to a leaf that it has left.
check-floorplan-leaf-fault: $(OUT)/6_final.def
	@mkdir -p $(OUT)/fault
	python3 scripts/move_clock_pin.py --def $(OUT)/6_final.def --chains $(OUT)/scan_chains.txt --out $(OUT)/fault/moved_flop.def
	@if DEF_FILE=$(OUT)/fault/moved_flop.def $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/fault/leaf_check.log 2>&1; then \
	    echo "check-floorplan-leaf-fault: the check passed a chain that returns to a clock leaf" >&2; exit 1; fi
	@grep "FAIL.*returns to clock leaf" $(OUT)/fault/leaf_check.log
	@echo "check-floorplan-leaf-fault: the check failed on the broken copy, as it must"

# Show that the check fails on a spare cell with an open input: one input of the first island's
# NAND2 is taken off its tie.
check-floorplan-spare-fault: $(CHECK_DEF)
	@mkdir -p $(OUT)/fault
	sed 's/ ( $(SPARE_PREFIX)r0c00_nand2 A )//' $(CHECK_DEF) > $(OUT)/fault/open_spare.def
	@cmp -s $(CHECK_DEF) $(OUT)/fault/open_spare.def && { echo "check-floorplan-spare-fault: no spare input found to open" >&2; exit 1; } || true
	@if DEF_FILE=$(OUT)/fault/open_spare.def $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/fault/spare_check.log 2>&1; then \
	    echo "check-floorplan-spare-fault: the check passed a spare cell with an open input" >&2; exit 1; fi
	@grep "FAIL.*spare cells.*is open" $(OUT)/fault/spare_check.log
	@echo "check-floorplan-spare-fault: the check failed on the broken copy, as it must"

# Spare cell ECO trial on the final layout
# A parity flop is built on spares, clocked from a free core_clk leaf and joined to its chain, and
# only the touched nets are routed again. Every file goes to a folder of its own.
ECO_TRIAL_DIR = $(OUT)/spare_eco_trial
.PHONY: spare-eco-trial spare-eco-trial-fault
spare-eco-trial: $(OUT)/6_final.def
	@mkdir -p $(ECO_TRIAL_DIR)
	DEF_FILE=$(OUT)/6_final.def CHAINS_FILE=$(OUT)/scan_chains.txt OUT_DIR=$(ECO_TRIAL_DIR) \
	$(PNR) scripts/spare_eco_trial.tcl 2>&1 | tee $(ECO_TRIAL_DIR)/spare_eco_trial.log

# Show that the trial fails on a copy of the layout whose spare islands carry another prefix
spare-eco-trial-fault: $(OUT)/6_final.def
	@mkdir -p $(OUT)/fault $(ECO_TRIAL_DIR)_fault
	sed 's/$(SPARE_PREFIX)r\([0-9]\)/island_r\1/g' $(OUT)/6_final.def > $(OUT)/fault/renamed_spares.def
	@if DEF_FILE=$(OUT)/fault/renamed_spares.def CHAINS_FILE=$(OUT)/scan_chains.txt OUT_DIR=$(ECO_TRIAL_DIR)_fault \
	    $(PNR) scripts/spare_eco_trial.tcl > $(OUT)/fault/spare_eco_trial.log 2>&1; then \
	    echo "spare-eco-trial-fault: the trial passed a layout without spare cells" >&2; exit 1; fi
	@grep "no free spare cell" $(OUT)/fault/spare_eco_trial.log
	@echo "spare-eco-trial-fault: the trial failed on the broken copy, as it must"

# Tone engine unit bench
ENGINE_TONES ?= 300
ENGINE_SEED ?= 1
bench-engine:
	SIM="$(SIM) $(SIM_THREADS)" TONES=$(ENGINE_TONES) SEED=$(ENGINE_SEED) tb/engine/run.sh

# Layout picture
PICTURE_DEF ?= $(OUT)/6_final.def
PICTURE_HIDDEN_LAYERS ?= M1 M8 M9 V1 V7 V8
# It reads the layout that is there and never builds one.
picture:
	@test -f $(PICTURE_DEF) || { echo "picture: $(PICTURE_DEF) is missing" >&2; exit 1; }
	@mkdir -p $(LOGS)
	rm -f $(OUT)/bfa_layout.png
	DEF_FILE=$(PICTURE_DEF) IMAGE=$(OUT)/bfa_layout.png IMAGE_RESOLUTION=0.23 QT_QPA_PLATFORM=offscreen \
	HIDDEN_LAYERS="$(PICTURE_HIDDEN_LAYERS)" \
	$(OPENROAD) scripts/layout_picture.tcl 2>&1 | tee $(LOGS)/picture.log

# Hold-repair cells of the final layout by the pins that they feed
# It reads the layout that is there and never builds one. The set is the cells named hold*, the
# same set that the flow's stage logs count.
HOLD_CELLS_DEF ?= $(OUT)/6_final.def
hold-cells:
	@test -f $(HOLD_CELLS_DEF) || { echo "hold-cells: $(HOLD_CELLS_DEF) is missing" >&2; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS)
	DEF_FILE=$(HOLD_CELLS_DEF) REPORT=$(REPORTS)/6_final_hold_cells.rpt \
	$(OPENROAD) scripts/hold_cells.tcl 2>&1 | tee $(LOGS)/hold_cells.log

# Whole sign-off and the project's own checks
# The sign-off command reads the final netlist, DEF and GDS, and runs in the background while the
# own checks run: scan chains, the accumulator and norm sum report, clock trees, floorplan, SLVT
# share, four-state outputs, equivalence, each with the fault target that shows it failing once,
# and the hand-off views with their read-back. Once the sign-off command ends, the accumulator
# report is compared with its timing. SIGNOFF_FLAGS takes --release and --record.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
CHECK_THREADS ?= 4
OWN_CHECKS = check-floorplan check-floorplan-fault check-floorplan-leaf-fault check-floorplan-spare-fault \
    check-floorplan-die-fault check-floorplan-track-fault check-floorplan-order-fault check-floorplan-utilization-fault \
    floorplan-rows-fault \
    check-accumulators check-accumulators-fault accumulator-report check-clocks check-clocks-fault \
    check-scan check-scan-fault check-scan-spare-fault check-slvt check-slvt-fault check-xprop check-xprop-fault \
    check-sram-read check-sram-read-fault check-flush check-flush-fault check-three-engines check-three-engines-fault \
    spare-eco-trial spare-eco-trial-fault equiv equiv-fault views views-check views-check-fault picture

signoff: final
	@mkdir -p build/signoff
	signoff run signoff/bfa.toml --out build/signoff/bfa -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/bfa.log 2>&1 & \
	signoff_pid=$$!; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check THREADS=$(CHECK_THREADS) CHECK_DEF=$(OUT)/6_final.def SCAN_DB=$(OUT)/6_final.odb \
	        SLVT_DEF=$(OUT)/6_final.def EQUIV_NETLIST=$(OUT)/6_final.v || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	$(MAKE) accumulator-compare accumulator-compare-fault THREADS=$(CHECK_THREADS) || failed="$$failed accumulator-compare"; \
	tail -40 build/signoff/bfa.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command and every own check passed"

tool-names:
	@echo $(TOOL_NAMES)

clean:
	rm -rf $(OUT)
