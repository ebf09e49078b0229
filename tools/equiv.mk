# Equivalence check

EQUIV_NETLIST ?= $(OUT)/1_synth.v
EQUIV_BUDGET_S ?= 3600
EQUIV_DB ?= $(OUT)/3_place.odb
EQUIV_VERSION := $(shell eqcheck --version)

equiv_name = $(basename $(notdir $(EQUIV_NETLIST)))
equiv_dir = $(OUT)/equiv
equiv_reference = $(equiv_dir)/reference/$(TOP).v
equiv_netlist = $(equiv_dir)/netlist/$(equiv_name).v
equiv_fault = $(equiv_dir)/fault/$(equiv_name).v

# Keep the default goal of the including makefile
equiv_default_goal := $(.DEFAULT_GOAL)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

.PHONY: equiv equiv-fault equiv-inputs equiv-db-netlist

# Job file
# Paths are relative to the real output folder, because the checker refuses inputs in its working
# folder and any path that passes a link or "..".
# Every array read of the RTL stays in range, so x of the reference is left free and not taken
# as a don't-care, which is the stricter claim. Both clocks are listed and the
# pulse rule is off, so glitches and clock crossings are left to timing and sign-off. Both resets
# are held for four ticks, one more than the synchronisers need to reset the domains.
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['equiv/reference/$(TOP).v', 'equiv/reference/$(TOP).v.boxes']"; \
	  echo "  - ['$(1)', 'equiv/reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(SLOW_LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['1_synth_stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: '$(2)'"; } > $(3)
endef

# Drop scan_out from the port list and declare it as a wire
equiv_drop_scan_out = \
    s{^(module\s+$(TOP)\s*\(.*?\);)}{ my $$h = $$1; \
        ($$h =~ s/,\s*\bscan_out\b// or $$h =~ s/\bscan_out\b\s*,//) or die "scan_out is no port\n"; $$h }mse \
        or die "no module $(TOP)\n"; \
    s{^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)}{$$1wire$$2}m or die "no scan_out output\n"; \
    print

# Name the spare flops that a metal-only change put to use after the RTL registers they build
# The checker pairs registers by name; unnamed, the search did not pair the counter bits of
# release 1.3 within 20 minutes, and named it proved the netlist in 2. The names guide the search
# only, so a wrong map still fails the proof. The change's ECO stage writes the map.
EQUIV_REGISTER_MAP ?= $(wildcard $(OUT)/eco_registers.txt)
equiv_name_spares = \
    BEGIN { open my $$map, "<", shift @ARGV or die "no register map\n"; \
        while (<$$map>) { my ($$spare, $$register) = split; $$names{$$spare} = $$register } } \
    if (/^(\s*\S+\s+)(\S+)(\s*\(.*)$$/s && exists $$names{$$2}) { $$seen{$$2} = 1; $$_ = "$$1\\$$names{$$2} $$3" } \
    END { for my $$spare (sort keys %names) { die "no instance $$spare\n" unless $$seen{$$spare} } }

# Reference, netlist copy and job
# The RTL ties the scan outputs low and the layout drives them from the chains, so they are taken
# off both sides. The netlist copy keeps scan_out as an inner wire.
equiv-inputs: $(EQUIV_NETLIST)
	@test -f $(OUT)/1_synth_stages/hints.lec || \
	    { echo "equiv: $(OUT)/1_synth_stages is missing, so run the synthesis again" >&2; exit 1; }
	@mkdir -p $(LOGS) $(equiv_dir)/reference $(equiv_dir)/netlist
	@echo "equiv: writing the reference of the RTL"
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB_FILES)) --blackbox fakeram_256x128 \
	    --remove-port scan_out --threads $(THREADS) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --findings $(equiv_dir)/reference/findings.txt -o $(equiv_reference) $(RTL_FILES) \
	    2>&1 | tee $(LOGS)/equiv_reference.log
	@echo "equiv: taking scan_out off a copy of $(EQUIV_NETLIST)"
	@perl -0777 -ne '$(equiv_drop_scan_out)' $(EQUIV_NETLIST) > $(equiv_netlist)
	$(if $(EQUIV_REGISTER_MAP),@echo "equiv: naming the spare flops after their RTL registers ($(EQUIV_REGISTER_MAP))"; \
	    perl -i -pe '$(equiv_name_spares)' $(EQUIV_REGISTER_MAP) $(equiv_netlist))
	@echo "equiv: writing the job $(equiv_dir)/$(equiv_name).yaml"
	@$(call equiv_job,equiv/netlist/$(equiv_name).v,equiv/$(equiv_name).json,$(equiv_dir)/$(equiv_name).yaml)

# Proof
equiv: equiv-inputs
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL with $(EQUIV_VERSION)"
	@start=$$SECONDS; status=0; \
	( cd "$$(realpath $(OUT))" && $(EQUIV) equiv/$(equiv_name).yaml ) 2>&1 | tee $(LOGS)/equiv.log || status=$$?; \
	echo "equiv: exit $$status after $$((SECONDS - start)) s, report in $(equiv_dir)/$(equiv_name).json"; \
	if [ $$status -ne 0 ]; then echo "equiv: $(EQUIV_NETLIST) is not proved equal to the RTL" >&2; exit 1; fi
	@grep -q "Verdict: EQUIVALENT (exit 0)" $(LOGS)/equiv.log || \
	    { echo "equiv: the log holds no EQUIVALENT verdict" >&2; exit 1; }
	@echo "equiv: $(EQUIV_NETLIST) is equal to the RTL"

# Broken copy
# The drivers of axil_awready and axil_bvalid are swapped. The first leaves reset high and the
# second low, so a short trace from reset shows the difference. Exit 1 is a difference and exit
# 2 no answer; either shows that the check did not pass the copy. Any other exit means that the
# check did not run.
equiv-fault: equiv-inputs
	@mkdir -p $(equiv_dir)/fault
	@echo "equiv-fault: swapping the drivers of axil_awready and axil_bvalid in a copy"
	@for port in axil_awready axil_bvalid; do \
	    count=$$(grep -c "($$port)" $(equiv_netlist) || true); \
	    if [ "$$count" != 1 ]; then echo "equiv-fault: ($$port) occurs $$count times, not once" >&2; exit 1; fi; \
	done
	@sed -e 's/(axil_awready)/(axil_swap)/; s/(axil_bvalid)/(axil_awready)/; s/(axil_swap)/(axil_bvalid)/' \
	    $(equiv_netlist) > $(equiv_fault)
	@$(call equiv_job,equiv/fault/$(equiv_name).v,equiv/fault/$(equiv_name).json,$(equiv_dir)/fault/$(equiv_name).yaml)
	@echo "equiv-fault: running the check on $(equiv_fault)"
	@start=$$SECONDS; status=0; \
	( cd "$$(realpath $(OUT))" && $(EQUIV) equiv/fault/$(equiv_name).yaml ) 2>&1 | tee $(equiv_dir)/fault/$(equiv_name).log \
	    || status=$$?; \
	echo "equiv-fault: exit $$status after $$((SECONDS - start)) s, log in $(equiv_dir)/fault/$(equiv_name).log"; \
	case $$status in \
	    0) echo "equiv-fault: the check proved a broken netlist" >&2; exit 1 ;; \
	    1) echo "equiv-fault: the check found the difference, as it must" ;; \
	    2) echo "equiv-fault: the check gave no answer on the broken copy and did not pass it" ;; \
	    *) echo "equiv-fault: the check did not run" >&2; exit 1 ;; \
	esac

# Netlist of a layout database
# A placed or routed database can be checked before its stage writes a netlist of its own.
equiv-db-netlist:
	@test -f $(EQUIV_DB) || { echo "equiv-db-netlist: $(EQUIV_DB) is missing" >&2; exit 1; }
	@mkdir -p $(equiv_dir)
	echo "read_db $(EQUIV_DB)" > $(equiv_dir)/write_netlist.tcl
	echo "write_verilog $(EQUIV_DB:.odb=.v)" >> $(equiv_dir)/write_netlist.tcl
	$(PNR) $(equiv_dir)/write_netlist.tcl

.DEFAULT_GOAL := $(equiv_default_goal)
