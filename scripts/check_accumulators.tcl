# Lane accumulator and norm sum timing session

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/reference_sdc.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set started [clock milliseconds]
proc elapsed {} { format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}] }
puts "Accumulators $mode $corner: [file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)]"

# Read the layout with the Liberty of this corner alone
suppress_message STA 1212
read_lefs
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

# Read the extracted wires, then the constraints
# The SDC counts the port budgets from the mean clock arrival, which it measures on the wires read
# here. The scan inputs start paths to the first accumulator bit of some chains.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
# With REFERENCE_SDC the port budgets count from the reference registers that sign-off named for
# this mode and corner. In the shift mode this session clocks the registers behind the clock
# gates only after the SDC is read (below), so its own pick can differ from sign-off's.
set sdc_file $::env(SDC_FILE)
if {[info exists ::env(REFERENCE_SDC)] && $::env(REFERENCE_SDC) ne ""} {
    set sdc_file $::env(RESULT).sdc
    set names [write_sdc_with_references $::env(SDC_FILE) $::env(REFERENCE_SDC) $sdc_file]
    puts "Accumulators $mode $corner: port budgets from sign-off's references [join [lmap name $names { join $name { } }] {, }]"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
}

# Hold scan_en at the scan flip-flops alone in the shift mode
# The gates' Liberty loses the CLK to GCLK arc under a constant on SE, which would leave every
# register behind a clock gate unclocked, the norm sums among them. The case moves from the port
# to the SE pins of the flip-flops, so each still takes SI and the gate enables stay data.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
        if {[dict exists $flops [get_full_name [get_cells -of_objects $pin]]]} { lappend scan_enables $pin }
    }
    set_case_analysis 1 $scan_enables
    puts "Accumulators $mode $corner: scan_en held at [llength $scan_enables] flip-flop pins"
}
puts "Accumulators $mode $corner: design read in [elapsed]"

set result [open $::env(RESULT).part w]
puts $result [join [list session $mode $corner $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] \t]

# Record the derates as the timer holds them
set written $::env(RESULT).sdc
write_sdc -no_timestamp $written
set sdc [open $written]
foreach line [split [read $sdc] \n] {
    if {[string match set_timing_derate* $line]} {
        puts $result "derate\t[regsub -all { +} $line { }]"
    }
}
close $sdc

# Collect the register bits of each accumulator and norm sum
set registers {}
set pattern {^(g_engine\[\d+\]\.u_engine\.(?:g_lane\[\d+\]\.u_lane\.acc_(?:re|im)_q|u_norm\.norm_q))\[(\d+)\]}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name -> register bit]} {
        dict lappend registers $register [list $bit [$inst getName]]
    }
}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}

# Keep the worst path of a query
proc worst {args} {
    set found {}
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        if {![llength $found] || [$path slack] < [lindex $found 0]} {
            set found [list [$path slack] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
        }
    }
    if {![llength $found]} { return {} }
    lset found 0 [format %.3f [sta::time_sta_ui [lindex $found 0]]]
    return $found
}

dict for {register bits} $registers {
    set cells {}
    set closed 0
    puts $result [join [list register $register [llength $bits] [lsort -integer -unique [lmap bit $bits { lindex $bit 0 }]]] \t]

    # Check that each bit is a flip-flop that feeds itself through logic alone
    foreach bit $bits {
        lassign $bit index name
        set cell [get_cells $name]
        lappend cells $cell
        set label [get_full_name $cell]
        if {![dict exists $flops $label]} {
            puts $result "not_flop\t$register\t$label"
        }
        set own_clock {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[dict exists $clock_pins [get_full_name $pin]]} { lappend own_clock [get_full_name $pin] }
        }
        set data [get_pins -quiet $name/D]
        if {![llength $data] || ![llength $own_clock]} {
            puts $result "no_pins\t$register\t$label"
            continue
        }
        set starts [lmap pin [get_fanin -to $data -flat -startpoints_only] { get_full_name $pin }]
        if {[lindex $own_clock 0] in $starts} { incr closed } else { puts $result "open_bit\t$register\t$label" }
    }
    puts $result "closed\t$register\t$closed"

    # Time all paths to the register and its own loop
    foreach side {max min} check {setup hold} {
        foreach {scope from} [list all {} loop [list -from $cells]] {
            set path [worst {*}$from -to $cells -path_delay $side]
            if {[llength $path]} {
                puts $result [join [list slack $register $check $scope {*}$path] \t]
            } else {
                puts $result [join [list no_path $register $check $scope] \t]
            }
        }
    }
    puts "Accumulators $mode $corner: $register, [llength $bits] bits, $closed closed on themselves ([elapsed])"
}

puts $result "end\t[dict size $registers]\t[elapsed]"
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
puts "Accumulators $mode $corner: [dict size $registers] registers timed in [elapsed]"
