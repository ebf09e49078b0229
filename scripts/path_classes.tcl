# Slack by path class

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/reference_sdc.tcl

set corner $::env(CORNER)
set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
set side [dict get {slow max fast min} $corner]
set margin $::env(MARGIN)

read_lefs
foreach lib $::env($variable) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1

# Count the port budgets from sign-off's reference registers
# The sign-off procedure at_mean_arrival picks the register nearest the mean clock arrival again
# in every session, and picks another one here unless it is named. With REFERENCE_SDC, the
# constraints take the reference pin that sign-off's own constraints of this corner name for
# each clock.
set sdc_file $::env(SDC_FILE)
set reference_text "picked in this session"
if {[info exists ::env(REFERENCE_SDC)] && $::env(REFERENCE_SDC) ne ""} {
    set sdc_file [file rootname $::env(REPORT)].sdc
    set names [write_sdc_with_references $::env(SDC_FILE) $::env(REFERENCE_SDC) $sdc_file]
    set reference_text "from [file tail [file dirname $::env(REFERENCE_SDC)]] sign-off constraints: [join [lmap name $names { join $name { } }] {, }]"
}
# Time a routed layout on its parasitics, or a placed one on estimated wires with ideal clocks
if {$::env(SPEF_FILE) ne ""} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_FILE)
    set wires "parasitics [file tail $::env(SPEF_FILE)]"
} else {
    set ::clock_tree_built 0
    read_sdc $sdc_file
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    set wires "wires estimated from the placement, ideal clocks"
}

# Path classes
# The first class whose start and end patterns both match takes the path. A start is the
# launching register or a port, an end the capturing register, a macro or a port, without the
# escapes of their names.
set lane {g_engine\[\d\]\.u_engine\.g_lane\[\d\]\.u_lane}
set engine {g_engine\[\d\]\.u_engine}
set classes [list \
    [list "stream handshake inputs (fb_tvalid, st_tready)" {^(fb_tvalid|st_tready)$} {.}] \
    [list "feedback input data (fb_tdata, fb_tlast, fb_tuser)" {^fb_} {.}] \
    [list "AXI4-Lite inputs" {^axil_} {.}] \
    [list "other input ports" {^[a-z_]+(\[\d+\])?$} {.}] \
    [list "outputs to ports" {.} {^[a-z_]+(\[\d+\])?$}] \
    [list "lane accumulator loops acc_re_q, acc_im_q" {.} "^$lane\\.acc_(re|im)_q"] \
    [list "lane sums sum_re_q, sum_im_q" {.} "^$lane\\.sum_(re|im)_q"] \
    [list "norm sum loop norm_q" {.} "^$engine\\.u_norm\\.norm_q"] \
    [list "SRAM inputs" {.} {\.u_macro$}] \
    [list "SRAM outputs" {\.u_macro$} {.}] \
    [list "core-to-configuration reads" {^(?!u_cfg\.)} {^u_cfg\.}] \
    [list "configuration-to-core paths" {^u_cfg\.} {^(?!u_cfg\.)}] \
    [list "lane multipliers, partial products part_q" {.} "^$lane\\.g_product\\\[\\d\\\]\\.u_multiply\\.part_q"] \
    [list "lane multipliers, product stage" {.} "^$lane\\.g_product\\\[\\d\\\]\\.u_multiply\\.product"] \
    [list "basis broadcast into the lanes" "^$engine\\.(?!g_lane)" "^$lane\\."] \
    [list "lane datapath, other" {.} "^$lane\\."] \
    [list "norm unit multipliers (rkk, scale, threshold, squares, rsqrt)" {.} "^$engine\\.u_norm\\..*\\.(part_q|product)"] \
    [list "norm unit, other" {.} "^$engine\\.u_norm\\."] \
    [list "Givens rotator multipliers" {.} "^$engine\\.u_givens\\.u_(cos|sin)\\."] \
    [list "Givens rotator, other" {.} "^$engine\\.u_givens\\."] \
    [list "engine control and working sets" {.} "^$engine\\."] \
    [list "parser" {.} {^u_parser\.}] \
    [list "memory banks" {.} {^u_membank\.}] \
    [list "fetch" {.} {^u_fetch\.}] \
    [list "formatter" {.} {^u_formatter\.}] \
    [list "others" {.} {.}] \
]

proc path_object {name} {
    # A register pin stands for its instance, a port for itself.
    set name [string map {\\ ""} $name]
    regsub {/[^/]+$} $name "" name
    return $name
}

# Every endpoint's worst path, start, end and slack, as the timer's summary lists them
set listing $::env(REPORT).paths
report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format summary > $listing
foreach class $classes {
    set name [lindex $class 0]
    set count($name) 0
    set short($name) 0
}
set total 0
set total_short 0
set timed 0
set file [open $listing]
while {[gets $file line] >= 0} {
    # start (cell or direction) end (cell or direction) slack
    if {[string trim $line] eq "" || [regexp {^(Startpoint\s+Endpoint\s+Slack|-+)$} [string trim $line]]} continue
    if {![regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> start stop slack]} {
        error "Path classes: line not understood in $listing: $line"
    }
    incr timed
    set raw_start $start
    set raw_stop $stop
    set start [path_object $start]
    set stop [path_object $stop]
    foreach class $classes {
        lassign $class name from to
        if {[regexp -- $from $start] && [regexp -- $to $stop]} break
    }
    incr count($name)
    incr total
    if {![info exists worst($name)] || $slack < $worst($name)} {
        set worst($name) $slack
        set worst_path($name) "$start -> $stop"
        set worst_pins($name) [list $raw_start $raw_stop]
    }
    if {$slack < $margin} {
        incr short($name)
        incr total_short
    }
}
close $file
if {!$timed} { error "Path classes: no path read from $listing" }

set out [open $::env(REPORT) w]
set check [expr {$side eq "max" ? "setup" : "hold"}]
puts $out "# $check at the $corner corner, margin $margin ps, $timed endpoints timed"
puts $out "# $wires, port budgets counted from reference registers $reference_text"
puts $out [format "%-64s %9s %11s %9s  %s" class endpoints "worst (ps)" short "worst path"]
foreach class $classes {
    set name [lindex $class 0]
    if {!$count($name)} continue
    puts $out [format "%-64s %9d %11.1f %9d  %s" $name $count($name) $worst($name) $short($name) $worst_path($name)]
}
puts $out [format "%-64s %9d %11s %9d" total $total "" $total_short]
close $out
puts [exec cat $::env(REPORT)]

# Write the worst path of each class in full
proc path_point {name} {
    if {[string first / $name] >= 0} { return [get_pins $name] }
    return [get_ports $name]
}
set worst_report $::env(REPORT).worst
file delete $worst_report
foreach class $classes {
    set name [lindex $class 0]
    if {!$count($name)} continue
    lassign $worst_pins($name) from to
    set header "# $name: [format %.1f $worst($name)] ps"
    exec echo $header >> $worst_report
    report_checks -path_delay $side -from [path_point $from] -to [path_point $to] -format full_clock_expanded \
        -digits 1 >> $worst_report
}
puts "Path classes: worst path of each class in $worst_report"
