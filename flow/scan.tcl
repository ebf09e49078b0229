# Scan insertion

# Scan twin of a register, or nothing for cells that stay out of the chains
# The reset synchronisers keep their plain flops, and their first stage must never end a chain.
proc scan_twin {inst} {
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
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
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

    set report [open $::env(OUT)/scan_chains.txt w]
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
