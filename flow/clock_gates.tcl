# Clock gates

# Clock gates of the registers
# SRAM gates drive a macro's clock pin and have a tree of their own, so they are left out.
proc register_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set sram 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(SRAM_MASTER)} { set sram 1 }
        }
        if {!$sram} { lappend gates $inst }
    }
    return $gates
}

# Clock gates of the SRAMs
proc sram_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(SRAM_MASTER)} { lappend gates $inst }
        }
    }
    return $gates
}

# Build the branch below each register clock gate
# With GATE_BRANCHES, a gate drives its registers itself up to GATE_MAX_SINKS within
# GATE_MAX_SPAN, and a larger or wider gate drives one level of buffers, each with a share of its
# registers split by place, and moves to the middle of its registers. Without it, every gate is
# left to the tree builder, which grows the branch below it. With GATE_AT_SINKS, every gate that
# drives its registers or the builder's branch moves to the middle of its registers. Left to the tree builder, such gates got two or three
# levels below them, and the whole tree was balanced to them. The gates are sized here and not
# in the RTL wrapper.
proc build_gate_branches {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set large_gate [$db findMaster $::env(CTS_GATE_CELL)]
    set small_gate [$db findMaster $::env(CTS_SMALL_GATE_CELL)]
    set buffer [$db findMaster $::env(CTS_GATE_BUFFER)]
    set branched 0
    set buffers 0
    set moved 0
    set gates [register_clock_gates]
    foreach gate $gates {
        set sinks {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
        }
        if {![llength $sinks]} continue
        if {$::env(GATE_BRANCHES)} {
            set groups [split_by_location $sinks $::env(GATE_MAX_SINKS) $::env(GATE_MAX_SPAN)]
        } else {
            set groups [list $sinks]
        }
        if {[llength $groups] < 2} {
            $gate swapMaster [expr {[llength $sinks] > $::env(CTS_SMALL_GATE_SINKS) ? $large_gate : $small_gate}]
            if {$::env(GATE_AT_SINKS)} {
                lassign [group_centre $sinks] x y
                $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                incr moved
            }
            continue
        }

        # Hang each share on a buffer at its centre
        $gate swapMaster $large_gate
        set net [[$gate findITerm GCLK] getNet]
        set part 0
        foreach members $groups {
            set name "[$gate getName]_branch_$part"
            set branch_net [odb::dbNet_create $block $name]
            $branch_net setSigType CLOCK
            foreach member $members {
                [lindex $member 2] disconnect
                [lindex $member 2] connect $branch_net
            }
            lassign [group_centre $members] x y
            set inst [odb::dbInst_create $block $buffer ${name}_buf]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $branch_net
            incr buffers
            incr part
        }
        lassign [group_centre $sinks] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr branched
    }
    global_connect
    puts "Clock: $branched of [llength $gates] register clock gates drive $buffers branch buffers, $moved more moved to their registers' centre"
}

# Split located items into groups of at most size, each no wider than span
# Each item is {x y ...}. Groups are halved along their longer side until they fit.
proc split_by_location {items size span} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] < 2 || ([llength $items] <= $size && max($width, $height) <= $span)} {
        return [list $items]
    }
    set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [split_by_location [lrange $items 0 $half-1] $size $span] \
        [split_by_location [lrange $items $half end] $size $span]
}

# Centre of located items
proc group_centre {items} {
    set sx 0
    set sy 0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 0]}]
        set sy [expr {$sy + [lindex $item 1]}]
    }
    list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}
