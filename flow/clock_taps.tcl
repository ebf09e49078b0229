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
    [$inst findITerm A] connect $input_net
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

# Tap the SRAM clock pins ahead of the register tree
# A small tree of its own, fed from the clock port beside the register tree's root: one trunk
# buffer in the middle of the macro row, one buffer for each half, and one at the mouth of each
# pair's channel. Three stages put the pins well ahead of the registers' eight.
proc tap_sram_clocks {pins clock master} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Group the pins by channel
    # The two clock pins of a pair face each other across the channel between the macros.
    set located {}
    set top_y 1e9
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "Clock: no shape for [[$iterm getInst] getName]/clk" }
        lappend located [list [expr {$x / double($dbu)}] $iterm]
        set box [[$iterm getInst] getBBox]
        set top_y [expr {min($top_y, [$box yMin] / double($dbu))}]
    }
    set channels {}
    set last_x -1e9
    foreach entry [lsort -real -index 0 $located] {
        lassign $entry x iterm
        if {$x - $last_x > 8.0} { set key [format %.1f $x] }
        dict lappend channels $key $iterm
        dict set east $key $x
        set last_x $x
    }
    set keys [lsort -real [dict keys $channels]]
    set port_net [[$block findBTerm $clock] getNet]
    set band_y [expr {$top_y - 3.0}]

    # Build the trunk and the two halves
    set trunk_net [odb::dbNet_create $block sram_clk_trunk]
    $trunk_net setSigType CLOCK
    set mid_x [expr {([lindex $keys 0] + [lindex $keys end]) / 2.0}]
    add_clock_buffer sram_clk_trunk_buf $master $port_net $trunk_net $mid_x $band_y
    set half [expr {[llength $keys] / 2}]
    set groups [list [lrange $keys 0 $half-1] [lrange $keys $half end]]
    set index 0
    set channel_index 0
    foreach group $groups {
        set half_net [odb::dbNet_create $block sram_clk_half_$index]
        $half_net setSigType CLOCK
        set half_x [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
        add_clock_buffer sram_clk_half_buf_$index $master $trunk_net $half_net $half_x $band_y

        # Drive each channel's two pins from a buffer at its mouth
        foreach key $group {
            set channel_x [expr {($key + [dict get $east $key]) / 2.0}]
            set channel_net [odb::dbNet_create $block sram_clk_channel_[incr channel_index]]
            $channel_net setSigType CLOCK
            add_clock_buffer sram_clk_channel_buf_$channel_index $master $half_net $channel_net $channel_x $band_y
            foreach iterm [dict get $channels $key] {
                $iterm connect $channel_net
            }
        }
        incr index
    }
    global_connect
    puts "Clock: [llength $pins] SRAM clock pins tapped in [llength $keys] channels"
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
