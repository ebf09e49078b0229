# bfa netlist, parasitics and constraints read-back

set mode $::env(VIEW_MODE)

# Read the typical cells, the logic netlist, its parasitics and the mode's constraints
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty $lib
}
puts "Views: platform read"
read_verilog $::env(VIEW_NETLIST)
link_design bfa
puts "Views: $mode, netlist linked, [llength [get_cells *]] cells and [llength [get_ports *]] ports"
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# Show what was annotated and constrained
# The extraction writes no net for an output that drives nothing (an unused adder carry), so
# only unannotated drivers with loads fail.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
    error "Views: $mode, no parasitic annotation report"
}
set loaded {}
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "Views: $mode, cannot find unannotated driver $name" }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend loaded $name
    }
}
puts "Views: $mode, $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
    error "Views: $mode, the parasitics leave loaded drivers unannotated: [join [lrange $loaded 0 4] { }]"
}
# Check that every input has an input delay
# The reset pins have no input delay, only a set_max_delay bound, so they are left out here, and
# the first stage of each reset synchronizer counts as unconstrained and is left out below.
with_output_to_variable missing { check_setup -verbose -no_input_delay }
set inputs {}
foreach line [split $missing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name] || $name in {core_rst_n cfg_rst_n}} continue
    lappend inputs $name
}
if {[llength $inputs]} {
    error "Views: $mode, [llength $inputs] inputs have no input delay: [join [lrange $inputs 0 4] { }]"
}

# Collect the unconstrained endpoints
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
foreach line [split $unconstrained \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    if {[regexp {^u_(core|cfg)_reset_sync\.sync_q\[0\]\S*/D$} $name]} continue
    lappend endpoints $name
}
puts "Views: $mode, [llength $endpoints] unconstrained endpoints"
if {$mode eq "func" && [llength $endpoints]} {
    error "Views: $mode, the constraints leave [llength $endpoints] endpoints unconstrained: [join [lrange $endpoints 0 4] { }]"
}

# Find the registers behind the clock gates
# With scan_en held at 1 the timer disables each gate's CLK to GCLK arc, so only the falling
# edge reaches the registers behind it and none of them is timed in this mode. The untimed
# endpoints on those registers are counted. Any other untimed endpoint must have no arrival at
# all, which means that its data starts only at gated registers or constants, because every input
# has a delay. One with an arrival lacks a constraint and fails.
if {$mode eq "shift"} {
    set gates [get_cells -quiet -filter {ref_name =~ ICG*} *]
    set gated {}
    set nets [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property $load lib_pin_name] eq "CLK"} {
                    dict set gated [get_full_name $cell] 1
                } elseif {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
        }
        set nets $next
    }
    puts "Views: shift, [llength $gates] clock gates with [dict size $gated] registers and gates behind them"

    # Sort the untimed endpoints
    set behind 0
    set kinds {}
    set others {}
    foreach name $endpoints {
        if {[get_ports -quiet $name] ne ""} {
            dict incr kinds port
            lappend others [get_ports $name]
            continue
        }
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        if {[dict exists $gated [get_full_name $cell]]} {
            incr behind
            continue
        }
        dict incr kinds [expr {[string match fakeram* [get_property $cell ref_name]] ? "SRAM" : "register"}]
        lappend others $pin
    }
    puts "Views: shift, untimed: $behind endpoints on gated registers"
    dict for {kind count} $kinds {
        puts "Views: shift, untimed: $count $kind endpoints off the gated registers"
    }

    # Fail on an untimed endpoint that has an arrival
    set reached {}
    if {[llength $others]} {
        set reached [find_timing_paths -to $others -unconstrained -path_delay max -group_path_count 10]
    }
    if {[llength $reached]} {
        set names [lmap end $reached { get_full_name [lindex [[$end path] pins] 0] }]
        error "Views: shift, [llength $reached] or more untimed endpoints have an arrival but no constraint: [join $names { }]"
    }
    puts "Views: shift, none of the [llength $others] untimed endpoints off the gated registers has an arrival"
}

foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "Views: $mode, no $side path" }
    set end [lindex $paths 0]
    set sram ""
    foreach pin [[$end path] pins] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} { set sram ", through an SRAM" }
    }
    puts [format "Views: %s, typical worst %s slack %.1f ps at %s%s" $mode [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [$end slack]] [get_full_name [lindex [[$end path] pins] 0]] $sram]
}
if {$mode eq "shift"} {
    puts "Views: shift netlist and parasitics PASS, constraints read with [llength $endpoints] endpoints untimed behind the clock gates"
} else {
    puts "Views: $mode netlist, parasitics and constraints PASS"
}
