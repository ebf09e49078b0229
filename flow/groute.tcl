# bfa global routing

source [file dirname [info script]]/setup.tcl

read_libraries
read_db $::env(OUT)/4_cts.odb
set ::clock_tree_built 1
read_timing
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports

# Route globally
# M2 and M3 carry the cells' pin access and the rails' vias, so they keep more spare tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GLOBAL_ROUTE_ADJUSTMENT_M2)
global_route -congestion_iterations 100 -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on routed estimates
# New and moved cells are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
# Only endpoints that miss the margin get cells (HOLD_REPAIR_OPTIONS): padding endpoints that meet
# it overshot on estimated wires, and the routed layout gets its own repair.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
report_hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/5_groute_setup_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/5_groute_hold_end.rpt
save_stage 5_1_groute

