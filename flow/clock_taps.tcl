# Clock taps and clock reports

# Arrival of a pin's rising clock edge at one corner, midway between early and late
proc clock_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "Clock: no rising $clock arrival at [get_full_name $pin] ($scene)"
    }
    expr {($early + $late) / 2.0}
}

# Register clock pins of one clock
# Macros and clock gates are no sinks of the register tree.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property [get_property $cell liberty_cell] name]
        if {$master eq $::env(SRAM_MASTER) || [string match ICG* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# Latency figures of one clock at one corner: count, minimum, mean, maximum
proc register_latency {clock scene} {
    set values [lmap pin [register_clock_pins $clock] { clock_arrival $pin $clock $scene }]
    set sum [tcl::mathop::+ {*}$values]
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Place a new cell and connect its input and output
proc add_clock_buffer {name master_name input_net output_net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set dbu [$block getDefUnits]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$input_net ne "NULL"} { [$inst findITerm A] connect $input_net }
    [$inst findITerm Y] connect $output_net
    return $inst
}

# Delay the cfg_clk tree to the core_clk tree
# The two clocks exchange data through the configuration registers and events, and both trees start
# at the south edge, but the cfg_clk tree has a hundredth of the sinks and so fewer levels. Buffers
# are put in series at its root while that brings the two mean latencies closer at the corner where
# they lie furthest apart. The buffer delay scales less from the slow to the fast corner than the
# deep core_clk tree, so the last buffer is taken back when it makes the worst corner worse.
proc clock_root_gap {early_clock late_clock} {
    set gaps {}
    foreach scene {slow typical fast} {
        lappend gaps [expr {[lindex [register_latency $late_clock $scene] 2] - [lindex [register_latency $early_clock $scene] 2]}]
    }
    return $gaps
}

proc worst_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}

proc balance_clock_roots {early_clock late_clock master bound} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $early_clock] getNet]
    set dbu [$block getDefUnits]
    set count 0
    estimate_parasitics -placement
    set gaps [clock_root_gap $early_clock $late_clock]
    while {1} {
        puts [format "Clock: %s trails %s by %.1f, %.1f and %.1f ps at the slow, typical and fast corners" \
            $late_clock $early_clock {*}$gaps]
        if {[worst_gap $gaps] <= $bound || $count >= 24} break

        # Move every load of the port net behind one more buffer beside the port
        set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set next_net [odb::dbNet_create $block ${early_clock}_delay_$count]
        $next_net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $next_net
        }
        set port_box [[lindex [[$block findBTerm $early_clock] getBPins] 0] getBBox]
        set x [expr {[$port_box xMin] / double($dbu) + 1.0 + 1.2 * $count}]
        set y [expr {[$port_box yMax] / double($dbu) + 2.0}]
        set buffer [add_clock_buffer ${early_clock}_delay_buf_$count $master $port_net $next_net $x $y]
        estimate_parasitics -placement
        set next_gaps [clock_root_gap $early_clock $late_clock]

        # Take the buffer back if it made the worst corner worse
        if {[worst_gap $next_gaps] >= [worst_gap $gaps]} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $port_net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $next_net
            estimate_parasitics -placement
            puts [format "Clock: one more buffer would leave %.1f, %.1f and %.1f ps, so it is taken back" {*}$next_gaps]
            break
        }
        set gaps $next_gaps
        incr count
    }
    global_connect
    puts "Clock: $count buffers in series at the $early_clock root"
}

# Tap the SRAM clock gates ahead of the register tree
# A small tree of its own, fed from the clock port: a root buffer in the middle of the macro row
# and below it SRAM_CLOCK_LEVELS levels of buffers, each level splitting the row into
# SRAM_CLOCK_PARTS shares, so that every gate has the same number of cells above it. The root and
# the buffers may be inverters, as long as the gates see the port's rising edge. Each gate sits under the clock pin of its macro and drives that pin alone. These nets
# cross most of the die, and their delay is mostly wire, so they are routed wide on the upper
# clock layers.
proc tap_sram_clocks {gates clock} {
    check_sram_clock_polarity
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set gate_master [$db findMaster $::env(SRAM_GATE_CELL)]
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

    # Put each gate under its macro's clock pin
    set located {}
    set macro_bottom 1e9
    foreach gate $gates {
        set pin ""
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(SRAM_MASTER)} { set pin $iterm }
        }
        lassign [$pin getAvgXY] found x y
        set box [[$pin getInst] getBBox]
        set macro_bottom [expr {min($macro_bottom, [$box yMin] / double($dbu))}]
        $gate swapMaster $gate_master
        set width [expr {[$gate_master getWidth] / double($dbu)}]
        lappend located [list [expr {$x / double($dbu) - $width / 2.0}] $gate]
    }
    set gate_y [expr {$macro_bottom - $::env(MACRO_ROWS_HALO_Y) - $row_height}]
    foreach entry $located {
        lassign $entry x gate
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($gate_y * $dbu)}]
        $gate setPlacementStatus PLACED
    }
    set located [lsort -real -index 0 $located]

    # Build the root and the parts
    set port_net [[$block findBTerm $clock] getNet]
    set band_y [expr {$gate_y - 2.0}]
    set root_net [odb::dbNet_create $block sram_clk_root]
    $root_net setSigType CLOCK
    set mid_x [expr {([lindex $located 0 0] + [lindex $located end 0]) / 2.0}]
    add_clock_buffer sram_clk_root_buf $::env(SRAM_ROOT_BUFFER) $port_net $root_net $mid_x $band_y
    set nets [concat [list $root_net] [sram_clock_level $root_net $located $::env(SRAM_CLOCK_LEVELS) sram_clk_part $band_y]]
    global_connect

    # Route them wide on the upper layers
    create_ndr -name sram_clock -width $::env(SRAM_CLOCK_WIDTH) -spacing $::env(SRAM_CLOCK_SPACING)
    foreach net $nets {
        assign_ndr -ndr sram_clock -net [$net getName]
    }
    set_net_routing -layers $::env(SRAM_TRUNK_LAYERS) [lmap net $nets { get_nets [$net getName] }]
    puts "Clock: [llength $gates] SRAM clock gates tapped through $::env(SRAM_CLOCK_LEVELS) levels below the root"
}

# One level of the SRAM clock tree
# The gates (entries {x gate}, sorted by x) are split into SRAM_CLOCK_PARTS shares, and each share
# gets a buffer at its middle, driven from the net above; below the last level each buffer drives
# its gates. Every gate thus sees the same number of cells above it. Returns the new nets.
proc sram_clock_level {net entries levels name y} {
    if {$levels == 0} {
        foreach entry $entries {
            [[lindex $entry 1] findITerm CLK] connect $net
        }
        return {}
    }
    set block [ord::get_db_block]
    set parts $::env(SRAM_CLOCK_PARTS)
    set count [llength $entries]
    set nets {}
    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $entries [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        set part_net [odb::dbNet_create $block ${name}_$part]
        $part_net setSigType CLOCK
        set part_x [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2.0}]
        add_clock_buffer ${name}_${part}_buf $::env(SRAM_CLOCK_BUFFER) $net $part_net $part_x $y
        lappend nets $part_net {*}[sram_clock_level $part_net $members [expr {$levels - 1}] ${name}_$part $y]
    }
    return $nets
}

# Inverting cells on the way from the port to the SRAM clock gates
# The gates need the rising edge of the port, so the count must be even.
proc check_sram_clock_polarity {} {
    set inverting 0
    foreach master [list $::env(SRAM_ROOT_BUFFER) {*}[lrepeat $::env(SRAM_CLOCK_LEVELS) $::env(SRAM_CLOCK_BUFFER)]] {
        if {[string match INV* $master]} { incr inverting }
    }
    if {$inverting % 2} {
        error "Clock: the SRAM clock path would have $inverting inverters, so the gates would see the falling edge"
    }
}

# Delay the register trees to keep the SRAM clock lead
# The SRAM taps and the register trees both start at the clock port. While the smallest lead at
# the fast corner is below the minimum, one more buffer goes in series between the port and every
# register tree root, and the SRAM root stays on the port. Each buffer takes the first of the
# masters, in the order listed, that brings the lead to the minimum, or the last one if none does.
proc hold_sram_lead {clock masters minimum} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port_net [[$block findBTerm $clock] getNet]
    set dbu [$block getDefUnits]
    set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set count 0
    estimate_parasitics -placement
    set lead [sram_clock_lead $clock fast]
    while {1} {
        puts [format "Clock: smallest SRAM clock lead at the fast corner %.1f ps" $lead]
        if {$lead >= $minimum || $count >= 12} break
        set loads {}
        foreach iterm [$port_net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "sram_clk_root_buf"} continue
            lappend loads $iterm
        }
        set next_net [odb::dbNet_create $block ${clock}_register_delay_$count]
        $next_net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $next_net
        }
        set x [expr {[$port_box xMax] / double($dbu) + 1.0 + 1.2 * $count}]
        set y [expr {[$port_box yMax] / double($dbu) + 3.0}]
        set buffer [add_clock_buffer ${clock}_register_delay_buf_$count [lindex $masters 0] $port_net $next_net $x $y]
        foreach master $masters {
            $buffer swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set lead [sram_clock_lead $clock fast]
            puts [format "Clock: with %s the lead would be %.1f ps" $master $lead]
            if {$lead >= $minimum} break
        }
        incr count
    }
    global_connect
    puts "Clock: $count buffers in series at the register tree roots of $clock"
}

# Smallest SRAM clock lead at one corner
proc sram_clock_lead {clock scene} {
    set mean [lindex [register_latency $clock $scene] 2]
    set lead 1e9
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "name == clk"] {
        set lead [expr {min($lead, $mean - [clock_arrival $pin $clock $scene])}]
    }
    return $lead
}

# Report the SRAM clock lead
# The lead is the register mean less the SRAM clock pin's arrival, at each corner.
proc report_sram_clock_lead {file clock minimum} {
    set out [open $file w]
    puts $out [format "%-44s %8s %8s %8s" "SRAM clock pin lead (ps)" slow typical fast]
    foreach scene {slow typical fast} {
        set mean($scene) [lindex [register_latency $clock $scene] 2]
    }
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "name == clk"] {
        set leads [lmap scene {slow typical fast} { expr {$mean($scene) - [clock_arrival $pin $clock $scene]} }]
        set worst [expr {min($worst, [lindex $leads 2])}]
        puts $out [format "%-44s %8.1f %8.1f %8.1f" [get_full_name $pin] {*}$leads]
    }
    puts $out [format "smallest lead at the fast corner %.1f ps (at least %s)" $worst $minimum]
    close $out
    puts [format "Clock: smallest SRAM clock lead at the fast corner %.1f ps" $worst]
    return $worst
}

# Report insertion delay and skew of the register trees
proc report_clock_trees {file} {
    set out [open $file w]
    puts $out [format "%-10s %-8s %8s %10s %10s %10s %10s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
    foreach clock {core_clk cfg_clk} {
        foreach scene {slow typical fast} {
            lassign [register_latency $clock $scene] count low mean high
            puts $out [format "%-10s %-8s %8d %10.1f %10.1f %10.1f %10.1f" $clock $scene $count $low $mean $high [expr {$high - $low}]]
        }
    }
    close $out
}

# Trim the delay buffers at a clock root
# The number of buffers to take out (or put in, if negative) is the one that leaves the smallest
# gap at the worst corner, from each buffer's own delay at each corner. Returns the nets whose
# pins changed.
proc trim_clock_root {early_clock late_clock master} {
    set block [ord::get_db_block]
    set buffers {}
    for {set index 0} {[set inst [$block findInst ${early_clock}_delay_buf_$index]] ne "NULL"} {incr index} {
        lappend buffers $inst
    }
    if {![llength $buffers]} {
        puts "Clock: no delay buffers at the $early_clock root"
        return {}
    }
    set last [lindex $buffers end]
    set delays [lmap scene {slow typical fast} {
        expr {[clock_arrival [get_pins [$last getName]/Y] $early_clock $scene] - [clock_arrival [get_pins [$last getName]/A] $early_clock $scene]}
    }]
    set gaps [clock_root_gap $early_clock $late_clock]
    puts [format "Clock: %s trails %s by %.1f, %.1f and %.1f ps at the slow, typical and fast corners" $late_clock $early_clock {*}$gaps]
    puts [format "Clock: each delay buffer gives %.1f, %.1f and %.1f ps" {*}$delays]

    # Choose how many buffers to take out
    set best 0
    set best_gap [worst_gap $gaps]
    for {set removed -3} {$removed <= [llength $buffers]} {incr removed} {
        set worst [worst_gap [lmap gap $gaps delay $delays { expr {$gap + $removed * $delay} }]]
        if {$worst < $best_gap - 0.5} {
            set best $removed
            set best_gap $worst
        }
    }
    puts [format "Clock: %d delay buffers taken out, which leaves %.1f ps at the worst corner" $best $best_gap]

    # Take buffers out from the end of the chain
    set changed {}
    for {set count 0} {$count < $best} {incr count} {
        set inst [lindex $buffers end]
        set buffers [lrange $buffers 0 end-1]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbNet_destroy $output_net
        set changed [lsearch -all -inline -not -exact $changed $output_net]
        lappend changed $input_net
    }

    # Or add buffers at the end of the chain
    set dbu [$block getDefUnits]
    for {set count 0} {$count < -$best} {incr count} {
        set index [llength $buffers]
        set previous [[[lindex $buffers end] findITerm Y] getNet]
        set loads [lmap iterm [$previous getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set next_net [odb::dbNet_create $block ${early_clock}_delay_$index]
        $next_net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $next_net
        }
        lassign [[lindex $buffers end] getLocation] x y
        lappend buffers [add_clock_buffer ${early_clock}_delay_buf_$index $master $previous $next_net \
            [expr {$x / double($dbu) + 1.2}] [expr {$y / double($dbu)}]]
        lappend changed $previous $next_net
    }
    global_connect
    return [lsort -unique $changed]
}

# Count the port hold budgets from the register nearest the mean at the fast corner
# The constraints name their reference register with at_mean_arrival, which in a session of three
# corners picks the register nearest the mean over all of them; sign-off's fast session picks the
# one nearest the fast mean. On the 2.2 layout the first arrives 5.4 ps after the second at the fast
# corner, so the flow read port hold 5.4 ps better than sign-off. The constraints' -min port delays
# are given again here, counted from the register nearest the fast mean of each clock, beside the
# ones that the constraints set; hold takes the earlier of the two.
proc time_port_hold_at_fast_mean {sdc_file} {
    set source [open $sdc_file]
    set text [read $source]
    close $source
    foreach {clock variable} {core_clk core_outside cfg_clk cfg_outside} {
        lassign [register_latency $clock fast] count low mean high
        set best ""
        set distance 1e9
        foreach pin [register_clock_pins $clock] {
            set gap [expr {abs([clock_arrival $pin $clock fast] - $mean)}]
            if {$gap < $distance} {
                set distance $gap
                set best $pin
            }
        }
        if {![info exists ::$variable]} { error "Clock: the constraints set no $variable" }
        set ::$variable [list -clock $clock -reference_pin $best]
        puts [format "Clock: port hold of %s counted from %s, %.1f ps from the fast mean" $clock [get_full_name $best] $distance]
    }
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\s*set_(input|output)_delay\s.*\s-min\s} $line]} {
            uplevel #0 $line
            incr count
        }
    }
    puts "Clock: $count port hold budgets counted again from the fast mean"
}
