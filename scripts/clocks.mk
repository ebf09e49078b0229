# Clock tree report

# Layout and bounds
CLOCK_DEF ?= $(OUT)/6_final.def
CLOCK_SPEF ?= $(OUT)/6_final.spef
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow typical fast
CLOCK_SKEW_MAX ?= 40
CLOCK_CROSSING_MAX ?= 35
CLOCK_SRAM_LEAD_MIN ?= $(SRAM_CLOCK_LEAD_MIN)
CLOCK_TIMEOUT ?= 600
CLOCK_DIR := $(CHECKS)/clocks

.PHONY: check-clocks check-clocks-fault

export CLOCK_SKEW_MAX CLOCK_CROSSING_MAX CLOCK_SRAM_LEAD_MIN

# Time one mode at one corner
# Arguments: folder, DEF, mode, corner. A session that fails leaves no report, and the summary
# fails on that.
define clock_session
$(1)/$(3)_$(4).rpt: FORCE
	@mkdir -p $(1)
	@rm -f $$@
	@echo "check-clocks: timing $(3) mode at the $(4) corner, log $(1)/$(3)_$(4).log"
	@start=$$$$(date +%s); \
	CLOCK_DEF=$(2) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE=$(3) CLOCK_CORNER=$(4) CLOCK_REPORT=$$@ \
	SDC_FILE=constraints/$(3).sdc timeout $(CLOCK_TIMEOUT) $(OPENROAD) scripts/check_clocks.tcl \
	    > $(1)/$(3)_$(4).log 2>&1 || echo "check-clocks: the $(3) $(4) session ended with status $$$$?"; \
	{ grep '^Clocks: ' $(1)/$(3)_$(4).log || true; } | tail -n 4; \
	echo "check-clocks: $(3) $(4) took $$$$(( $$$$(date +%s) - start )) s"
endef

clock_reports = $(foreach mode,$(2),$(foreach corner,$(3),$(1)/$(mode)_$(corner).rpt))

# Summarize the sessions and give one verdict
# Arguments: folder, DEF, modes, corners.
clock_summary = CLOCK_SUMMARY=$(1)/summary.rpt CLOCK_DEF=$(2) CLOCK_REPORTS="$(call clock_reports,$(1),$(3),$(4))" \
    $(OPENROAD) scripts/check_clocks.tcl

$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
    $(eval $(call clock_session,$(CLOCK_DIR),$(CLOCK_DEF),$(mode),$(corner)))))

check-clocks: $(call clock_reports,$(CLOCK_DIR),$(CLOCK_MODES),$(CLOCK_CORNERS))
	$(call run_check,check-clocks,$(CLOCK_DIR)/check.log,^CLOCKS PASS,\
	    $(call clock_summary,$(CLOCK_DIR),$(CLOCK_DEF),$(CLOCK_MODES),$(CLOCK_CORNERS)))

# Show that the check fails on a copy in which one core_clk leaf buffer is a delay cell
# One session at the slow corner is enough to see the skew fail. A weak buffer is not enough:
# on a leaf with few registers BUFx2 moved the latest register by 3 ps only.
CLOCK_FAULT_DIR := $(CHECKS)/clocks_fault
CLOCK_FAULT_CELL ?= HB4xp67_ASAP7_75t_L
CLOCK_FAULT_DEF := $(CLOCK_FAULT_DIR)/weak_leaf.def

$(CLOCK_FAULT_DEF): FORCE
	@mkdir -p $(CLOCK_FAULT_DIR)
	awk -v cell=$(CLOCK_FAULT_CELL) '!done && $$1 == "-" && $$2 ~ /^clkbuf_leaf_[0-9]+_core_clk$$/ && $$3 ~ /^BUFx12f_/ \
	    { print "check-clocks-fault: " $$2 " " $$3 " becomes " cell > "/dev/stderr"; $$3 = cell; done = 1 } { print }' \
	    $(CLOCK_DEF) > $@
	@test "$$(diff $(CLOCK_DEF) $@ | grep -c '^>')" = 1 || \
	    { echo "check-clocks-fault: FAIL, no BUFx12f leaf buffer of core_clk in $(CLOCK_DEF)"; rm -f $@; exit 1; }

$(eval $(call clock_session,$(CLOCK_FAULT_DIR),$(CLOCK_FAULT_DEF),func,slow))
$(CLOCK_FAULT_DIR)/func_slow.rpt: $(CLOCK_FAULT_DEF)

check-clocks-fault: $(CLOCK_FAULT_DIR)/func_slow.rpt
	$(call expect_failure,check-clocks-fault,$(CLOCK_FAULT_DIR)/check.log,^CLOCKS FAIL: .*core_clk register skew,\
	    $(call clock_summary,$(CLOCK_FAULT_DIR),$(CLOCK_FAULT_DEF),func,slow))

# Stage delays of the core_clk register tree and the SRAM clock path, one corner a session
# The routed layout is read with its extracted parasitics, one file for each corner
# (STAGES_SPEF_DIR/SS.spef, TT.spef, FF.spef as sign-off writes them).
STAGES_DEF ?= $(OUT)/6_final.def
STAGES_SPEF_DIR ?= $(CLASS_SPEF_DIR)
STAGES_DIR ?= $(REPORTS)
.PHONY: clock-stages
clock-stages:
	@test -f $(STAGES_DEF) || { echo "clock-stages: $(STAGES_DEF) is missing" >&2; exit 1; }
	@mkdir -p $(STAGES_DIR) $(LOGS)
	for pair in slow:SS typical:TT fast:FF; do \
	    corner=$${pair%:*}; name=$${pair#*:}; \
	    test -f $(STAGES_SPEF_DIR)/$$name.spef || { echo "clock-stages: $(STAGES_SPEF_DIR)/$$name.spef is missing" >&2; exit 1; }; \
	    DEF_FILE=$(STAGES_DEF) SPEF_FILE=$(STAGES_SPEF_DIR)/$$name.spef SDC_FILE=constraints/func.sdc CORNER=$$corner \
	    REPORT=$(STAGES_DIR)/clock_stages_$$name.rpt $(OPENROAD) scripts/clock_stages.tcl > $(LOGS)/clock_stages_$$name.log 2>&1 & \
	done; wait; \
	for name in SS TT FF; do grep -q '^Register tree' $(STAGES_DIR)/clock_stages_$$name.rpt 2>/dev/null || \
	    { echo "clock-stages: no report at $$name, see $(LOGS)/clock_stages_$$name.log" >&2; exit 1; }; done
