# Lane accumulator check

# Each lane accumulator (acc_re_q and acc_im_q of every lane of every engine) must stand in the
# layout as one 28-bit register that feeds itself through its select and saturating add, and
# meet setup and hold at every corner on the extracted wires.
source [file dirname [info script]]/../flow/setup.tcl

set expected_loops [expr {2 * 4 * $::env(NUM_ENGINES)}]
set width 28

read_lefs
read_libraries
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Collect the register bits of each loop
set loops {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(g_engine\[\d+\]\.u_engine\.g_lane\[\d+\]\.u_lane\.acc_(re|im)_q)\[(\d+)\]} $name -> loop kind bit]} {
        dict lappend loops $loop [$inst getName]
    }
}

# Judge each loop
set failures 0
set report [open $::env(REPORT) w]
puts $report [format "%-48s %5s %8s %8s %8s %8s %8s %8s" loop bits "setup s" "setup t" "setup f" "hold s" "hold t" "hold f"]
dict for {loop names} $loops {
    set cells {}
    foreach name $names {
        lappend cells {*}[get_cells $name]
    }
    set row [list $loop [llength $names]]
    if {[llength $names] != $width} {
        puts "FAIL $loop has [llength $names] register bits, not $width (split or retimed)"
        incr failures
    }
    foreach side {max min} {
        foreach scene {slow typical fast} {
            set paths [find_timing_paths -from $cells -to $cells -path_delay $side -scenes $scene -group_path_count 1]
            if {![llength $paths]} {
                puts "FAIL $loop has no path from itself to itself at $scene"
                incr failures
                lappend row none
                continue
            }
            set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
            lappend row [format %.1f $slack]
            if {$slack < 0} {
                puts "FAIL $loop [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps at $scene"
                incr failures
            }
        }
    }
    puts $report [format "%-48s %5s %8s %8s %8s %8s %8s %8s" {*}$row]
}
close $report
if {[dict size $loops] != $expected_loops} {
    puts "FAIL [dict size $loops] accumulator loops found, $expected_loops expected"
    incr failures
}
puts "Accumulators: [dict size $loops] loops checked, $failures failures"
if {$failures} { exit 1 }
