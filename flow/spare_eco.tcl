# Spare cell ECO procedures

namespace eval spare_eco {
    variable block ""
    variable dbu 1
    variable spares [dict create]
    variable spare_total 0
    variable used [dict create]
    variable touched [dict create]
    variable signals [dict create]
    variable report_lines {}

    # Forms of each function on the spare kinds, by input index
    # Unlisted inputs stay on the island's tie, which is low.
    variable forms {
        INV   {inv {A 0} nand2 {A 0 B 0} nor2 {A 0 B 0}}
        NAND2 {nand2 {A 0 B 1} oai22 {A1 0 A2 0 B1 1 B2 1} aoi22 {A1 0 A2 1 B1 0 B2 1}}
        NOR2  {nor2 {A 0 B 1} aoi22 {A1 0 A2 0 B1 1 B2 1} oai22 {A1 0 A2 1 B1 0 B2 1}}
        XOR2  {xor2 {A 0 B 1}}
        XNOR2 {xnor2 {A 0 B 1}}
        AND2  {ao222 {A1 0 A2 1}}
        OR2   {ao222 {A1 0 A2 0 B1 1 B2 1}}
        AOI22 {aoi22 {A1 0 A2 1 B1 2 B2 3}}
        OAI22 {oai22 {A1 0 A2 1 B1 2 B2 3}}
        BUF   {buf {A 0}}
    }
}

proc plain_name {object} { string map {\\ ""} [$object getName] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Place of a net's driver, or of its first pin
proc net_place {net} {
    set iterm [net_driver $net]
    if {$iterm eq "NULL"} { set iterm [lindex [$net getITerms] 0] }
    if {$iterm eq ""} { error "ECO: net [plain_name $net] has no instance pin to place it by" }
    centre [$iterm getInst]
}

proc touch {net} { dict set spare_eco::touched [$net getName] $net }

# Move a pin to another net
# The spare gates and the island tie nets carry dont_touch, which blocks the edit, so it is
# lifted for the change alone and set back after it.
proc connect {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
        touch $old
    }
    set new_keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_keep
    $inst setDoNotTouch $keep
    touch $net
}

# Spare that nothing has used yet
# A spare counts as free only while every input is on its own island's tie and no output
# drives a load, so spares used by an earlier change of metal are never taken twice.
proc spare_is_free {inst island} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne "${island}_tie"} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
        }
    }
    return 1
}

# Start an ECO on the loaded layout
# The incremental global route starts before any edit, so that it sees every pin that moves.
proc begin_spare_eco {} {
    set spare_eco::block [ord::get_db_block]
    set spare_eco::dbu [$spare_eco::block getDefUnits]
    set spare_eco::spares [dict create]
    set spare_eco::spare_total 0
    set spare_eco::used [dict create]
    set spare_eco::touched [dict create]
    set spare_eco::signals [dict create]
    set spare_eco::report_lines {}

    # Index the free spares by kind
    set islands [dict create]
    set free 0
    foreach inst [$spare_eco::block getInsts] {
        if {![is_spare $inst]} continue
        if {![regexp "^($::env(SPARE_PREFIX)r\\d+c\\d+)_(\\w+)\$" [plain_name $inst] -> island kind]} continue
        incr spare_eco::spare_total
        dict set islands $island 1
        if {![spare_is_free $inst $island]} continue
        dict lappend spare_eco::spares $kind $inst
        incr free
    }
    if {$free == 0} {
        error "ECO: no free spare cell named $::env(SPARE_PREFIX)r<row>c<column>_<kind> on its island's tie"
    }
    puts "ECO: $free of $spare_eco::spare_total spare cells free in [dict size $islands] islands"

    global_route -start_incremental
}

# Take the nearest free spare of the kinds that can build a function
# Kinds after the first count SPARE_FORM_PENALTY microns further off for each step down the
# list, because a substitute such as an AOI22 for a NOR2 loads each input net twice.
proc take_spare {kinds point {penalty_step ""}} {
    if {$penalty_step eq ""} { set penalty_step $::env(SPARE_FORM_PENALTY) }
    lassign $point px py
    set best ""
    set best_cost Inf
    set penalty 0
    foreach kind $kinds {
        if {[dict exists $spare_eco::spares $kind]} {
            foreach inst [dict get $spare_eco::spares $kind] {
                if {[dict exists $spare_eco::used [$inst getName]]} continue
                lassign [centre $inst] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance + $penalty < $best_cost} {
                    set best [list $kind $inst $distance]
                    set best_cost [expr {$distance + $penalty}]
                }
            }
        }
        set penalty [expr {$penalty + $penalty_step * $spare_eco::dbu}]
    }
    if {$best eq ""} { error "ECO: no free spare left of [join $kinds {, }]" }
    lassign $best kind inst distance
    dict set spare_eco::used [$inst getName] [expr {$distance / double($spare_eco::dbu)}]
    list $kind $inst
}

proc signal {name net} { dict set spare_eco::signals $name $net }

# Build one gate on a spare
# The gate goes to the nearest free spare of a fitting kind, measured from the middle of its
# inputs' drivers and of the pin that it feeds, or from the point given in near.
proc gate {name function inputs {load ""} {near {}}} {
    if {![dict exists $spare_eco::forms $function]} { error "ECO: no spare form for $function" }
    set nets {}
    foreach input $inputs {
        if {![dict exists $spare_eco::signals $input]} { error "ECO: gate $name reads $input, which is not defined" }
        lappend nets [dict get $spare_eco::signals $input]
    }

    # Find the point the gate serves
    set points [lmap net $nets { net_place $net }]
    if {$load ne ""} { lappend points [centre [$load getInst]] }
    if {[llength $near]} { set points [list $near] }
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    set point [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]

    # Wire the spare
    set options [dict get $spare_eco::forms $function]
    lassign [take_spare [dict keys $options] $point] kind inst
    foreach {pin index} [dict get $options $kind] {
        connect [$inst findITerm $pin] [lindex $nets $index]
    }
    set output [odb::dbNet_create $spare_eco::block eco_$name]
    if {$output eq "NULL"} { error "ECO: net eco_$name already exists" }
    connect [$inst findITerm Y] $output
    signal $name $output
    if {$load ne ""} { connect $load $output }

    lappend spare_eco::report_lines [format "%-14s %-6s %-24s %6.1f um" $name $function [plain_name $inst] \
        [dict get $spare_eco::used [$inst getName]]]
    return $output
}

# Clock leaf fed by buffers alone from the clock port
proc ungated_leaf {net clock} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $clock} { return 1 }
        }
        set iterm [net_driver $net]
        if {$iterm eq "NULL" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        set net [[[$iterm getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Find the free clock leaves
# A leaf is free when it clocks registers and only buffers lie between it and the port. New
# registers go there, because a leaf behind a clock gate would take that gate's enable too.
proc free_clock_leaves {{clock core_clk}} {
    set leaves [dict create]
    foreach inst [$spare_eco::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        dict lappend leaves [$net getName] $inst
    }
    set free {}
    dict for {leaf members} $leaves {
        set net [$spare_eco::block findNet $leaf]
        if {![ungated_leaf $net $clock]} continue
        set sx 0
        set sy 0
        foreach inst $members {
            lassign [centre $inst] x y
            incr sx $x
            incr sy $y
        }
        lappend free [list $net [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
    }
    puts "ECO: [llength $free] of [dict size $leaves] register clock leaves are fed from $clock by buffers alone"
    if {![llength $free]} { error "ECO: no clock leaf is fed from $clock by buffers alone" }
    return $free
}

# Read the scan chain record
# Each line holds a chain number and a register name as the layout writes it.
proc read_scan_chains {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set record {}
    set number 0
    foreach line $lines {
        incr number
        if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
            error "ECO: $file line $number is not a chain and a register: '$line'"
        }
        set inst [$spare_eco::block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO: $file line $number names $name, which is not in the layout"
        }
        if {[$inst findITerm SI] eq "NULL"} {
            error "ECO: $file line $number names $name, which has no scan input"
        }
        lappend record [list $chain $name]
    }
    if {![llength $record]} { error "ECO: $file holds no scan chain" }
    puts "ECO: [llength $record] registers in [llength [lsort -unique [lmap item $record { lindex $item 0 }]]] scan chains read from $file"
    return $record
}

proc write_scan_chains {file record} {
    set channel [open $file w]
    foreach item $record { puts $channel [join $item " "] }
    close $channel
}

# Clock a spare flop from the nearest free leaf and join its chain
# The flop goes into the leaf's own run of the chain, after a register of the leaf whose scan
# output feeds another register of the same leaf. A link between two leaves would pay their
# skew and need hold buffers, and the chain would come back to a leaf that it had left. Of
# those links the one nearest the flop is cut. The returned dict holds the leaf, the chain,
# the registers on either side and the new chain record. D is left for the caller.
proc join_spare_flop {name flop leaves record} {
    if {![dict exists $spare_eco::used [$flop getName]]} { error "ECO: [plain_name $flop] was not taken with take_spare" }
    lassign [centre $flop] fx fy

    # Pick the nearest free leaf
    set best ""
    set best_distance Inf
    foreach item $leaves {
        lassign $item net lx ly members
        set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    lassign $best leaf_net lx ly members

    # Find the link to cut inside the leaf's run
    set link ""
    set link_cost Inf
    foreach previous $members {
        set out [[$previous findITerm QN] getNet]
        if {$out eq "NULL"} continue
        foreach iterm [$out getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            set next [$iterm getInst]
            if {$next ni $members} continue
            lassign [centre $previous] x0 y0
            lassign [centre $next] x1 y1
            set cost [expr {abs($x0 - $fx) + abs($y0 - $fy) + abs($x1 - $fx) + abs($y1 - $fy)}]
            if {$cost < $link_cost} {
                set link [list $previous $iterm]
                set link_cost $cost
            }
        }
    }
    if {$link eq ""} { error "ECO: leaf [plain_name $leaf_net] has no scan link between two of its registers" }
    lassign $link previous next_si
    set next [$next_si getInst]

    # Check the link against the record
    set index [lsearch -exact -index 1 $record [$previous getName]]
    if {$index < 0} { error "ECO: [plain_name $previous] is not in the scan chain record" }
    lassign [lindex $record $index] chain
    lassign [lindex $record [expr {$index + 1}]] next_chain next_name
    if {$next_chain ne $chain || $next_name ne [$next getName]} {
        error "ECO: the scan chain record has '[string map {\\ ""} $next_name]' after [plain_name $previous], the layout [plain_name $next]"
    }

    # Clock the flop and join the chain
    connect [$flop findITerm CLK] $leaf_net
    connect [$flop findITerm SI] [[$previous findITerm QN] getNet]
    connect [$flop findITerm SE] [[$previous findITerm SE] getNet]
    set output [odb::dbNet_create $spare_eco::block eco_$name]
    if {$output eq "NULL"} { error "ECO: net eco_$name already exists" }
    connect [$flop findITerm QN] $output
    connect $next_si $output
    signal $name $output

    set leaf_distance [expr {$best_distance / double($spare_eco::dbu)}]
    lappend spare_eco::report_lines [format "%-14s %-6s %-24s %6.1f um, leaf %s (%.1f um), chain %s after %s" \
        $name FLOP [plain_name $flop] [dict get $spare_eco::used [$flop getName]] [plain_name $leaf_net] \
        $leaf_distance $chain [plain_name $previous]]
    dict create leaf [plain_name $leaf_net] leaf_distance $leaf_distance chain $chain \
        after [plain_name $previous] before [plain_name $next] \
        record [linsert $record [expr {$index + 1}] [list $chain [$flop getName]]]
}

# Report the spares used
proc write_spare_report {file title} {
    set report [open $file w]
    puts $report $title
    foreach line $spare_eco::report_lines { puts $report $line }
    set kinds [dict create]
    foreach name [dict keys $spare_eco::used] {
        regexp {_([a-z0-9]+)$} $name -> kind
        dict incr kinds $kind
    }
    set free [tcl::mathop::+ 0 {*}[lmap {kind list} $spare_eco::spares { llength $list }]]
    puts $report "used by kind: [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] {, }]"
    puts $report "used [dict size $spare_eco::used] of $free free spares ($spare_eco::spare_total in the layout)"
    puts $report "nets routed again: [dict size $spare_eco::touched]"
    close $report
    puts "ECO: [dict size $spare_eco::used] spares used, [dict size $spare_eco::touched] nets to route again"
}

# Route the touched nets again
# Their old wires go, and the router wires them again around the rest of the routed layout.
# Returns the routing and antenna violations that are left.
proc route_touched_nets {reports stage} {
    foreach net [dict values $spare_eco::touched] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
    global_connect
    detailed_route \
        -output_drc $reports/${stage}_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set violations [detailed_route_num_drvs]
    check_antennas -report_file $reports/${stage}_antenna.rpt
    set antenna [ant::antenna_violation_count]
    puts "ECO: [dict size $spare_eco::touched] nets routed again, $violations routing violations, $antenna antenna violations"
    list $violations $antenna
}
