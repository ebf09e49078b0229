# bfa final views

source [file dirname [info script]]/setup.tcl

read_libraries
read_db $::env(OUT)/5_2_eco.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set reports $::env(OUT)/reports

# Write the layout before extraction
# Extraction drops the router's patches from the database, so the DEF and netlist come first.
save_stage 6_final
write_verilog $::env(OUT)/6_final.v
write_verilog -include_pwr_gnd $::env(OUT)/6_final_pg.v

# Extract and write parasitics
# The rules file has one corner, so all three corners share the wire values.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/6_final.spef
read_spef $::env(OUT)/6_final.spef
write_sdc $::env(OUT)/6_final.sdc

# Report timing on extracted wires
set summary [open $reports/6_final_timing.rpt w]
foreach scene {slow typical fast} {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
        puts $summary [format "%-8s %-6s worst slack %8.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
}
with_output_to_variable tns { report_tns -max -digits 1 }
puts $summary "setup [string trim $tns] ps"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/6_final_setup_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/6_final_hold_end.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports/6_final_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
source [file dirname [info script]]/clock_taps.tcl
report_clock_trees $reports/6_final_clock.rpt
report_sram_clock_lead $reports/6_final_sram_lead.rpt core_clk $::env(SRAM_CLOCK_LEAD_MIN)
report_vt_share
report_design_area

set report [open $reports/6_final_timing.rpt]
puts [read $report]
close $report
