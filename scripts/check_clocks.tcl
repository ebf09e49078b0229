# Clock tree check

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/clock_taps.tcl

set clocks {core_clk cfg_clk}
set started [clock milliseconds]

proc progress {text} {
    puts [format "Clocks: %s (%.0f s)" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Arrival of the rising clock edge at a pin, midway between early and late
# OpenROAD's with_output_to_variable runs its body in a scope of its own, so the command goes in
# as a list with its values substituted, not as a script.
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Collect the registers that exchange data with the other clock
# The netlist is traced through combinational cells from the outputs of the cfg_clk registers to
# register data pins, and back from their data pins to register outputs. The scan pins are left
# out, because each chain holds the registers of one clock. Clock gates, macros and ports end a
# trace, so only register pairs are found.
proc data_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $name in {SE SI} || $name eq [dict get $::clock_pin_name [$inst getName]]} continue
        lappend pins $iterm
    }
    return $pins
}

proc passes_data {inst} {
    set name [$inst getName]
    if {[dict exists $::register_clock $name] || [dict exists $::stops $name]} { return 0 }
    [$inst getMaster] isCore
}

proc trace_forward {start} {
    set found {}
    set visited [dict create $start 1]
    set nets {}
    foreach iterm [$start getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $::register_clock $name]} {
                if {$iterm in [data_pins $inst]} { dict set found $name 1 }
                continue
            }
            if {[dict exists $visited $name] || ![passes_data $inst]} continue
            dict set visited $name 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    dict keys $found
}

proc trace_back {end} {
    set found {}
    set visited [dict create $end 1]
    set pins [data_pins $end]
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $::register_clock $name]} {
                dict set found $name 1
                continue
            }
            if {[dict exists $visited $name] || ![passes_data $inst]} continue
            dict set visited $name 1
            foreach in [$inst getITerms] {
                if {[$in isInputSignal]} { lappend pins $in }
            }
        }
    }
    dict keys $found
}

# Summary of all sessions
if {[info exists ::env(CLOCK_SUMMARY)]} {
    set rows {}
    set failures {}
    foreach file $::env(CLOCK_REPORTS) {
        set session [file rootname [file tail $file]]
        if {![file exists $file]} {
            lappend failures "no report of the $session session (log [file rootname $file].log)"
            continue
        }
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel
        if {"end of report" ni $lines} {
            lappend failures "the $session report is incomplete"
            continue
        }
        foreach line $lines {
            if {[regexp {^row (.*)$} $line -> fields]} { lappend rows $fields }
            if {[regexp {^FAIL (.*)$} $line -> text]} { lappend failures "$session: $text" }
        }
    }

    set out [open $::env(CLOCK_SUMMARY) w]
    set header [format "%-9s %-6s %-8s %6s %8s %8s %8s %7s %9s" clock mode corner sinks "min" "mean" "max" skew crossing]
    puts $out "Register clock arrivals (ps) on $::env(CLOCK_DEF), one session for each mode and corner"
    puts $out $header
    foreach row $rows {
        puts $out [format "%-9s %-6s %-8s %6d %8.1f %8.1f %8.1f %7.1f %9s" {*}$row]
    }

    # Compare the modes, which differ only in their case analysis
    foreach row $rows {
        lassign $row clock mode corner sinks low mean high
        dict set arrivals $clock,$corner $mode [list $sinks $low $mean $high]
    }
    set differences {}
    set modes_run [lsort -unique [lmap row $rows { lindex $row 1 }]]
    dict for {key modes} $arrivals {
        if {[dict size $modes] < 2} continue
        set first [lindex [dict values $modes] 0]
        foreach other [lrange [dict values $modes] 1 end] {
            foreach a $first b $other {
                if {abs($a - $b) > 0.05} { lappend differences $key }
            }
        }
    }
    if {[llength $differences]} {
        puts $out "The modes give different arrivals for [join [lsort -unique $differences] {, }]"
    } elseif {[llength $modes_run] > 1} {
        puts $out "The modes give the same arrivals at every corner"
    } else {
        puts $out "Only the $modes_run mode was timed"
    }
    puts $out [format "Bounds: skew at most %s ps, crossing difference at most %s ps, SRAM clock lead at least %s ps" \
        $::env(CLOCK_SKEW_MAX) $::env(CLOCK_CROSSING_MAX) $::env(CLOCK_SRAM_LEAD_MIN)]
    if {![llength $rows]} { lappend failures "no session reported a clock" }
    if {[llength $failures]} {
        set verdict "CLOCKS FAIL: [join $failures {; }]"
    } else {
        set verdict "CLOCKS PASS: [llength $rows] clock rows within bounds"
    }
    puts $out $verdict
    close $out

    set channel [open $::env(CLOCK_SUMMARY)]
    puts -nonewline [read $channel]
    close $channel
    exit [expr {[llength $failures] > 0}]
}

# Read one corner
# Each corner is timed alone, because with several corners loaded the propagated latencies mix
# them.
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set library_variable [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(SDC_FILE)] {
    if {![file exists $file]} { error "Clocks: $file is missing" }
}
progress "$mode mode, $corner corner, [file tail $::env(CLOCK_DEF)]"

read_lefs
define_corners $corner
foreach lib $::env($library_variable) {
    read_liberty -corner $corner $lib
}
read_def $::env(CLOCK_DEF)

# Read constraints and parasitics
# The tree is not declared built while the constraints are read, so the port budgets count from
# the ideal edge. They change no clock arrival, and measuring the tree for them would take another
# whole timing update.
read_timing
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Open the clock gates in the shift mode
# The shift constraints hold scan_en at 1, which opens every gate, but the gates' Liberty has the
# rising CLK to GCLK arc only without a condition, and the timer disables that arc under a
# constant. The case is taken off scan_en, which changes no clock arrival, since the enables of
# the gates are data.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
progress "design read"

# Measure the register trees
set report [open $::env(CLOCK_REPORT).new w]
puts $report "Clock trees, $mode mode, $corner corner"
puts $report "Layout $::env(CLOCK_DEF), parasitics $::env(CLOCK_SPEF), constraints $::env(SDC_FILE)"
puts $report ""
puts $report [format "%-9s %6s %10s %10s %10s %10s" clock sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
set failures {}
set register_clock {}
set arrival {}
set clock_pin_name {}
foreach clock $clocks {
    set values {}
    set missing {}
    foreach pin [register_clock_pins $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [[$iterm getInst] getName]
        set time [rising_arrival $pin $clock]
        if {$time eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        lappend values $time
        dict set register_clock $inst $clock
        dict set arrival $inst $time
        dict set clock_pin_name $inst [[$iterm getMTerm] getName]
    }
    if {[llength $missing]} {
        lappend failures "$clock has no rising arrival at [llength $missing] register clock pins (first [lindex $missing 0])"
    }
    if {![llength $values]} {
        lappend failures "$clock reaches no register"
        set tree($clock) {0 0 0 0}
        set crossing($clock) none
        continue
    }
    lassign [statistics $values] low mean high
    set tree($clock) [list [llength $values] $low $mean $high]
    puts $report [format "%-9s %6d %10.1f %10.1f %10.1f %10.1f" $clock [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$high - $low > $::env(CLOCK_SKEW_MAX)} {
        lappend failures [format "%s register skew %.1f ps over %s ps" $clock [expr {$high - $low}] $::env(CLOCK_SKEW_MAX)]
    }
}
progress "register arrivals measured"

# Measure the SRAM clock pins
# Their own tree puts them ahead of the core_clk registers, and the lead is taken from the register
# mean.
puts $report ""
puts $report [format "%-44s %12s %10s" "SRAM clock pin" "arrival (ps)" "lead (ps)"]
set core_mean [lindex $tree(core_clk) 2]
set leads {}
set sram_times {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "name == clk"] {
    set time [rising_arrival $pin core_clk]
    if {$time eq ""} {
        lappend failures "no rising core_clk arrival at [get_full_name $pin]"
        continue
    }
    lappend sram_times $time
    lappend leads [expr {$core_mean - $time}]
    puts $report [format "%-44s %12.1f %10.1f" [get_full_name $pin] $time [expr {$core_mean - $time}]]
}
if {[llength $leads]} {
    lassign [statistics $sram_times] low mean high
    set lead [tcl::mathfunc::min {*}$leads]
    puts $report [format "SRAM clock pins: %d, arrival %.1f to %.1f ps (mean %.1f), smallest lead %.1f ps (at least %s)" \
        [llength $leads] $low $high $mean $lead $::env(CLOCK_SRAM_LEAD_MIN)]
    if {$lead < $::env(CLOCK_SRAM_LEAD_MIN)} {
        lappend failures [format "SRAM clock lead %.1f ps under %s ps" $lead $::env(CLOCK_SRAM_LEAD_MIN)]
    }
} else {
    lappend failures "no SRAM clock pin found"
}

# Pair the crossing registers
# Every sequential cell and macro ends a trace, also a register that the clock does not reach.
set stops {}
foreach cell [all_registers] {
    dict set stops [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { dict set stops [$inst getName] 1 }
}
set pairs {}
set block [ord::get_db_block]
dict for {name clock} $register_clock {
    if {$clock ne "cfg_clk"} continue
    set inst [$block findInst $name]
    foreach other [trace_forward $inst] {
        if {[dict get $register_clock $other] eq "core_clk"} { lappend pairs [list $name $other] }
    }
    foreach other [trace_back $inst] {
        if {[dict get $register_clock $other] eq "core_clk"} { lappend pairs [list $other $name] }
    }
}
progress "[llength $pairs] crossing pairs traced"

# Judge the crossing pairs
# The difference is the launch register's arrival less the capture register's.
puts $report ""
puts $report "Crossing pairs, launch arrival less capture arrival (ps)"
puts $report [format "%-20s %6s %9s %9s %9s %9s   %s" direction pairs launching capturing min max "largest difference"]
foreach launch_clock {core_clk cfg_clk} capture_clock {cfg_clk core_clk} {
    set differences {}
    set launching {}
    set capturing {}
    foreach pair $pairs {
        lassign $pair from to
        if {[dict get $register_clock $from] ne $launch_clock} continue
        lappend differences [list [expr {[dict get $arrival $from] - [dict get $arrival $to]}] $from $to]
        dict set launching $from 1
        dict set capturing $to 1
    }
    if {![llength $differences]} {
        lappend failures "no register pair from $launch_clock to $capture_clock found"
        set crossing($launch_clock) none
        continue
    }
    set sorted [lsort -real -index 0 $differences]
    set low [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    set worst [expr {abs($low) > abs($high) ? [lindex $sorted 0] : [lindex $sorted end]}]
    set crossing($launch_clock) [format %.1f [lindex $worst 0]]
    puts $report [format "%-20s %6d %9d %9d %9.1f %9.1f   %.1f from %s to %s" "$launch_clock to $capture_clock" \
        [llength $differences] [dict size $launching] [dict size $capturing] $low $high {*}$worst]
    if {abs([lindex $worst 0]) > $::env(CLOCK_CROSSING_MAX)} {
        lappend failures [format "%s to %s crossing difference %.1f ps over %s ps (%s to %s)" \
            $launch_clock $capture_clock {*}[lrange $worst 0 0] $::env(CLOCK_CROSSING_MAX) {*}[lrange $worst 1 2]]
    }
}

# Write the verdict of this session
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
    puts "Clocks: FAIL $failure"
}
foreach clock $clocks {
    puts $report "row $clock $mode $corner $tree($clock) [expr {[lindex $tree($clock) 3] - [lindex $tree($clock) 1]}] $crossing($clock)"
}
puts $report "end of report"
close $report
file rename -force $::env(CLOCK_REPORT).new $::env(CLOCK_REPORT)
progress "[llength $failures] failures, report $::env(CLOCK_REPORT)"
