# bfa clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_libraries
read_db $::env(OUT)/3_place.odb
read_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]

# Estimate clock wires on the trunk layer
# The platform's default resistance is that of the thin lower layers, and the trees are routed
# from M4 up.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

source [file dirname [info script]]/clock_gates.tcl
source [file dirname [info script]]/clock_taps.tcl

# Build the branches below the large register gates
build_gate_branches
detailed_placement

# Take the SRAM gates off the tree
# The SRAMs are clocked ahead of the registers to meet their 50 ps hold by skew, so the tree
# builder must not balance their gates with the registers. They are tapped again after the tree
# is built.
set sram_gates [sram_clock_gates]
foreach gate $sram_gates {
    [$gate findITerm CLK] disconnect
}
puts "Clock: [llength $sram_gates] SRAM clock gates taken off the tree"

# Build the register trees
# core_clk enters at the middle of the south edge, and cfg_clk beside it, so both trees grow from
# the same point. The leaf clusters, the slew aim and the buffers are sized in the specification's
# section on clock trees.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains by clock leaf
restitch_scan_chains
save_stage 4_cts_tree

# Tap the SRAM gates and keep their lead
# The SRAM tree loads the core_clk port, so it is built before cfg_clk is balanced to core_clk.
tap_sram_clocks $sram_gates core_clk
detailed_placement
hold_sram_lead core_clk $::env(SRAM_LEAD_BUFFERS) $::env(SRAM_CLOCK_LEAD_AIM)
report_sram_clock_lead $::env(OUT)/reports/4_cts_tree_sram_lead.rpt core_clk $::env(SRAM_CLOCK_LEAD_MIN)

# Balance cfg_clk to core_clk
balance_clock_roots cfg_clk core_clk $::env(CTS_ROOT_DELAY_BUFFER) $::env(CTS_ROOT_BALANCE)

# Read the port budgets against the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and setup
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Repair hold with the delay cells
# The hold cells are freed for this repair alone, since sizing would otherwise take them for
# small buffers on paths with slack. The margin is sized in the specification's timing budgets.
unset_dont_use $::env(HOLD_CELLS)
# Only endpoints that miss the margin get cells (HOLD_REPAIR_OPTIONS): padding endpoints that meet
# it overshot on estimated wires, and the routed layout gets its own repair.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
report_hold_cells
detailed_placement
check_placement
estimate_parasitics -placement

# Write the reports
set reports $::env(OUT)/reports
report_sram_clock_lead $reports/4_cts_sram_lead.rpt core_clk $::env(SRAM_CLOCK_LEAD_MIN)
report_clock_trees $reports/4_cts_clock.rpt
report_accumulators $reports/4_cts_accumulators.rpt
report_vt_share
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/4_cts_setup_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/4_cts_hold_end.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout input_pin net} \
    -digits 1 > $reports/4_cts_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt

save_stage 4_cts
