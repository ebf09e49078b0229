# bfa placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl

read_libraries
read_db $::env(OUT)/2_floorplan.odb
read_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Free scan_en
# The flow times functional and scan paths together, and the sign-off modes hold scan_en by case
# analysis. A free scan_en also gets its own buffer tree from repair_design.
unset_case_analysis [get_ports scan_en]

# Buffer the ports
# Every port gets a buffer of its own beside its pin, so that the block's pins see one known load
# and drive, whatever logic lies behind them.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Place once to order the chains
global_placement -density $::env(PLACE_DENSITY)

# Fix the spare islands before the logic settles around them
place_spare_islands
stitch_scan_chains

# Place for timing
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Repair slew, load and timing
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# Write the reports
# These time scan_en free, as the repairs did. The sign-off timer's view of the functional mode
# comes from timing.tcl on the DEF.
set reports $::env(OUT)/reports
report_unit_placement $reports/3_place_units.rpt
report_accumulators $reports/3_place_accumulators.rpt
report_vt_share
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/3_place_setup_end.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout input_pin net} \
    -digits 1 > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
report_net -scene slow scan_en > $reports/3_place_scan_en.rpt

save_stage 3_place
