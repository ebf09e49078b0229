# Lane accumulator and norm sum timing

# Time the lane accumulators and norm sums on the extracted layout
ACC_DEF ?= $(OUT)/6_final.def
ACC_SPEF ?= $(OUT)/6_final.spef
ACC_SPEF_slow ?= $(ACC_SPEF)
ACC_SPEF_typical ?= $(ACC_SPEF)
ACC_SPEF_fast ?= $(ACC_SPEF)
ACC_LIBS_slow = $(SLOW_LIB_FILES)
ACC_LIBS_typical = $(TYPICAL_LIB_FILES)
ACC_LIBS_fast = $(FAST_LIB_FILES)
ACC_DIR ?= $(CHECKS)/accumulators
ACC_SESSIONS ?= func-slow func-typical func-fast shift-slow shift-typical shift-fast
ACC_TIMEOUT ?= 900

# Count the registers of each kind
ACC_ACCUMULATORS = $$((8 * $(NUM_ENGINES)))
ACC_NORMS = $(NUM_ENGINES)
ACC_COUNTS = --accumulators $(ACC_ACCUMULATORS) --norms $(ACC_NORMS)

.PHONY: accumulator-report accumulator-sessions check-accumulators check-accumulators-fault \
    accumulator-compare accumulator-compare-slacks accumulator-compare-fault

export NUM_ENGINES

# Session names are MODE-CORNER
acc_mode = $(word 1,$(subst -, ,$(1)))
acc_corner = $(word 2,$(subst -, ,$(1)))
acc_sdc = constraints/$(call acc_mode,$(1)).sdc
acc_spef = $(ACC_SPEF_$(call acc_corner,$(1)))
acc_libs = $(ACC_LIBS_$(call acc_corner,$(1)))
# With ACC_REFERENCES (sign-off's timing folder) each session takes sign-off's reference registers
# of its mode and corner from MODE/CORNER/effective.sdc there.
ACC_REFERENCES ?=
acc_corner_name = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
acc_reference = $(if $(ACC_REFERENCES),$(ACC_REFERENCES)/$(call acc_mode,$(1))/$(call acc_corner_name,$(call acc_corner,$(1)))/effective.sdc)

# Hash the inputs of a session, so that a later run reuses its result only while they stand
.PRECIOUS: $(ACC_DIR)/%.key
$(ACC_DIR)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ACC_DEF) $(call acc_spef,$*) $(call acc_sdc,$*) $(call acc_libs,$*) $(call acc_reference,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Time one mode at one corner in an openroad session of its own
$(ACC_DIR)/%.tsv: $(ACC_DIR)/%.key scripts/check_accumulators.tcl scripts/reference_sdc.tcl flow/setup.tcl
	@echo "accumulator-report: session $* started"
	@start=$$SECONDS; status=0; \
	MODE=$(call acc_mode,$*) CORNER=$(call acc_corner,$*) DEF_FILE=$(ACC_DEF) SPEF_FILE=$(call acc_spef,$*) \
	SDC_FILE=$(call acc_sdc,$*) REFERENCE_SDC=$(call acc_reference,$*) LIB_FILES="$(call acc_libs,$*)" RESULT=$@ \
	timeout $(ACC_TIMEOUT) $(OPENROAD) scripts/check_accumulators.tcl > $(ACC_DIR)/$*.log 2>&1 || status=$$?; \
	echo "accumulator-report: session $* ended with status $$status after $$((SECONDS - start)) s"; \
	exit $$status

accumulator-sessions: $(foreach session,$(ACC_SESSIONS),$(ACC_DIR)/$(session).tsv)

# Run the sessions side by side and merge them into one table
# Each session runs on one thread, so THREADS of them run at once.
accumulator-report:
	@mkdir -p $(ACC_DIR)
	@echo "accumulator-report: $(words $(ACC_SESSIONS)) sessions into $(ACC_DIR), $(THREADS) at a time"
	@$(MAKE) --no-print-directory -k -j$(THREADS) THREADS=1 accumulator-sessions || \
	    echo "accumulator-report: a session failed, see its log in $(ACC_DIR)"
	python3 scripts/accumulator_report.py --dir $(ACC_DIR) --sessions "$(ACC_SESSIONS)" \
	    $(ACC_COUNTS) --text $(ACC_DIR)/accumulators.rpt --csv $(ACC_DIR)/accumulators.csv

check-accumulators:
	$(call run_check,check-accumulators,$(ACC_DIR)/check.log,^Accumulators: .* 0 failures$$,\
	    $(MAKE) --no-print-directory accumulator-report)

# Show that the check fails on a copy in which bit 7 of acc_im_q in lane 1 and bit 5 of norm_q
# of each engine have other names, on a missing session and on negative slack
ACC_FAULT_DIR := $(CHECKS)/accumulators_fault
ACC_MERGE_FAULT = python3 scripts/accumulator_report.py $(ACC_COUNTS) \
    --text $(ACC_FAULT_DIR)/merge.rpt --csv $(ACC_FAULT_DIR)/merge.csv

check-accumulators-fault:
	@mkdir -p $(ACC_FAULT_DIR)/negative
	sed -e 's/g_lane\\\[1\\\]\.u_lane\.acc_im_q\\\[7\\\]/g_lane\\[1\\].u_lane.acc_im_bit7/g' \
	    -e 's/u_norm\.norm_q\\\[5\\\]/u_norm.norm_bit5/g' $(ACC_DEF) > $(ACC_FAULT_DIR)/renamed_bit.def
	$(call expect_failure,check-accumulators-fault,$(ACC_FAULT_DIR)/check.log,FAIL .*acc_im_q has 27 register bits,\
	    $(MAKE) --no-print-directory accumulator-report ACC_DIR=$(ACC_FAULT_DIR) \
	    ACC_DEF=$(ACC_FAULT_DIR)/renamed_bit.def ACC_SESSIONS=func-typical)
	@grep -q 'FAIL .*norm_q has 26 register bits' $(ACC_FAULT_DIR)/check.log || \
	    { echo "check-accumulators-fault: FAIL, the renamed norm_q bit was not reported (log $(ACC_FAULT_DIR)/check.log)"; exit 1; }
	@echo "check-accumulators-fault: PASS, the renamed norm_q bit was reported"
	$(call expect_failure,check-accumulators-fault,$(ACC_FAULT_DIR)/missing.log,FAIL shift-typical: no result,\
	    $(ACC_MERGE_FAULT) --dir $(ACC_FAULT_DIR) --sessions "func-typical shift-typical")
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$3 == "setup" && !done { $$5 = -$$5; done = 1 } { print }' \
	    $(ACC_FAULT_DIR)/func-typical.tsv > $(ACC_FAULT_DIR)/negative/func-typical.tsv
	$(call expect_failure,check-accumulators-fault,$(ACC_FAULT_DIR)/negative.log,FAIL .* setup slack -,\
	    $(ACC_MERGE_FAULT) --dir $(ACC_FAULT_DIR)/negative --sessions func-typical)

# Compare the report, made with the sign-off command's parasitics and reference registers, with its
# endpoint slacks. With its own picks the shift sessions of release 2.2 counted the scan_in paths
# from another register than sign-off and read them up to 2.4 ps apart.
# The modes in ACC_COMPARE_MODES must agree. The shift sessions hold scan_en at the flip-flops'
# SE pins alone, so the clock gates keep their CLK to GCLK arc as in sign-off, and both modes
# are held to the tolerance.
SIGNOFF_DIR ?= build/signoff/bfa
ACC_SIGNOFF_DIR ?= $(CHECKS)/accumulators_signoff
ACC_COMPARE_SLACKS ?= $(SIGNOFF_DIR)/timing/{mode}/{corner}/sta.tsv
ACC_COMPARE_MODES ?= func shift
ACC_COMPARE_OPTIONS ?=
ACC_COMPARE = python3 scripts/compare_accumulators.py --signoff '$(ACC_COMPARE_SLACKS)' \
    --spef '$(SIGNOFF_DIR)/parasitics/{corner}.spef' --agree '$(ACC_COMPARE_MODES)' \
    $(ACC_COUNTS) $(ACC_COMPARE_OPTIONS)

accumulator-compare:
	@status=0; $(MAKE) --no-print-directory accumulator-report ACC_DIR=$(ACC_SIGNOFF_DIR) \
	    ACC_SPEF_slow=$(SIGNOFF_DIR)/parasitics/SS.spef ACC_SPEF_typical=$(SIGNOFF_DIR)/parasitics/TT.spef \
	    ACC_SPEF_fast=$(SIGNOFF_DIR)/parasitics/FF.spef ACC_REFERENCES=$(SIGNOFF_DIR)/timing || status=$$?; \
	$(MAKE) --no-print-directory accumulator-compare-slacks || exit 1; \
	if [ $$status -ne 0 ]; then echo "FAIL the accumulator report failed, see $(ACC_SIGNOFF_DIR)/accumulators.rpt"; exit 1; fi

# Compare a report folder that exists, without timing it again
accumulator-compare-slacks:
	$(call run_check,accumulator-compare,$(ACC_SIGNOFF_DIR)/compare.log,^Accumulator compare: .* 0 failures$$,\
	    $(ACC_COMPARE) --report $(ACC_SIGNOFF_DIR) --sessions "$(ACC_SESSIONS)")

# Show that the comparison fails on a copy in which the first functional setup figure of an
# accumulator and of a norm sum at the typical corner are 2 ps larger, and on a missing session
ACC_COMPARE_FAULT_DIR := $(CHECKS)/accumulators_compare_fault

accumulator-compare-fault:
	@mkdir -p $(ACC_COMPARE_FAULT_DIR)
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$3 == "setup" && $$4 == "all" { kind = ($$2 ~ /norm_q$$/) } \
	    $$1 == "slack" && $$3 == "setup" && $$4 == "all" && !done[kind] { $$5 = sprintf("%.3f", $$5 + 2); done[kind] = 1 } { print }' \
	    $(ACC_SIGNOFF_DIR)/func-typical.tsv > $(ACC_COMPARE_FAULT_DIR)/func-typical.tsv
	@test "$$(diff $(ACC_SIGNOFF_DIR)/func-typical.tsv $(ACC_COMPARE_FAULT_DIR)/func-typical.tsv | grep -c '^>')" = 2 || \
	    { echo "accumulator-compare-fault: FAIL, no setup figure of each kind in $(ACC_SIGNOFF_DIR)/func-typical.tsv"; exit 1; }
	$(call expect_failure,accumulator-compare-fault,$(ACC_COMPARE_FAULT_DIR)/changed.log,^FAIL func-typical setup .*acc_.._q: .* ps apart .more than 1,\
	    $(ACC_COMPARE) --report $(ACC_COMPARE_FAULT_DIR) --sessions func-typical)
	@grep -q '^FAIL func-typical setup .*norm_q: .* ps apart .more than 1' $(ACC_COMPARE_FAULT_DIR)/changed.log || \
	    { echo "accumulator-compare-fault: FAIL, the moved norm_q figure was not reported (log $(ACC_COMPARE_FAULT_DIR)/changed.log)"; exit 1; }
	@echo "accumulator-compare-fault: PASS, the moved norm_q figure was reported"
	$(call expect_failure,accumulator-compare-fault,$(ACC_COMPARE_FAULT_DIR)/missing.log,^FAIL func-fast: no report,\
	    $(ACC_COMPARE) --report $(ACC_COMPARE_FAULT_DIR) --sessions func-fast)
