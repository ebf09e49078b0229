# Timing of a placed layout

# The sign-off timer reads the DEF with the functional constraints, so this report is made the
# same way, with wires estimated from the placement.
source [file dirname [info script]]/setup.tcl

read_lefs
read_libraries
read_def $::env(DEF_FILE)
read_timing
estimate_parasitics -placement

set reports $::env(REPORTS)
set stage $::env(STAGE)

# Summarise each corner
set summary [open $reports/${stage}_timing.rpt w]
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

# Report setup paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $reports/${stage}_timing_end.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $reports/${stage}_timing_paths.rpt
report_accumulators $reports/${stage}_accumulators.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt

set report [open $reports/${stage}_timing.rpt]
puts [read $report]
close $report
