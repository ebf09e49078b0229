# Design checks

CHECKS ?= build/checks
CHECK_TIMEOUT ?= 1800

.PHONY: check-xprop check-xprop-fault check-sram-read check-sram-read-fault check-scan check-scan-fault check-slvt check-slvt-fault scan-netlist \
    check-flush check-flush-fault check-three-engines check-three-engines-fault check-flush-case check-flush-case-fault check-flush-edge check-flush-edge-fault \
    prove-mutants prove-mutants-fault

# Run a check, keep its log and end with one verdict line
# Arguments: name, log, line that a pass prints, command.
define run_check
	@mkdir -p $(dir $(2))
	@status=0; $(4) 2>&1 | tee $(2) || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '$(3)' $(2); then echo "$(1): PASS"; \
	else echo "$(1): FAIL (exit status $$status, log $(2))"; exit 1; fi
endef

# Run a check on a broken input and require it to fail with the given message
# Arguments: name, log, message that the failure must print, command.
define expect_failure
	@mkdir -p $(dir $(2))
	@status=0; $(4) 2>&1 | tee $(2) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed the broken input (log $(2))"; exit 1; fi; \
	if ! grep -q '$(3)' $(2); then echo "$(1): FAIL, the check failed without reporting '$(3)' (log $(2))"; exit 1; fi; \
	echo "$(1): PASS, the check failed on the broken input as it must"
endef

# Take the simulator's thread option from tools.mk
sim_threads = $(if $(SIM_THREADS),$(SIM_THREADS),$(error SIM_THREADS is not set in tools/tools.mk))
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM) $(sim_threads) -f

# Check the RTL outputs in four states after reset
XPROP_DIR := $(CHECKS)/xprop
XPROP_BENCH := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/xprop/bfa_xprop_tb.sv

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(RTL_FILES) $(XPROP_BENCH) > $(XPROP_DIR)/files.f
	@echo "check-xprop: $(words $(RTL_FILES)) RTL files, both resets held for 4 cycles of their clocks"
	$(call run_check,check-xprop,$(XPROP_DIR)/sim.log,^XPROP PASS,$(CHECK_SIM) $(XPROP_DIR)/files.f)

# Show that the check fails on a copy of the RTL in which axil_bresp has no reset
XPROP_FAULT_DIR := $(CHECKS)/xprop_fault

check-xprop-fault:
	@rm -rf $(XPROP_FAULT_DIR)
	@mkdir -p $(XPROP_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(XPROP_FAULT_DIR)/rtl/
	sed '/^ *bresp_q *<= OKAY;$$/d' rtl/bfa_cfg.sv > $(XPROP_FAULT_DIR)/rtl/bfa_cfg.sv
	@test "$$(diff rtl/bfa_cfg.sv $(XPROP_FAULT_DIR)/rtl/bfa_cfg.sv | grep -c '^<')" = 1 || \
	    { echo "check-xprop-fault: FAIL, the reset of bresp_q was not found in rtl/bfa_cfg.sv"; exit 1; }
	@printf '%s\n' $(addprefix $(XPROP_FAULT_DIR)/,$(RTL_FILES)) $(XPROP_BENCH) > $(XPROP_FAULT_DIR)/files.f
	$(call expect_failure,check-xprop-fault,$(XPROP_FAULT_DIR)/sim.log,axil_bresp unknown,$(CHECK_SIM) $(XPROP_FAULT_DIR)/files.f)

# Run the unit bench with the stale-read assertion of the SRAM pairs
# Behind their clock gates the SRAM models hold their last word, so a read of stale data is caught
# by the assertion beside each pair and not by X at the outputs.
SRAM_READ_DIR := $(CHECKS)/sram_read
UNIT_FILES = $(shell cat tb/unit/bfa_unit.f)

check-sram-read:
	@mkdir -p $(SRAM_READ_DIR)
	@printf '%s\n' $(UNIT_FILES) > $(SRAM_READ_DIR)/files.f
	$(call run_check,check-sram-read,$(SRAM_READ_DIR)/sim.log,^PASS,$(CHECK_SIM) $(SRAM_READ_DIR)/files.f --top bfa_unit_tb)

# Show that the assertion fires on a copy of the RTL whose SRAM gates pass writes only
SRAM_READ_FAULT_DIR := $(CHECKS)/sram_read_fault

check-sram-read-fault:
	@rm -rf $(SRAM_READ_FAULT_DIR)
	@mkdir -p $(SRAM_READ_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(SRAM_READ_FAULT_DIR)/rtl/
	sed 's/^\( *\.enable *\)(select),$$/\1(select \&\& write),/' rtl/bfa_sram.sv > $(SRAM_READ_FAULT_DIR)/rtl/bfa_sram.sv
	@test "$$(diff rtl/bfa_sram.sv $(SRAM_READ_FAULT_DIR)/rtl/bfa_sram.sv | grep -c '^<')" = 1 || \
	    { echo "check-sram-read-fault: FAIL, the gate enable was not found in rtl/bfa_sram.sv"; exit 1; }
	@printf '%s\n' $(foreach file,$(UNIT_FILES),$(if $(filter rtl/%,$(file)),$(SRAM_READ_FAULT_DIR)/$(file),$(file))) \
	    > $(SRAM_READ_FAULT_DIR)/files.f
	$(call expect_failure,check-sram-read-fault,$(SRAM_READ_FAULT_DIR)/sim.log,stale SRAM read,$(CHECK_SIM) $(SRAM_READ_FAULT_DIR)/files.f --top bfa_unit_tb)

# Shift patterns through the chains of the latest layout
SCAN_DB ?= $(OUT)/6_final.odb
SCAN_RECORD ?= $(OUT)/scan_chains.txt
SCAN_DIR := $(CHECKS)/scan
SCAN_MACRO_MODELS := tb/models/fakeram_256x128.sv

scan-netlist:
	@test -f $(SCAN_DB) || { echo "check-scan: FAIL, $(SCAN_DB) is missing"; exit 1; }
	@test -f $(SCAN_RECORD) || { echo "check-scan: FAIL, $(SCAN_RECORD) is missing"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/bfa.v $(SCAN_DIR)/cells.v
	cp $(SCAN_RECORD) $(SCAN_DIR)/scan_chains.txt
	DB_FILE=$(SCAN_DB) CHAINS_FILE=$(SCAN_DIR)/scan_chains.txt NETLIST=$(SCAN_DIR)/bfa.v \
	    $(PNR) scripts/scan_netlist.tcl 2>&1 | tee $(SCAN_DIR)/netlist.log || \
	    { echo "check-scan: FAIL, no netlist of the layout (log $(SCAN_DIR)/netlist.log)"; exit 1; }
	python3 tb/scan/cell_models.py --netlist $(SCAN_DIR)/bfa.v --skip $(basename $(notdir $(SCAN_MACRO_MODELS))) \
	    --out $(SCAN_DIR)/cells.v $(filter-out $(LIB_DIR)/fakeram%,$(SLOW_LIB_FILES)) || \
	    { echo "check-scan: FAIL, no cell models"; exit 1; }

check-scan: scan-netlist
	@printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODELS) $(SCAN_DIR)/bfa.v tb/scan/bfa_scan_tb.sv > $(SCAN_DIR)/files.f
	$(call run_check,check-scan,$(SCAN_DIR)/sim.log,^SCAN PASS,$(CHECK_SIM) $(SCAN_DIR)/files.f +chains=$(SCAN_DIR)/scan_chains.txt)

# Show that the check fails on a netlist copy in which two chains exchange their tails
SCAN_FAULT_LINKS ?= 1:900 2:900
SCAN_FAULT_DIR := $(CHECKS)/scan_fault

check-scan-fault: scan-netlist
	@mkdir -p $(SCAN_FAULT_DIR)
	python3 tb/scan/swap_links.py --netlist $(SCAN_DIR)/bfa.v --chains $(SCAN_DIR)/scan_chains.txt \
	    --first $(word 1,$(SCAN_FAULT_LINKS)) --second $(word 2,$(SCAN_FAULT_LINKS)) --out $(SCAN_FAULT_DIR)/bfa.v
	@printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODELS) $(SCAN_FAULT_DIR)/bfa.v tb/scan/bfa_scan_tb.sv > $(SCAN_FAULT_DIR)/files.f
	$(call expect_failure,check-scan-fault,$(SCAN_FAULT_DIR)/sim.log,^SCAN FAIL: 2 of 16,$(CHECK_SIM) $(SCAN_FAULT_DIR)/files.f +chains=$(SCAN_DIR)/scan_chains.txt)

# Show that the netlist step fails on a copy in which a spare flop's scan input is open
SCAN_SPARE_PIN ?= $(SPARE_PREFIX)r0c00_flop0/SI

check-scan-spare-fault:
	@test -f $(SCAN_DB) || { echo "check-scan-spare-fault: FAIL, $(SCAN_DB) is missing"; exit 1; }
	@mkdir -p $(SCAN_FAULT_DIR)
	DB_FILE=$(SCAN_DB) SPARE_PIN=$(SCAN_SPARE_PIN) OUT_DB=$(SCAN_FAULT_DIR)/open_spare.odb $(PNR) scripts/open_spare_pin.tcl
	cp $(SCAN_RECORD) $(SCAN_FAULT_DIR)/scan_chains.txt
	$(call expect_failure,check-scan-spare-fault,$(SCAN_FAULT_DIR)/open_spare.log,^Netlist: spare input not tied,DB_FILE=$(SCAN_FAULT_DIR)/open_spare.odb CHAINS_FILE=$(SCAN_FAULT_DIR)/scan_chains.txt NETLIST=$(SCAN_FAULT_DIR)/open_spare.v $(PNR) scripts/scan_netlist.tcl)

# Count the SLVT cells of the latest layout
SLVT_DEF ?= $(OUT)/3_place.def

check-slvt:
	$(call run_check,check-slvt,$(CHECKS)/slvt/check.log,^SLVT PASS,python3 scripts/check_slvt.py $(SLVT_DEF) --max-share $(SLVT_MAX_SHARE))

# Show that the check fails on a copy in which every SDFHx1 flop is SLVT
SLVT_FAULT_DIR := $(CHECKS)/slvt_fault

check-slvt-fault:
	@mkdir -p $(SLVT_FAULT_DIR)
	sed 's/ SDFHx1_ASAP7_75t_L / SDFHx1_ASAP7_75t_SL /' $(SLVT_DEF) > $(SLVT_FAULT_DIR)/slvt_flops.def
	$(call expect_failure,check-slvt-fault,$(SLVT_FAULT_DIR)/check.log,^SLVT FAIL: SLVT share,python3 scripts/check_slvt.py $(SLVT_FAULT_DIR)/slvt_flops.def --max-share $(SLVT_MAX_SHARE))

# FLUSH at a report boundary, the model's case and the edge sweep
FLUSH_DIR := $(CHECKS)/flush
FLUSH_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv

check-flush: check-flush-case check-flush-edge
check-flush-fault: check-flush-case-fault check-flush-edge-fault

# Play the case of tests/flush, which the testbench reads as its case "partial"
check-flush-case:
	@mkdir -p $(FLUSH_DIR)/case
	@printf '%s\n' $(RTL_FILES) $(FLUSH_MODELS) tb/bfa_tb.sv > $(FLUSH_DIR)/case/files.f
	@echo "check-flush-case: tests/flush/partial, FLUSH after the last beat and after the header of a report"
	$(call run_check,check-flush-case,$(FLUSH_DIR)/case/sim.log,^BENCH PASS,$(CHECK_SIM) $(FLUSH_DIR)/case/files.f +test=partial +cases=tests/flush)

# Show that the case fails when token 33 is expected to load user 1, as it would if the header
# taken after the FLUSH had joined the closing sounding
check-flush-case-fault:
	@rm -rf $(FLUSH_DIR)/case_fault
	@mkdir -p $(FLUSH_DIR)/case_fault/partial
	cp tests/flush/partial/expect.hex $(FLUSH_DIR)/case_fault/partial/
	awk '!done && /^0320.*00000201$$/ { sub(/00000201$$/, "00000003"); done = 1 } { print }' \
	    tests/flush/partial/stim.hex > $(FLUSH_DIR)/case_fault/partial/stim.hex
	@test "$$(diff tests/flush/partial/stim.hex $(FLUSH_DIR)/case_fault/partial/stim.hex | grep -c '^<')" = 1 || \
	    { echo "check-flush-case-fault: FAIL, the SOUNDING_USERS read of token 33 was not found"; exit 1; }
	@printf '%s\n' $(RTL_FILES) $(FLUSH_MODELS) tb/bfa_tb.sv > $(FLUSH_DIR)/case_fault/files.f
	$(call expect_failure,check-flush-case-fault,$(FLUSH_DIR)/case_fault/sim.log,address 20 reads 00000201,$(CHECK_SIM) $(FLUSH_DIR)/case_fault/files.f +test=partial +cases=$(FLUSH_DIR)/case_fault)

# Sweep the header's edge around the write response of a FLUSH
check-flush-edge:
	@mkdir -p $(FLUSH_DIR)/edge
	@printf '%s\n' $(RTL_FILES) $(FLUSH_MODELS) tb/flush/bfa_flush_tb.sv > $(FLUSH_DIR)/edge/files.f
	@echo "check-flush-edge: headers taken 2 cycles before to 4 cycles after the edge that raises bvalid"
	$(call run_check,check-flush-edge,$(FLUSH_DIR)/edge/sim.log,^FLUSH EDGE PASS,$(CHECK_SIM) $(FLUSH_DIR)/edge/files.f)

# Show that the sweep fails on a copy of the parser that acts on the falling edge of the command,
# two cycles late
check-flush-edge-fault:
	@rm -rf $(FLUSH_DIR)/edge_fault
	@mkdir -p $(FLUSH_DIR)/edge_fault/rtl
	@cp $(RTL_FILES) $(FLUSH_DIR)/edge_fault/rtl/
	sed 's/flush_request_q <= flush \&\& !flush_seen_q;/flush_request_q <= !flush \&\& flush_seen_q;/' \
	    rtl/bfa_parser.sv > $(FLUSH_DIR)/edge_fault/rtl/bfa_parser.sv
	@test "$$(diff rtl/bfa_parser.sv $(FLUSH_DIR)/edge_fault/rtl/bfa_parser.sv | grep -c '^<')" = 1 || \
	    { echo "check-flush-edge-fault: FAIL, the FLUSH request was not found in rtl/bfa_parser.sv"; exit 1; }
	@printf '%s\n' $(addprefix $(FLUSH_DIR)/edge_fault/,$(RTL_FILES)) $(FLUSH_MODELS) tb/flush/bfa_flush_tb.sv \
	    > $(FLUSH_DIR)/edge_fault/files.f
	$(call expect_failure,check-flush-edge-fault,$(FLUSH_DIR)/edge_fault/sim.log,^FLUSH EDGE FAIL,$(CHECK_SIM) $(FLUSH_DIR)/edge_fault/files.f)

# Run the workload case on a build with three engines
# The testbench is fixed and sets no parameter, so the build is a copy of the RTL whose top has
# NUM_ENGINES = 3. The sign-off bench runs the default build of two engines.
ENGINES_DIR := $(CHECKS)/three_engines
engines_top = sed 's/^  parameter int NUM_ENGINES = 2$$/  parameter int NUM_ENGINES = 3/' rtl/bfa.sv > $(1)/rtl/bfa.sv; \
    test "$$(diff rtl/bfa.sv $(1)/rtl/bfa.sv | grep -c '^<')" = 1 || \
    { echo "$(2): FAIL, the parameter NUM_ENGINES was not found in rtl/bfa.sv"; exit 1; }

check-three-engines:
	@rm -rf $(ENGINES_DIR)/case
	@mkdir -p $(ENGINES_DIR)/case/rtl
	@cp $(RTL_FILES) $(ENGINES_DIR)/case/rtl/
	@$(call engines_top,$(ENGINES_DIR)/case,check-three-engines)
	@printf '%s\n' $(addprefix $(ENGINES_DIR)/case/,$(RTL_FILES)) $(FLUSH_MODELS) tb/bfa_tb.sv > $(ENGINES_DIR)/case/files.f
	@echo "check-three-engines: tests/cases/workload on NUM_ENGINES = 3"
	$(call run_check,check-three-engines,$(ENGINES_DIR)/case/sim.log,^BENCH PASS,$(CHECK_SIM) $(ENGINES_DIR)/case/files.f +test=workload +cases=tests/cases)

# Show that the run fails when three engines share the one queue of the two-engine fetch unit
check-three-engines-fault:
	@rm -rf $(ENGINES_DIR)/fault
	@mkdir -p $(ENGINES_DIR)/fault/rtl
	@cp $(RTL_FILES) $(ENGINES_DIR)/fault/rtl/
	@$(call engines_top,$(ENGINES_DIR)/fault,check-three-engines-fault)
	sed 's/if (NUM_ENGINES > 2) begin : g_lanes/if (NUM_ENGINES > 3) begin : g_lanes/' \
	    rtl/bfa_fetch.sv > $(ENGINES_DIR)/fault/rtl/bfa_fetch.sv
	@test "$$(diff rtl/bfa_fetch.sv $(ENGINES_DIR)/fault/rtl/bfa_fetch.sv | grep -c '^<')" = 1 || \
	    { echo "check-three-engines-fault: FAIL, the lane fetch was not found in rtl/bfa_fetch.sv"; exit 1; }
	@printf '%s\n' $(addprefix $(ENGINES_DIR)/fault/,$(RTL_FILES)) $(FLUSH_MODELS) tb/bfa_tb.sv > $(ENGINES_DIR)/fault/files.f
	$(call expect_failure,check-three-engines-fault,$(ENGINES_DIR)/fault/sim.log,exceeds the 256 of the specification,$(CHECK_SIM) $(ENGINES_DIR)/fault/files.f +test=workload +cases=tests/cases)

# Prove the control mutants that survive the sign-off draw equal to the RTL
# The sign-off command's own proof does not decide them in its time (Verification, section
# Mutants). Each proof writes the mutant's change into a copy of its module and proves the copy
# equal to the RTL with Yosys; the fault target writes a change that alters the function in its
# place, which each proof must reject.
MUTANT_DIR := $(CHECKS)/mutants
SURVIVORS := 99 102 110
YOSYS ?= yosys
SBY ?= sby

prove-mutants:
	@status=0; for m in $(SURVIVORS); do \
	    python3 scripts/prove_mutant.py $$m --yosys $(YOSYS) --sby $(SBY) --work $(MUTANT_DIR)/$$m || status=1; done; \
	if [ $$status -eq 0 ]; then echo "prove-mutants: PASS"; else echo "prove-mutants: FAIL"; exit 1; fi

prove-mutants-fault:
	$(call expect_failure,prove-mutants-fault,$(MUTANT_DIR)/fault_102.log,FAIL. mutant 102 (broken input) was not proved equal,\
	    python3 scripts/prove_mutant.py 102 --fault --yosys $(YOSYS) --work $(MUTANT_DIR)/fault_102)
	$(call expect_failure,prove-mutants-fault,$(MUTANT_DIR)/fault_110.log,FAIL. mutant 110 (broken input) was not proved equal,\
	    python3 scripts/prove_mutant.py 110 --fault --yosys $(YOSYS) --work $(MUTANT_DIR)/fault_110)
	$(call expect_failure,prove-mutants-fault,$(MUTANT_DIR)/fault_99.log,FAIL. mutant 99 (broken input) was not proved equal,\
	    python3 scripts/prove_mutant.py 99 --fault --yosys $(YOSYS) --sby $(SBY) --work $(MUTANT_DIR)/fault_99)
