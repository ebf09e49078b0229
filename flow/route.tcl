# bfa detailed routing

source [file dirname [info script]]/setup.tcl

read_libraries
read_db $::env(OUT)/5_1_groute.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT)/reports

# Fill the rows
# Every row is filled before detailed routing, so that the router sees the final cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Route in detail
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

save_stage 5_route
