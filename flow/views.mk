# Hand-off views

# GDS, netlist, SPEF and SDC come from the final stage; the Liberty of each corner and the LEF
# abstract are written here.
VIEW_CORNERS := slow typical fast
views: $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/bfa_$(corner).lib)

$(OUT)/views/func_views.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(OUT)/views/bfa_%.lib: $(OUT)/6_final.def $(OUT)/views/func_views.sdc flow/views.tcl
	VIEW_CORNER=$* VIEW_SDC=$(OUT)/views/func_views.sdc OUT=$(OUT) \
	$(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/6_views_$*.log
