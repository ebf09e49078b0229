# Lane accumulator timing

# Time the lane accumulators on the extracted layout
ACC_DEF ?= $(OUT)/6_final.def
ACC_SPEF ?= $(OUT)/6_final.spef

.PHONY: check-accumulators check-accumulators-fault

export NUM_ENGINES

check-accumulators:
	@mkdir -p $(CHECKS)/accumulators
	$(call run_check,check-accumulators,$(CHECKS)/accumulators/check.log,^Accumulators: .* 0 failures$$,\
	    DEF_FILE=$(ACC_DEF) SPEF_FILE=$(ACC_SPEF) SDC_FILE=constraints/func.sdc REPORT=$(CHECKS)/accumulators/accumulators.rpt \
	    $(OPENROAD) scripts/check_accumulators.tcl)

# Show that the check fails on a copy in which one bit of one accumulator has another name
ACC_FAULT_DIR := $(CHECKS)/accumulators_fault

check-accumulators-fault:
	@mkdir -p $(ACC_FAULT_DIR)
	sed 's/g_lane\\\[1\\\]\.u_lane\.acc_im_q\\\[7\\\]/g_lane\\[1\\].u_lane.acc_im_bit7/g' $(ACC_DEF) > $(ACC_FAULT_DIR)/renamed_bit.def
	$(call expect_failure,check-accumulators-fault,$(ACC_FAULT_DIR)/check.log,FAIL .*acc_im_q has 27 register bits,\
	    DEF_FILE=$(ACC_FAULT_DIR)/renamed_bit.def SPEF_FILE=$(ACC_SPEF) SDC_FILE=constraints/func.sdc \
	    REPORT=$(ACC_FAULT_DIR)/accumulators.rpt $(OPENROAD) scripts/check_accumulators.tcl)
