# bfa routed-layout ECO

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_taps.tcl
source [file dirname [info script]]/hold_trim.tcl

read_libraries
read_db $::env(OUT)/5_route.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/5_2_eco_routed.spef
read_spef $::env(OUT)/5_2_eco_routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
time_port_hold_at_fast_mean $::env(SDC_FILE)
report_worst_slack -min -digits 1

# Balance cfg_clk to core_clk on extracted wires
# The tree step balances the two roots on estimated wires, which put the deep core_clk tree about
# 6% late against extraction. The delay buffers at the cfg_clk root are now taken out or added
# where that brings the worst corner closer.
remove_fillers
global_route -start_incremental
trim_clock_root cfg_clk core_clk $::env(CTS_ROOT_DELAY_BUFFER)

# Take out the hold cells that the routed layout does not need
# The repairs before routing worked on estimated wires. Hold is read here with scan_en free, so
# that the paths of the shift mode count as well as those of the functional mode.
report_hold_cells
unset_case_analysis [get_ports scan_en]
trim_hold_cells $::env(ECO_HOLD_SLACK_MARGIN) $::env(HOLD_TRIM_GUARD)
set_case_analysis 0 [get_ports scan_en]
report_hold_cells
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair the last setup and hold misses on extracted wires
# Setup is repaired first, so that the hold cells go in behind the final sizes. Hold repair adds
# cells only where an endpoint misses the margin (HOLD_REPAIR_OPTIONS), with no padding at
# endpoints that meet it.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
report_hold_cells
detailed_placement
check_placement

# Route the changes
# The incremental session takes the detailed wires off every net whose pins changed, and the
# router wires those again around the rest.
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route \
    -output_drc $reports/5_2_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
check_antennas -report_file $reports/5_2_eco_antenna.rpt

save_stage 5_2_eco
