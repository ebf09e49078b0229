# bfa abstract and logic netlist

read_db $::env(OUT)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set views $::env(VIEWS)

# Write the abstract with every used layer covered
set covered $::env(VIEW_WORK)/bfa_covered.lef
write_abstract_lef -bloat_occupied_layers $covered

# Find the supply metal above the signal layers
# The block's metal fills M1 to M7 across the die, so those layers stay fully covered. Above them
# there are only the M8 straps and the M9 straps, which are the supply pins. A full cover there
# would bury the pins, so M8 and M9 are obstructed only where the straps lie.
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set upper {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} { lappend upper [$layer getName] }
}
set pin_shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $upper} continue
            set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![dict exists $pin_shapes $shape]} { dict lappend straps $layer [lrange $shape 1 end] }
        }
    }
}

# Replace the upper covers by the straps
set source [open $covered]
set lines [split [read $source] \n]
close $source
set out [open $views/bfa.lef w]
set in_obs 0
set skip 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set skip [expr {$layer in $upper}] }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
        dict for {layer boxes} $straps {
            puts $out "    LAYER $layer ;"
            foreach box $boxes {
                puts $out "     RECT [join [lmap value $box { expr {double($value) / $dbu} }]] ;"
            }
        }
        set in_obs 0
        set skip 0
    }
    if {!$skip} { puts $out $line }
}
close $out
puts "Views: wrote $views/bfa.lef, upper layers [join $upper {, }] obstructed by [llength [concat {*}[dict values $straps]]] strap shapes"

# Find the masters without signal pins (tap, filler and decap cells)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical_only [$master getName] }
    }
}

# Write the logic netlist
write_verilog -remove_cells $physical_only $views/bfa_logic.v
puts "Views: wrote $views/bfa_logic.v without [llength $physical_only] physical-only masters"
