# bfa clock trees

source [file dirname [info script]]/setup.tcl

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

# Take the SRAM clock pins off the tree
# The SRAMs are clocked ahead of the registers to meet their 50 ps hold by skew, so the tree
# builder must not balance them with the registers. They are tapped again after the tree is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
}
puts "Clock: [llength $sram_pins] SRAM clock pins taken off the tree"

# Build the register trees
# core_clk enters at the middle of the south edge, and cfg_clk beside it, so both trees grow from
# the same point and share their latency to within the skew bound. Leaf clusters are kept small
# enough that the clock pin slew stays under 60 ps at the typical corner.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage 4_cts_tree

# Tap the SRAM clocks early
# The SRAM tree loads the core_clk port, so it is built before cfg_clk is balanced to core_clk.
source [file dirname [info script]]/clock_taps.tcl
tap_sram_clocks $sram_pins core_clk $::env(SRAM_CLOCK_BUFFER)
estimate_parasitics -placement
report_sram_clock_lead $::env(OUT)/reports/4_cts_tree_sram_lead.rpt core_clk $::env(SRAM_CLOCK_LEAD_MIN)

# Balance cfg_clk to core_clk
balance_clock_roots cfg_clk core_clk $::env(CTS_ROOT_DELAY_BUFFER) $::env(CTS_ROOT_BALANCE)

# Read the port budgets against the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew, setup and hold
# Hold is repaired with a small margin at every corner, since the flow times on estimated wires.
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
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
