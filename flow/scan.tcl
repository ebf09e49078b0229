# Scan insertion

# Scan twin of a register, or nothing for cells that stay out of the chains
# The reset synchronisers keep their plain flops, and their first stage must never end a chain.
proc scan_twin {inst} {
    if {[is_spare $inst]} {
        return ""
    }
    if {[regexp {^u_(core|cfg)_reset_sync\.sync_q} [$inst getName]]} {
        return ""
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} {
        return ""
    }
    return SDFHx${size}_ASAP7_75t_$vt
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set next [$driver findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# Swap plain flops for scan flops
# SDFH has the same QN, so each register keeps its polarity. SE goes to scan_en now and SI
# stays open until the chains are stitched by location.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin $inst]
        if {$twin eq ""} continue
        set name [$inst getName]
        set master [$db findMaster $twin]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_en
        incr count
    }
    puts "Scan: $count flops swapped to SDFH"
}

# Stitch chains by location
# Chain 15 takes the cfg_clk registers and chains 0 to 14 the core_clk registers, so no chain
# crosses a clock. The core_clk registers are cut into 15 strips of equal count from west to
# east. Each chain climbs the west half of its strip and comes back down the east half, so
# both ends lie near its pins on the south edge. SDFH has only QN, so every chain inverts.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set core_flops {}
    set cfg_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        lassign [$inst getLocation] x y
        set item [list $x $y $inst]
        switch [clock_source [$inst findITerm CLK]] {
            core_clk { lappend core_flops $item }
            cfg_clk { lappend cfg_flops $item }
            default { error "Scan: [$inst getName] has no clock from core_clk or cfg_clk" }
        }
    }
    set core_chains [expr {$::env(SCAN_CHAIN_COUNT) - 1}]
    set core_flops [lsort -integer -index 0 $core_flops]
    set total [llength $core_flops]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last [expr {($chain + 1) * $total / $core_chains - 1}]
        dict set chains $chain [lrange $core_flops $first $last]
    }
    dict set chains $core_chains [lsort -integer -index 0 $cfg_flops]

    set report [open $::env(OUT)/scan_chains_place.txt w]
    dict for {chain strip} $chains {
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        set order [concat $up $down]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach item $order {
            set inst [lindex $item 2]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $report "$chain [$inst getName]"
        }
        connect_scan_out [$block findBTerm "scan_out\[$chain\]"] $previous
        puts [format "Scan: chain %2d has %5d flops" $chain [llength $order]]
    }
    close $report
}

# Drive a scan output from the end of its chain
# The netlist ties each scan output low, mostly through a port buffer. The buffer is kept and
# takes the chain, and a tie cell that then drives nothing is removed.
proc connect_scan_out {bterm net} {
    set tied [$bterm getNet]
    set driver NULL
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        $bterm disconnect
        $bterm connect $net
    }
    if {[llength [$tied getBTerms]] > 0} return
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $tied
    }
}

# Stitch the chains again by clock leaf
# After the tree is built, each register hangs on a leaf buffer or a clock gate. A scan link
# between two leaves pays their skew and the derate of both unshared clock paths, which costs
# hold buffers, so each chain takes the registers of one leaf together and visits each leaf
# once. The leaves are ordered as the first stitching ordered the registers: cut into strips
# from west to east, up the west half and down the east half, so both ends stay near the pins.
proc restitch_scan_chains {} {
    set block [ord::get_db_block]
    set leaves [dict create]
    set domain [dict create]
    set parent_rows [dict create]
    set parent_y [dict create]
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        set clock_pin [$inst findITerm CLK]
        set leaf [[$clock_pin getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend leaves $leaf [list $x $y $inst]
        if {![dict exists $domain $leaf]} {
            set source [clock_source $clock_pin]
            if {$source ni {core_clk cfg_clk}} {
                error "Scan: [$inst getName] has no clock from core_clk or cfg_clk"
            }
            dict set domain $leaf $source
        }
        incr flops
    }

    # Find the leaf centres
    set core_leaves {}
    set cfg_leaves {}
    dict for {leaf members} $leaves {
        set sx 0
        set sy 0
        foreach item $members {
            set sx [expr {$sx + [lindex $item 0]}]
            set sy [expr {$sy + [lindex $item 1]}]
        }
        set count [llength $members]
        set parent [clock_parent [$block findNet $leaf]]
        dict lappend parent_rows $parent [list [expr {$sy / $count}] $count]
        set item [list [expr {$sx / $count}] [expr {$sy / $count}] $leaf $count $parent]
        if {[dict get $domain $leaf] eq "core_clk"} { lappend core_leaves $item } else { lappend cfg_leaves $item }
    }

    # Find the height of each parent's leaves
    # Leaves that share a parent buffer follow each other, so that most links between leaves
    # pay only the last stage of the tree.
    dict for {parent rows} $parent_rows {
        set sum 0.0
        set weight 0
        foreach row $rows {
            set sum [expr {$sum + [lindex $row 0] * [lindex $row 1]}]
            incr weight [lindex $row 1]
        }
        dict set parent_y $parent [expr {$sum / $weight}]
    }
    set core_leaves [lmap item $core_leaves { lreplace $item 4 4 [dict get $parent_y [lindex $item 4]] }]
    set cfg_leaves [lmap item $cfg_leaves { lreplace $item 4 4 [dict get $parent_y [lindex $item 4]] }]

    # Cut the core_clk leaves into strips of nearly equal register count
    set core_chains [expr {$::env(SCAN_CHAIN_COUNT) - 1}]
    set core_leaves [lsort -real -index 0 $core_leaves]
    set total 0
    foreach item $core_leaves { incr total [lindex $item 3] }
    set strips [dict create]
    set chain 0
    set sum 0
    foreach item $core_leaves {
        set count [lindex $item 3]
        set bound [expr {($chain + 1) * $total / double($core_chains)}]
        if {$chain < $core_chains - 1 && $sum + $count / 2.0 > $bound} { incr chain }
        dict lappend strips $chain $item
        incr sum $count
    }
    dict set strips $core_chains $cfg_leaves

    # Take the links of the first stitching apart
    set heads [dict create]
    set tails [dict create]
    for {set chain 0} {$chain < $::env(SCAN_CHAIN_COUNT)} {incr chain} {
        dict set heads $chain [scan_head [$block findBTerm "scan_in\[$chain\]"]]
        dict set tails $chain [scan_tail [$block findBTerm "scan_out\[$chain\]"]]
    }
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} { [$inst findITerm SI] disconnect }
    }
    foreach chain [dict keys $tails] {
        [dict get $tails $chain] disconnect
    }
    remove_dead_repeaters [dict values $heads]

    # Link each strip
    set report [open $::env(OUT)/scan_chains.txt w]
    set linked 0
    dict for {chain strip} $strips {
        set strip [lsort -real -index 0 $strip]
        set count 0
        foreach item $strip { incr count [lindex $item 3] }
        set west {}
        set east {}
        set sum 0
        foreach item $strip {
            if {$sum + [lindex $item 3] / 2.0 <= $count / 2.0} { lappend west $item } else { lappend east $item }
            incr sum [lindex $item 3]
        }
        set up [lsort -real -index 4 [lsort -real -index 1 $west]]
        set down [lsort -real -decreasing -index 4 [lsort -real -decreasing -index 1 $east]]
        set order [concat $up $down]

        set previous [dict get $heads $chain]
        set position [lrange [lindex $order 0] 0 1]
        set length 0
        set leaf_count 0
        foreach item $order {
            incr leaf_count
            foreach flop [nearest_path [dict get $leaves [lindex $item 2]] $position] {
                lassign $flop x y inst
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                set position [list $x $y]
                puts $report "$chain [$inst getName]"
                incr length
            }
        }
        [dict get $tails $chain] connect $previous
        incr linked $length
        puts [format "Scan: chain %2d has %5d flops on %4d clock leaves" $chain $length $leaf_count]
    }
    close $report
    if {$linked != $flops} {
        error "Scan: $linked of $flops scan flops linked again"
    }
}

# Net that feeds the buffer or clock gate driving a leaf
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [[$input getNet] getName] }
        }
    }
    return [$net getName]
}

# Order the registers of one leaf, each time to the nearest one left
proc nearest_path {members start} {
    set order {}
    lassign $start x y
    while {[llength $members]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $members {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $item
        lassign $item x y
    }
    return $order
}

# Net that feeds the first register of a chain, behind the port's buffers
proc scan_head {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[is_repeater $inst]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "Scan: no scan flop behind [$bterm getName]"
}

# Input pin that takes the last register of a chain towards its port
# Repeaters that only lead to the port stay; the chain is cut where its path leaves a net that
# has other loads.
proc scan_tail {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set input [[$driver getInst] findITerm A]
        set source [$input getNet]
        set loads 0
        set flop_driven 0
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set flop_driven 1 }
            } else {
                incr loads
            }
        }
        if {$flop_driven || $loads > 1 || [llength [$source getBTerms]]} { return $input }
        set net $source
    }
    error "Scan: no repeater between [$bterm getName] and the last flop of its chain"
}

proc is_repeater {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { lappend pins [$mterm getName] }
    }
    expr {[lsort $pins] eq {A Y}}
}

# Remove buffers and inverters left without loads
# Nets that are to take a load again, such as the heads of the chains, are kept.
proc remove_dead_repeaters {{keep {}}} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            if {![is_repeater $inst] || [is_spare $inst]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net in $keep} continue
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    puts "Scan: $removed repeaters without loads removed"
}
