# Hand-off views

# The views are taken from the final stage's files as they stand and never start a layout stage,
# so run make final first. The final database dates them, and every view is made again when it
# is newer.
VIEWS ?= $(OUT)/views
VIEW_WORK := $(VIEWS)/work
VIEW_LOGS := $(VIEWS)/logs
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_PORTS := fb_tvalid fb_tdata[0] fb_tready st_tvalid st_tdata[0] st_tready axil_awvalid axil_rvalid \
    axil_rdata[0] irq
FINAL_DB := $(OUT)/6_final.odb
VIEW_FILES := bfa.gds bfa.v bfa_logic.v bfa.spef bfa.lef $(foreach mode,$(VIEW_MODES),bfa_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),bfa_$(corner).lib)
STA ?= sta -threads $(THREADS) -no_splash -exit
VIEW_ENV = OUT=$(OUT) VIEWS=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_PORTS='$(VIEW_PORTS)'

.PHONY: views views-check views-check-fault views-table

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

# Copy the layout, netlist and parasitics
# The SRAM cells of the GDS stay empty, because the platform gives the SRAM as an abstract only
# and its layout is merged at the chip.
$(VIEWS)/bfa.gds: $(FINAL_DB)
	@test $(OUT)/6_final.gds -nt $(FINAL_DB) || { echo "views: $(OUT)/6_final.gds is missing or older than the database, run make final" >&2; exit 1; }
	@mkdir -p $(dir $@)
	cp $(OUT)/6_final.gds $@

$(VIEWS)/bfa.v: $(FINAL_DB) $(OUT)/6_final.v
	@mkdir -p $(dir $@)
	cp $(OUT)/6_final.v $@

$(VIEWS)/bfa.spef: $(FINAL_DB) $(OUT)/6_final.spef
	@mkdir -p $(dir $@)
	cp $(OUT)/6_final.spef $@

# Write the abstract and the netlist without tap, filler and decap cells
$(VIEWS)/bfa.lef $(VIEWS)/bfa_logic.v &: $(FINAL_DB) scripts/abstract_views.tcl
	@mkdir -p $(VIEW_WORK) $(VIEW_LOGS)
	$(VIEW_ENV) $(PNR) scripts/abstract_views.tcl 2>&1 | tee $(VIEW_LOGS)/abstract.log

# Resolve the port budgets of each mode against the routed clock trees
$(VIEWS)/bfa_%.sdc: constraints/%.sdc $(FINAL_DB) $(OUT)/6_final.spef scripts/resolve_sdc.tcl
	@mkdir -p $(VIEW_WORK) $(VIEW_LOGS)
	$(VIEW_ENV) SDC_FILE=$< VIEW_SDC=$@ $(PNR) scripts/resolve_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/$*_sdc.log

# Write each corner's timing model from the functional mode without port drivers
$(VIEW_WORK)/func_no_driver.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/bfa_%.lib: $(FINAL_DB) $(OUT)/6_final.spef $(VIEW_WORK)/func_no_driver.sdc flow/views.tcl scripts/port_timing.tcl
	@mkdir -p $(VIEW_LOGS)
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/func_no_driver.sdc \
	$(PNR) flow/views.tcl 2>&1 | tee $(VIEW_LOGS)/$*.log

# Read every view back
# Each reader ends on a PASS line, and a warning that a view raises fails the check too. The
# platform's own Liberty warnings come before the views are read and are left out, as are the
# tap, filler and decap cells of the full netlist, which have no Liberty.
VIEW_CHECKS := $(VIEW_WORK)/check
VIEW_READ_ENV = $(VIEW_ENV) VIEW_LEF=$(VIEWS)/bfa.lef DEF_FILE=$(OUT)/6_final.def
define read_back
	@mkdir -p $(VIEW_CHECKS)
	@status=0; $(2) > $(VIEW_CHECKS)/$(1).log 2>&1 || status=$$?; grep '^Views:' $(VIEW_CHECKS)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^Views: .* PASS\b' $(VIEW_CHECKS)/$(1).log; then \
	    echo "views-check: FAIL, $(1) (exit status $$status, log $(VIEW_CHECKS)/$(1).log)"; exit 1; fi; \
	if awk 'tail && tolower($$0) ~ /^\[?(warning|error)/ && !/ORD-2011.* (DECAP|FILLER|TAPCELL)/ { print; found = 1 } /^Views: platform read/ { tail = 1 } \
	    END { exit !found }' $(VIEW_CHECKS)/$(1).log; then \
	    echo "views-check: FAIL, $(1) printed warnings (log $(VIEW_CHECKS)/$(1).log)"; exit 1; fi
endef

read_netlist = $(call read_back,netlist_$(1),$(VIEW_ENV) VIEW_MODE=$(1) VIEW_NETLIST=$(VIEWS)/bfa_logic.v \
    VIEW_SPEF=$(VIEWS)/bfa.spef VIEW_SDC=$(VIEWS)/bfa_$(1).sdc $(STA) scripts/read_netlist_views.tcl)
read_liberty = $(call read_back,liberty_$(1),$(VIEW_ENV) VIEW_CORNER=$(1) VIEW_NETLIST=$(VIEWS)/bfa.v \
    VIEW_LIB=$(VIEWS)/bfa_$(1).lib VIEW_SDC=$(VIEW_WORK)/func_no_driver.sdc $(STA) scripts/read_liberty_views.tcl)

# The Liberty views must time the sample ports within this many ps of the routed block
VIEW_LIMIT := 2.0

views-check: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEW_WORK)/func_no_driver.sdc
	@test -f $(OUT)/6_final.def || { echo "views-check: FAIL, $(OUT)/6_final.def is missing"; exit 1; }
	$(call read_back,abstract,$(VIEW_READ_ENV) VIEW_NETLIST=$(VIEWS)/bfa.v $(OPENROAD) scripts/read_views.tcl)
	$(call read_netlist,func)
	$(call read_netlist,shift)
	$(call read_liberty,slow)
	$(call read_liberty,typical)
	$(call read_liberty,fast)
	@tclsh scripts/compare_views.tcl $(VIEW_WORK) $(VIEW_LIMIT) $(VIEW_CORNERS) > $(VIEW_CHECKS)/compare.rst
	@echo "views-check: PASS, with $$(sed -n 's/^Views: shift netlist.* with \([0-9]*\) endpoints untimed.*/\1/p' $(VIEW_CHECKS)/netlist_shift.log) shift endpoints untimed behind the clock gates"

# Print the comparison of the models with the routed block
views-table:
	@tclsh scripts/compare_views.tcl $(VIEW_WORK) - $(VIEW_CORNERS)

# Show that the check fails on an abstract without one pin, on a Liberty without one port, on a
# model 10 ps away from the block and on a shift SDC without the output delays of the core chains
VIEW_FAULT := $(VIEW_WORK)/fault

views-check-fault: $(VIEWS)/bfa.lef $(VIEWS)/bfa_typical.lib $(VIEWS)/bfa.v $(VIEWS)/bfa_logic.v $(VIEWS)/bfa_shift.sdc \
    $(VIEW_WORK)/func_no_driver.sdc
	@test -f $(VIEW_WORK)/ports_model_slow.txt || { echo "views-check-fault: FAIL, no port timing of the models, run make views-check first"; exit 1; }
	@mkdir -p $(VIEW_FAULT)
	awk '$$1 == "PIN" && $$2 == "st_tvalid" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "st_tvalid" { skip = 0 }' \
	    $(VIEWS)/bfa.lef > $(VIEW_FAULT)/bfa.lef
	sed 's/pin("fb_tvalid")/pin("fb_tvalid_unknown")/' $(VIEWS)/bfa_typical.lib > $(VIEW_FAULT)/bfa_typical.lib
	@test "$$(grep -c '^  PIN ' $(VIEW_FAULT)/bfa.lef)" -eq "$$(( $$(grep -c '^  PIN ' $(VIEWS)/bfa.lef) - 1 ))" || \
	    { echo "views-check-fault: FAIL, st_tvalid was not taken out of the abstract"; exit 1; }
	$(call expect_failure,views-check-fault,$(VIEW_FAULT)/abstract.log,pin count differs,$(VIEW_READ_ENV) \
	    VIEW_LEF=$(VIEW_FAULT)/bfa.lef VIEW_NETLIST=$(VIEWS)/bfa.v $(OPENROAD) scripts/read_views.tcl)
	$(call expect_failure,views-check-fault,$(VIEW_FAULT)/liberty.log,lacks 1 of [0-9]* port bits: fb_tvalid,$(VIEW_ENV) \
	    VIEW_CORNER=typical VIEW_NETLIST=$(VIEWS)/bfa.v VIEW_LIB=$(VIEW_FAULT)/bfa_typical.lib VIEW_WORK=$(VIEW_FAULT) \
	    VIEW_SDC=$(VIEW_WORK)/func_no_driver.sdc $(STA) scripts/read_liberty_views.tcl)
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/ports_model_$(corner).txt $(VIEW_WORK)/ports_block_$(corner).txt) $(VIEW_FAULT)
	awk '$$1 == "st_tvalid" && $$2 == "output_max" { $$4 = sprintf("%.2f", $$4 + 10) } { print }' \
	    $(VIEW_WORK)/ports_model_slow.txt > $(VIEW_FAULT)/ports_model_slow.txt
	$(call expect_failure,views-check-fault,$(VIEW_FAULT)/compare.log,Compare: FAIL.*st_tvalid output_max,{ tclsh \
	    scripts/compare_views.tcl $(VIEW_FAULT) $(VIEW_LIMIT) $(VIEW_CORNERS) > /dev/null; })
	grep -v 'set_output_delay .*\$$core_scan_out$$' $(VIEWS)/bfa_shift.sdc > $(VIEW_FAULT)/bfa_shift.sdc
	@test "$$(( $$(wc -l < $(VIEWS)/bfa_shift.sdc) - $$(wc -l < $(VIEW_FAULT)/bfa_shift.sdc) ))" -eq 2 || \
	    { echo "views-check-fault: FAIL, the scan_out delays were not taken out of the shift SDC"; exit 1; }
	$(call expect_failure,views-check-fault,$(VIEW_FAULT)/shift.log,have an arrival but no constraint,$(VIEW_ENV) \
	    VIEW_MODE=shift VIEW_NETLIST=$(VIEWS)/bfa_logic.v VIEW_SPEF=$(VIEWS)/bfa.spef VIEW_SDC=$(VIEW_FAULT)/bfa_shift.sdc \
	    $(STA) scripts/read_netlist_views.tcl)
