# Release 1.3 patch on the base layout

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_lefs
read_libraries
read_def $::env(BASE_DEF)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(OUT)/reports
file mkdir $reports
global_route -start_incremental

proc plain {object} { string map {\\ ""} [$object getName] }

# Index the instances by plain name
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain $inst] $inst
}

proc register {pattern} {
    set found [dict keys $::instances $pattern]
    if {[llength $found] != 1} { error "Patch: [llength $found] registers match $pattern" }
    dict get $::instances [lindex $found 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Place of a net's driver, or of its first pin
proc net_place {net} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} { set iterm [lindex [$net getITerms] 0] }
    centre [$iterm getInst]
}

# Touched nets lose their detailed wires and are routed again
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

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

# Spare islands
set spares [dict create]
foreach {name inst} $instances {
    if {![regexp "^($::env(SPARE_PREFIX)r\\d+c\\d+)_(\\w+)\$" $name -> island kind]} continue
    dict lappend spares $kind $inst
}
set used [dict create]

# Take the nearest unused spare of the kinds that can build a function
# Kinds after the first count a few microns further off, because a substitute such as an AOI22
# for a NOR2 loads each input net twice.
proc take_spare {kinds point {step ""}} {
    if {$step eq ""} { set step $::env(SPARE_FORM_PENALTY) }
    lassign $point px py
    set best ""
    set best_cost Inf
    set penalty 0
    foreach kind $kinds {
        if {![dict exists $::spares $kind]} continue
        foreach inst [dict get $::spares $kind] {
            if {[dict exists $::used [$inst getName]]} continue
            lassign [centre $inst] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance + $penalty < $best_cost} {
                set best [list $kind $inst $distance]
                set best_cost [expr {$distance + $penalty}]
            }
        }
        set penalty [expr {$penalty + $step * $::dbu}]
    }
    if {$best eq ""} { error "Patch: no spare left of [join $kinds {, }]" }
    dict set ::used [[lindex $best 1] getName] [expr {[lindex $best 2] / double($::dbu)}]
    return [lrange $best 0 1]
}

# Forms of each function on the spare kinds, by input index
# Unlisted inputs stay on the island's tie, which is low.
set forms {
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

set signals [dict create]
set report_lines {}

# Build one gate on a spare
# The gate goes to the nearest free spare of a fitting kind, measured from the middle of its
# inputs' drivers and of the pin that it feeds.
proc gate {name function inputs {load ""} {near {}}} {
    set nets [lmap input $inputs { dict get $::signals $input }]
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
    set options [dict get $::forms $function]
    lassign [take_spare [dict keys $options] $point] kind inst
    foreach {pin index} [dict get $options $kind] {
        connect [$inst findITerm $pin] [lindex $nets $index]
    }
    set output [odb::dbNet_create $::block eco_$name]
    connect [$inst findITerm Y] $output
    dict set ::signals $name $output
    if {$load ne ""} { connect $load $output }
    lappend ::report_lines [format "%-14s %-6s %-24s %6.1f um" $name $function [plain $inst] [dict get $::used [$inst getName]]]
    return $output
}

proc signal {name net} { dict set ::signals $name $net }

# Existing signals
# Registers offer only QN, so the patch works on the complements of their values.
set event_names {0 header 1 mask 2 length 3 stale}
foreach {bit event} $event_names {
    signal n_$event [[[register "u_parser.raised_q\\\[$bit\\\]*"] findITerm QN] getNet]
}
for {set bit 0} {$bit < 6} {incr bit} {
    signal n_read_index$bit [[[register "u_cfg.read_index_q\\\[$bit\\\]*"] findITerm QN] getNet]
    signal n_write_index$bit [[[register "u_cfg.write_index_q\\\[$bit\\\]*"] findITerm QN] getNet]
}
foreach name {have_read have_address have_data} {
    signal n_$name [[[register "u_cfg.${name}_q*"] findITerm QN] getNet]
}

# Find the core reset, active high, near the parser
# The second synchronizer stage gives the reset's complement at QN; buffers keep the polarity and
# inverters turn it.
set sync [register "u_core_reset_sync.sync_q\\\[1\\\]*"]
set queue [list [list [[$sync findITerm QN] getNet] 1]]
set reset_nets {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net high
    if {$high} { lappend reset_nets $net }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} continue
        set turn [string match INV* [[$inst getMaster] getName]]
        lappend queue [list $next [expr {$turn ? !$high : $high}]]
    }
}
lassign [centre [register "u_parser.raised_q\\\[2\\\]*"]] px py
set best_distance Inf
foreach net $reset_nets {
    lassign [net_place $net] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        signal core_reset $net
    }
}
puts [format "Patch: core reset from %s, %.1f um from the parser's event registers" \
    [plain [dict get $signals core_reset]] [expr {$best_distance / double($dbu)}]]

# Ungated core_clk leaves
# A leaf qualifies when it clocks registers and only buffers lie between it and the port.
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "core_clk"} { return 1 }
        }
        set iterm [driver $net]
        if {$iterm eq "NULL" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        set net [[[$iterm getInst] findITerm A] getNet]
    }
    return 0
}
set leaves [dict create]
foreach {name inst} $instances {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] $inst
}
set free_leaves {}
dict for {leaf members} $leaves {
    set net [$block findNet $leaf]
    if {![ungated_leaf $net]} continue
    set sx 0
    set sy 0
    foreach inst $members {
        lassign [centre $inst] x y
        incr sx $x
        incr sy $y
    }
    lappend free_leaves [list $net [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
}
puts "Patch: [llength $free_leaves] of [dict size $leaves] register clock leaves are fed by buffers alone"

# Scan chains of the base
set record [open $::env(BASE_CHAINS)]
set chain_lines [split [string trim [read $record]] \n]
close $record

# Take the counter flops
# Each flop takes the nearest ungated leaf to its island and joins the chain inside that leaf's
# run, after a register of the leaf whose scan output feeds another register of the same leaf.
lassign [centre [register "u_parser.raised_q\\\[2\\\]*"]] px py
set flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend flops [lindex [take_spare {flop0 flop1} [list $px $py] 0] 1]
}

set inserted [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
    set inst [lindex $flops $bit]
    lassign [centre $inst] fx fy

    # Pick the nearest ungated leaf
    set best ""
    set best_distance Inf
    foreach item $free_leaves {
        lassign $item net lx ly members
        set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    lassign $best leaf_net lx ly members
    connect [$inst findITerm CLK] $leaf_net

    # Find the link to cut inside the leaf's run
    set link ""
    foreach previous $members {
        set out [[$previous findITerm QN] getNet]
        foreach iterm [$out getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            set next [$iterm getInst]
            if {[lsearch -exact $members $next] >= 0} {
                set link [list $previous $iterm]
                break
            }
        }
        if {$link ne ""} break
    }
    if {$link eq ""} { error "Patch: leaf [plain $leaf_net] has no link between two of its registers" }
    lassign $link previous next_si
    connect [$inst findITerm SI] [[$previous findITerm QN] getNet]
    connect [$inst findITerm SE] [[$previous findITerm SE] getNet]
    set count_net [odb::dbNet_create $block eco_count_n$bit]
    connect [$inst findITerm QN] $count_net
    connect $next_si $count_net
    dict set inserted [$previous getName] [$inst getName]
    signal n_count$bit $count_net
    lappend report_lines [format "%-14s %-6s %-24s %6.1f um from the parser, leaf %s (%.1f um)" count$bit FLOP \
        [plain $inst] [dict get $used [$inst getName]] [plain $leaf_net] [expr {$best_distance / double($dbu)}]]
}

# Drop counter
# The three header reasons are exclusive, so a cycle adds other + length, at most two. Sums and
# carries run on the complements that the flops give. The carry into bit i is t1 & C1 .. C(i-1),
# with the products of the count bits taken from the flops alone, so only t1 waits for the events.
gate header_mask  NAND2 {n_header n_mask}
gate no_hm        INV   {header_mask}
gate other        NAND2 {no_hm n_stale}
gate step1        AOI22 {n_length n_length no_hm n_stale}
gate n_step0      XOR2  {n_length other}
gate carry0       NOR2  {n_count0 n_step0}
gate n_carry_in1  NOR2  {step1 carry0}
signal n_product1 [dict get $signals n_count1]
gate product2     NOR2  {n_count1 n_count2}
gate n_product2   INV   {product2}
gate product34    NOR2  {n_count3 n_count4}
gate product56    NOR2  {n_count5 n_count6}
gate n_product4   NAND2 {product2 product34}
gate product3     NOR2  {n_product2 n_count3}
gate n_product3   INV   {product3}
gate product4     INV   {n_product4}
gate product5     NOR2  {n_product4 n_count5}
gate n_product5   INV   {product5}
gate n_product6   NAND2 {product4 product56}

# Sum and clear of each bit
set counter_d [lmap inst $flops { $inst findITerm D }]
gate n_sum0 XNOR2 {n_count0 n_step0}
gate n_sum1 XNOR2 {n_count1 n_carry_in1}
for {set bit 2} {$bit < 8} {incr bit} {
    set below [expr {$bit - 1}]
    if {$bit % 2} {
        gate n_carry_in$bit OR2 [list n_carry_in1 n_product$below]
        gate n_sum$bit XNOR2 [list n_count$bit n_carry_in$bit]
    } else {
        gate carry_in$bit NOR2 [list n_carry_in1 n_product$below]
        gate n_sum$bit XOR2 [list n_count$bit carry_in$bit]
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    gate next$bit NOR2 [list core_reset n_sum$bit] [lindex $counter_d $bit]
}

# Read decode of DROPPED
# A register read takes its data when have_read_q is set, so the new bits are gated by it too.
gate read_03      NOR2  {n_read_index0 n_read_index3}
gate read_12      NAND2 {n_read_index1 n_read_index2}
gate read_45      NAND2 {n_read_index4 n_read_index5}
gate read_none    NOR2  {read_12 read_45}
gate n_read_9     NAND2 {read_03 read_none}
gate take_9       NOR2  {n_read_9 n_have_read}
gate n_take_9     INV   {take_9}

# Buffer the select for each half of the data bits
# One INVx1 for all eight bits and the response broke the slew limit of 320 ps.
foreach half {low high} first {0 4} {
    set sx 0
    set sy 0
    for {set bit $first} {$bit < $first + 4} {incr bit} {
        lassign [centre [register "u_cfg.rdata_q\\\[$bit\\\]*"]] x y
        incr sx $x
        incr sy $y
    }
    gate n_take_9_$half BUF {n_take_9} "" [list [expr {$sx / 4}] [expr {$sy / 4}]]
}
# Odd bits take a NOR2 and an AO222 in place of an INV and an OAI22, so the bits do not all
# draw on the one OAI22 of each island.
for {set bit 0} {$bit < 8} {incr bit} {
    set d [[register "u_cfg.rdata_q\\\[$bit\\\]*"] findITerm D]
    set select n_take_9_[expr {$bit < 4 ? "low" : "high"}]
    signal old_data$bit [$d getNet]
    if {$bit % 2} {
        gate take_data$bit NOR2 [list $select n_count$bit]
        gate data$bit OR2 [list old_data$bit take_data$bit] $d
    } else {
        gate n_old_data$bit INV [list old_data$bit]
        gate data$bit OAI22 [list $select n_count$bit n_old_data$bit n_old_data$bit] $d
    }
}

# Read response of 0x24
set d [[register "u_cfg.rresp_q\\\[1\\\]*"] findITerm D]
signal old_rresp [$d getNet]
gate rresp AND2 {old_rresp n_take_9} $d

# Write response of 0x24
gate commit       NOR2  {n_have_address n_have_data}
gate write_03     NOR2  {n_write_index0 n_write_index3}
gate write_12     NAND2 {n_write_index1 n_write_index2}
gate write_45     NAND2 {n_write_index4 n_write_index5}
gate write_none   NOR2  {write_12 write_45}
gate write_9      AND2  {write_03 write_none}
gate n_commit_9   NAND2 {write_9 commit}
set d [[register "u_cfg.bresp_q\\\[1\\\]*"] findITerm D]
signal old_bresp [$d getNet]
gate bresp AND2 {old_bresp n_commit_9} $d

# Move the ID version to 2
# Bit 0 takes the load of bit 1's TIELO net and bit 1 that of bit 0's TIEHI net.
set version {}
foreach bit {0 1} {
    set tie [dict get $instances [lindex [dict keys $instances "u_cfg.u_revision.g_bit\\\[$bit\\\].*u_tie"] 0]]
    set net ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    lappend version $net $loads
}
lassign $version net0 loads0 net1 loads1
foreach iterm $loads0 { connect $iterm $net1 }
foreach iterm $loads1 { connect $iterm $net0 }
lappend report_lines "version       TIE    bit 0 now on [plain $net1], bit 1 on [plain $net0]"

# Write the new chain record
set out [open $::env(OUT)/scan_chains.txt w]
foreach line $chain_lines {
    puts $out $line
    regexp {^(\S+) (\S+)$} $line -> chain name
    if {[dict exists $inserted $name]} { puts $out "$chain [dict get $inserted $name]" }
}
close $out

# Write the registers that the spare flops build, for the equivalence check
set out [open $::env(OUT)/patch_registers.txt w]
for {set bit 0} {$bit < 8} {incr bit} {
    puts $out "[plain [lindex $flops $bit]] u_parser.dropped_q\[$bit\]\$_DFF_P_"
}
close $out

# Report the spares used
set report [open $reports/5_3_patch.rpt w]
puts $report "Spare cells used by the patch, with the distance from the point they serve"
foreach line $report_lines { puts $report $line }
set kinds [dict create]
foreach {name distance} $used {
    regexp {_([a-z0-9]+)$} $name -> kind
    dict incr kinds $kind
}
puts $report "used by kind: [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] {, }]"
puts $report "used [dict size $used] of [tcl::mathop::+ {*}[lmap {kind list} $spares { llength $list }]] spares"
puts $report "nets routed again: [dict size $touched]"
close $report
puts "Patch: [dict size $used] spares used, [dict size $touched] nets to route again"

# Route the changed nets
# Their old wires go, and the router wires them again around the rest of the routed layout.
foreach net [dict values $touched] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/5_3_patch_congestion.rpt
global_connect
detailed_route \
    -output_drc $reports/5_3_patch_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
check_antennas -report_file $reports/5_3_patch_antenna.rpt

save_stage 5_2_eco
