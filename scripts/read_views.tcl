# bfa abstract and netlist read-back

set failures 0
proc fail {message} {
    puts "Views: FAIL, $message"
    incr ::failures
}

# Read the technology, the cells, the block's abstract and its netlist
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
puts "Views: platform read"
read_lef $::env(VIEW_LEF)
read_verilog $::env(VIEW_NETLIST)
link_design bfa
set block [ord::get_db_block]
set master [[ord::get_db] findMaster bfa]
if {$master eq "NULL"} { error "Views: the abstract has no macro bfa" }
set lef_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "Views: netlist linked, [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports"

# Read the die and the pins of the layout's DEF
set def [open $::env(DEF_FILE)]
set def_pins {}
set section ""
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    }
    if {[regexp {^PINS (\d+) ;} $line -> def_pin_count]} { set section pins; continue }
    if {$section ne "pins"} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} { set pin [string map {\\ ""} $name] }
    if {[regexp {\+ USE (\S+)} $line -> use]} { dict set def_pins $pin use $use }
    if {[regexp {\+ LAYER (\S+)} $line -> layer] && ![dict exists $def_pins $pin layer]} { dict set def_pins $pin layer $layer }
}
close $def
if {![info exists die] || ![info exists def_pin_count]} { error "Views: no DIEAREA or PINS in $::env(DEF_FILE)" }

# Compare the die
set lef_die [list [expr {[$master getWidth] / double($lef_units)}] [expr {[$master getHeight] / double($lef_units)}]]
puts [format "Views: die %.3f x %.3f um in the abstract, %.3f x %.3f um in the DEF" {*}$lef_die {*}$die]
foreach lef_size $lef_die def_size $die {
    if {abs($lef_size - $def_size) > 0.0005} { fail "the abstract's die differs from the DEF's" }
}

# Compare the pins
set mterms [$master getMTerms]
set signal_count 0
set supply_count 0
foreach mterm $mterms {
    set name [$mterm getName]
    set layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
                set on_edge 1
            }
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply_count
        if {$layers ne "M9"} { fail "supply pin $name is on $layers, not on the M9 straps" }
        continue
    }
    incr signal_count
    if {![dict exists $def_pins $name]} { fail "pin $name is not in the DEF"; continue }
    if {$layers ne [dict get $def_pins $name layer]} { fail "pin $name is on $layers in the abstract, [dict get $def_pins $name layer] in the DEF" }
    if {!$on_edge} { fail "pin $name is not on the die edge" }
    if {[$block findBTerm $name] eq "NULL"} { fail "pin $name is not a port of the netlist" }
}
puts "Views: [llength $mterms] pins in the abstract ($signal_count signal, $supply_count supply), $def_pin_count in the DEF"
if {[llength $mterms] != $def_pin_count} { fail "the abstract's pin count differs from the DEF's" }
foreach bterm [$block getBTerms] {
    if {[$master findMTerm [$bterm getName]] eq "NULL"} { fail "port [$bterm getName] of the netlist has no pin in the abstract" }
}

# List the obstructions
set obstructed {}
foreach box [$master getObstructions] {
    dict incr obstructed [[$box getTechLayer] getName]
}
puts "Views: obstructions [join [lmap {layer count} $obstructed { format "%s %d" $layer $count }] {, }]"

if {$failures} { error "Views: $failures faults in the abstract or netlist" }
puts "Views: abstract and netlist PASS"
