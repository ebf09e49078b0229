# Hold-repair cells of a layout by the pin that each chain of them feeds
#
# Hold repair names its cells hold*. Each is followed through the chain of hold cells that it
# drives to the pins at the chain's end, which are sorted by kind (register data pin D, scan input
# SI, SRAM pin, other logic) and by the unit of the sink (its first name level). A cell whose
# chain ends at more than one kind counts once under each.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# First name level of an instance, or "top" for one outside the units
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[string first . $name] < 0} { return top }
    return [lindex [split $name .] 0]
}

# Kind and unit of the driver at the start of the chain of hold cells that holds inst
proc chain_source {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "none" }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port" }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "none" }
        if {![string match hold* [$driver getName]]} {
            set master [$driver getMaster]
            if {[$master isBlock]} { return "SRAM" }
            if {[regexp {^S?DFF|^SDF} [$master getName]]} { return "register" }
            return "logic"
        }
        set inst $driver
    }
    error "hold_cells: chain of more than 64 hold cells at [$inst getName]"
}

# Sinks at the end of the chain of hold cells that starts at inst, as {kind unit} pairs
proc chain_sinks {inst depth} {
    set net [output_net $inst]
    if {$net eq "NULL"} { return {} }
    if {$depth > 64} { error "hold_cells: chain of more than 64 hold cells at [$inst getName]" }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set name [$sink getName]
        set master [$sink getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match hold* $name]} {
            lappend sinks {*}[chain_sinks $sink [expr {$depth + 1}]]
            continue
        }
        if {[$master isBlock]} {
            set kind "SRAM [regsub {\[.*} $pin {}]"
        } elseif {[regexp {^S?DFF|^SDF} [$master getName]]} {
            set kind "register $pin"
        } else {
            set kind "logic"
        }
        lappend sinks [list $kind [unit_of $name] [chain_source $inst]]
    }
    return [lsort -unique $sinks]
}

set cells 0
set by_kind [dict create]
set by_unit [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr cells
    set kinds {}
    foreach sink [chain_sinks $inst 0] {
        lassign $sink kind unit source
        if {$kind ni $kinds} {
            lappend kinds $kind
            dict incr by_kind $kind
        }
        dict incr by_unit "$kind\t$unit\t$source"
    }
    if {$kinds eq {}} { dict incr by_kind "no sink" }
}

set out [open $::env(REPORT) w]
puts $out "Hold-repair cells of $::env(DEF_FILE), by the pins at the end of their chains"
puts $out ""
puts $out "cells named hold*: $cells"
puts $out ""
puts $out "kind of sink\tcells"
dict for {kind count} [lsort -stride 2 -index 0 $by_kind] {
    puts $out "$kind\t$count"
}
puts $out ""
puts $out "kind of sink\tunit of sink\tdriver at the chain start\tcells"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    puts $out "$key\t$count"
}
close $out
puts "Hold cells: $cells cells named hold*, report $::env(REPORT)"
