# Floorplan and scan check

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc um {value} { expr {$value / double($::dbu)} }

proc check {ok message} {
    if {$ok} {
        puts "PASS: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

proc plain_name {object} { string map {\\ ""} [$object getName] }

proc is_spare {inst} { string match $::env(SPARE_PREFIX)* [plain_name $inst] }

# Settings
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
    "signal routing layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) (M2-M7)"

# Outline and utilization
# The die is the chip's slot, and the core's top edge must put the flipped macros' M4 pins on
# their tracks: 24 nm past a multiple of 48 nm.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($die_width - $::env(DIE_WIDTH)) < 0.0005 && abs($die_height - $::env(DIE_HEIGHT)) < 0.0005}] \
    [format "die %.3f x %.3f um (%s x %s um)" $die_width $die_height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
check [expr {abs($die_width - 2 * $die_height) < 0.0005}] [format "die is 2:1 (%.4f)" [expr {$die_width / $die_height}]]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } elseif {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
set rows [llength [lsort -unique [lmap placement_row [$block getRows] { [$placement_row getBBox] yMin }]]]
set top_nm [expr {round([um $core_y1] * 1000)}]
check [expr {($top_nm - 24) % 48 == 0}] \
    [format "core top edge %.3f um on the macro pins' M4 track rule (%d rows of %.3f um)" [um $core_y1] $rows $core_width]
check [expr {$core_x0 > [$die xMin] && $core_y0 > [$die yMin] && $core_x1 < [$die xMax] && $core_y1 < [$die yMax]}] \
    [format "core %.3f x %.3f um inside the die with margins %.3f, %.3f, %.3f, %.3f um" $core_width $core_height \
        [um [expr {$core_x0 - [$die xMin]}]] [um [expr {[$die xMax] - $core_x1}]] \
        [um [expr {$core_y0 - [$die yMin]}]] [um [expr {[$die yMax] - $core_y1}]]]
check [expr {$utilization >= $::env(UTILIZATION_MIN) && $utilization <= $::env(UTILIZATION_MAX)}] \
    [format "utilization of cells and macros over the core %.1f%% (%s-%s%%)" $utilization \
        $::env(UTILIZATION_MIN) $::env(UTILIZATION_MAX)]

# Macro row
check [expr {[llength $macros] == 16}] "[llength $macros] macros (16)"
set row {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {![regexp {g_user\[(\d+)\]\.u_sram_([ab])\.u_macro$} $name -> user bank]} {
        check 0 "$name is named as an SRAM of a user and bank"
        continue
    }
    set orient [$inst getOrient]
    set wanted [expr {$bank eq "a" ? "R180" : "MX"}]
    check [expr {$orient eq $wanted}] "$name orientation $orient ($wanted, [expr {$bank eq "a" ? "S" : "FS"}])"
    check [expr {[$box yMax] == $core_y1}] "$name top edge on the core's north edge"
    lappend row [list [$box xMin] [$box xMax] $user $bank $name]
}
set row [lsort -integer -index 0 $row]
set order [lmap item $row { format %s%s [lindex $item 2] [lindex $item 3] }]
check [expr {$order eq {0a 0b 1a 1b 2a 2b 3a 3b 4a 4b 5a 5b 6a 6b 7a 7b}}] "macro order from the west: $order"
check [expr {[lindex $row 0 0] == $core_x0}] "user 0 bank A flush with the core's west edge"

set channels {}
for {set index 0} {$index + 1 < [llength $row]} {incr index} {
    lassign [lindex $row $index] x0 x1 user bank
    set next_x0 [lindex $row [expr {$index + 1}] 0]
    set gap [um [expr {$next_x0 - $x1}]]
    if {$bank eq "a"} {
        check [expr {$gap >= $::env(MACRO_CHANNEL) - 0.001 && $gap < $::env(MACRO_CHANNEL) + $::env(ROW_MIN_WIDTH) / 8.0}] \
            [format "user %d channel %.3f um (from %s um)" $user $gap $::env(MACRO_CHANNEL)]
        lappend channels [list $x1 $next_x0 $user]
    } else {
        check [expr {$gap == 0}] [format "user %d bank B abuts user %d bank A (gap %.3f um)" $user [expr {$user + 1}] $gap]
    }
}
set remainder [um [expr {$core_x1 - [lindex $row end 1]}]]
check [expr {$remainder == 0 || $remainder >= $::env(ROW_MIN_WIDTH)}] \
    [format "remainder beside the row %.3f um (0 or at least %s um)" $remainder $::env(ROW_MIN_WIDTH)]
set row_bottom [expr {$core_y1 - [[[lindex $macros 0] getMaster] getHeight]}]

# Channel keep-outs
foreach channel $channels {
    lassign $channel x0 x1 user
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $row_bottom && [$box yMax] >= $core_y1} {
            set covered 1
        }
    }
    check $covered "user $user channel covered by a hard placement blockage"
    set rows_inside 0
    foreach placement_row [$block getRows] {
        set box [$placement_row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $row_bottom} { incr rows_inside }
    }
    check [expr {$rows_inside == 0}] "user $user channel holds no rows ($rows_inside)"
    set cells_inside 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $row_bottom} { incr cells_inside }
    }
    check [expr {$cells_inside == 0}] "user $user channel holds no cells ($cells_inside)"
}

# Narrow rows beside macros
set narrow 0
foreach placement_row [$block getRows] {
    set box [$placement_row getBBox]
    if {[$box yMax] > $row_bottom && [um [expr {[$box xMax] - [$box xMin]}]] < $::env(ROW_MIN_WIDTH)} { incr narrow }
}
check [expr {$narrow == 0}] "rows beside the macros narrower than $::env(ROW_MIN_WIDTH) um: $narrow"

# Pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set counts {}
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[regexp {^(fb_|axil_|irq$)} $name]} {
        set wanted west
    } elseif {[regexp {^st_} $name]} {
        set wanted east
    } elseif {[regexp {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_)} $name]} {
        set wanted south
    } else {
        check 0 "port $name has a side in the floorplan"
        continue
    }
    set side [pin_side $bterm]
    set box [$bterm getBBox]
    set ok [expr {$side eq $wanted}]
    if {$ok && $wanted ne "south"} {
        set ok [expr {[$box yMin] >= $core_y0 && [$box yMax] <= $row_bottom}]
    }
    if {!$ok} {
        check 0 "port $name on the $wanted edge within the logic band (found $side)"
    }
    dict incr counts "$wanted $ok"
}
dict for {key count} $counts {
    lassign $key side ok
    if {$ok} { check 1 "$count ports on the $side edge where they belong" }
}
# Side pin order
# Each edge's pins must stand from south to north in the written order of the floorplan.
source [file dirname [info script]]/../flow/pins.tcl
dict for {side groups} $side_pin_order {
    set wanted {}
    foreach group $groups { lappend wanted {*}[side_pin_names $block $group] }
    set found {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND} || [pin_side $bterm] ne $side} continue
        set box [$bterm getBBox]
        lappend found [list [expr {[$box yMin] + [$box yMax]}] [plain_name $bterm]]
    }
    set found [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
    set first ""
    for {set index 0} {$index < max([llength $wanted], [llength $found])} {incr index} {
        if {[lindex $wanted $index] ne [lindex $found $index]} {
            set first [format "at place %d %s stands where %s belongs" $index \
                [expr {[lindex $found $index] eq "" ? "nothing" : [lindex $found $index]}] [lindex $wanted $index]]
            break
        }
    }
    check [expr {$first eq ""}] [format "%d %s pins from south to north in the written order %s" [llength $found] $side $first]
}

set clock_box [[$block findBTerm core_clk] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set middle [expr {([um $core_x0] + [um $core_x1]) / 2}]
check [expr {abs($clock_x - $middle) < 0.1 * $core_width}] \
    [format "core_clk at %.1f um, near the middle of the south edge (%.1f um)" $clock_x $middle]

# Units along the band
# The parser and the register port sit at the west end by their pins, the engines in the
# middle in order, and the formatter at the east end by the steering pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set path [split [plain_name $inst] .]
    set unit [lindex $path 0]
    if {[string match g_engine* $unit]} { set unit [join [lrange $path 0 1] .] }
    if {![info exists unit_sum($unit)]} {
        set unit_sum($unit) 0.0
        set unit_count($unit) 0
    }
    set box [$inst getBBox]
    set unit_sum($unit) [expr {$unit_sum($unit) + [um [expr {([$box xMin] + [$box xMax]) / 2 - $core_x0}]]}]
    incr unit_count($unit)
}
proc unit_x {unit} {
    if {![info exists ::unit_count($unit)]} { return "" }
    expr {$::unit_sum($unit) / $::unit_count($unit) / $::core_width}
}
set placed [expr {[info exists unit_count(u_parser)] && [info exists unit_count(u_formatter)]}]
if {!$placed} {
    puts "SKIP: unit positions, because the cells are not placed yet"
} else {
    foreach unit {u_parser u_cfg} {
        set x [unit_x $unit]
        check [expr {$x ne "" && $x < 0.25}] [format "%s centre in the west quarter of the band (%s)" $unit \
            [expr {$x eq "" ? "missing" : [format "%.2f" $x]}]]
    }
    set x [unit_x u_formatter]
    check [expr {$x > 0.75}] [format "u_formatter centre in the east quarter of the band (%.2f)" $x]
    set engines [lsort -dictionary [lmap name [array names unit_count g_engine*] { set name }]]
    set previous 0.0
    foreach engine $engines {
        set x [unit_x $engine]
        check [expr {$x > $previous}] [format "%s centre east of the one before (%.2f)" $engine $x]
        set previous $x
    }
}

# Scan chains
# Chains are traced through the netlist from scan_in to scan_out, across any buffers and
# inverters that repair put on them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [plain_name $bterm] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc is_repeater {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { lappend pins [$mterm getName] }
    }
    expr {[lsort $pins] eq {A Y}}
}

proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [plain_name $bterm]]} { lappend found [list port [plain_name $bterm]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && [is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Spare cells
# Spares are counted apart, and must be fixed in place. An unused spare has every input on the
# tie net of its own island, driven by that island's TIELO; a spare that a change of metal has
# put to use has at least one input elsewhere, and no input may be left open.
set spare_kinds [dict create]
set spare_islands [dict create]
set spare_used [dict create]
set used_flops 0
set spare_faults {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set name [plain_name $inst]
    if {![regexp "^($::env(SPARE_PREFIX)r\\d+c\\d+)_(\\w+)\$" $name -> island kind]} {
        lappend spare_faults "$name has no island and kind in its name"
        continue
    }
    dict incr spare_kinds $kind
    dict set spare_islands $island 1
    if {![$inst isFixed]} { lappend spare_faults "$name is not fixed" }
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend spare_faults "$name/$pin is open"
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [plain_name [$other getInst]] }
        }
        if {$driver eq ""} {
            lappend spare_faults "$name/$pin is on [plain_name $net], which nothing drives"
        } elseif {$driver ne "${island}_tielo"} {
            set used 1
        }
    }
    if {$used} {
        dict incr spare_used $kind
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr used_flops }
    }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_kinds]]
set kinds_text [join [lmap {kind count} $spare_kinds { format "%s %d" $kind $count }] {, }]
set used_count [tcl::mathop::+ 0 {*}[dict values $spare_used]]
set used_text [join [lmap {kind count} $spare_used { format "%s %d" $kind $count }] {, }]
check [expr {$spare_count > 0 && [llength $spare_faults] == 0}] \
    "$spare_count spare cells in [dict size $spare_islands] islands ($kinds_text), every input of an unused spare tied in its island and none open [join [lrange $spare_faults 0 9] {, }]"
puts "Spares in use: $used_count ([expr {$used_count ? $used_text : "none"}])"

set scan_flops $used_flops
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} { incr scan_flops }
}
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst] && [[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    puts "SKIP: scan chains, because no SI pin is connected yet (the chains are stitched after the first placement)"
} else {
    set chain_count $::env(SCAN_CHAIN_COUNT)
    set seen 0

    # Judge the leaf order only behind a built tree
    # Before the tree, the registers hang on the clock port and the clock gates, and the chains
    # are still stitched by location.
    set tree_built 0
    set clock_nets [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] 1
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set tree_built 1
            break
        }
    }
    if {!$tree_built} {
        puts "SKIP: clock leaf order of the chains, because no clock tree is built yet (the chains are stitched again by leaf once it is)"
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set end ""
        set faults {}
        set leaves {}
        set leaf ""
        while {$end eq ""} {
            set next [next_in_chain $net]
            if {[llength $next] != 1} {
                lappend faults "branches into [llength $next] ways after $length flops"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            incr length
            if {[info exists visited($object)]} {
                lappend faults "meets [plain_name $object] twice"
                break
            }
            set visited($object) $chain
            if {[regexp {^u_(core|cfg)_reset_sync\.} [plain_name $object]]} {
                lappend faults "holds the synchroniser flop [plain_name $object]"
            }
            dict incr clocks [clock_port $object]

            # Require each clock leaf to be visited in one run
            set next_leaf [[[$object findITerm CLK] getNet] getName]
            if {$tree_built && $next_leaf ne $leaf} {
                if {[dict exists $leaves $next_leaf]} {
                    lappend faults "returns to clock leaf [string map {\\ ""} $next_leaf] after $length flops"
                }
                dict set leaves $next_leaf 1
                set leaf $next_leaf
            }
            set net [[$object findITerm QN] getNet]
        }
        incr seen $length
        set wanted_clock [expr {$chain == $chain_count - 1 ? "cfg_clk" : "core_clk"}]
        if {[dict keys $clocks] ne [list $wanted_clock]} {
            lappend faults "has registers of [dict keys $clocks], not only $wanted_clock"
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend faults "ends at '$end'"
        }
        set leaf_text [expr {$tree_built ? " on [dict size $leaves] clock leaves" : ""}]
        check [expr {[llength $faults] == 0}] "chain $chain: $length flops of $wanted_clock$leaf_text to scan_out\[$chain\] [join $faults {, }]"
    }
    check [expr {$seen == $scan_flops}] "chains hold $seen of $scan_flops scan flops"
}

puts "Floorplan check: $failures failed"
if {$failures} {
    exit 1
}
