# Hold cell removal on the routed layout
#
# Hold repair on estimated wires overshoots: on the routed and extracted layout most of its cells
# could go while the endpoints behind them keep the hold margin. This pass takes them out one chain
# at a time. A chain is a series of cells named hold*, each driving the next; a chain is followed
# from its driver's end. A cell goes when the worst hold slack through its output, less the cell's
# own delay and a guard, stays at the margin. The timer is updated after each removal and the
# endpoints that the cell drove are read again; where they fell under the margin, a cell of the same
# kind goes back in before the same loads. Hold is read at every loaded corner, and the session's
# constraints must leave scan_en free, so that the paths of both modes count.

# Cells named hold* that the repair stages added
proc hold_repair_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc hold_cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc hold_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Hold cells that an instance's output drives directly
proc hold_cells_after {inst} {
    set next {}
    set net [[hold_cell_output $inst] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
            lappend next [$iterm getInst]
        }
    }
    return $next
}

# Chains of hold cells, each as a list of cells from the driver's end
proc hold_chains {} {
    set chains {}
    foreach inst [hold_repair_cells] {
        set input [hold_cell_input $inst]
        set net [$input getNet]
        set head 1
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} { set head 0 }
            }
        }
        if {!$head} continue
        set chain {}
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue cell]
            lappend chain $cell
            lappend queue {*}[hold_cells_after $cell]
        }
        lappend chains $chain
    }
    return $chains
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst hold slack over the given load pins, in ps
proc worst_hold_slack {iterms} {
    set worst 1e9
    foreach iterm $iterms {
        set slack [get_property [pin_of $iterm] slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Take out the hold cells that the margin does not need
# Returns {removed restored kept} counts.
proc trim_hold_cells {margin guard} {
    set removed 0
    set restored 0
    set kept 0
    set by_master [dict create]
    set chains [hold_chains]
    puts "Hold trim: [llength [hold_repair_cells]] cells named hold* in [llength $chains] chains"
    foreach chain $chains {
        foreach inst $chain {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set input [hold_cell_input $inst]
            set output [hold_cell_output $inst]
            set through [get_property [pin_of $output] slack_min]
            set delay [expr {[get_property [pin_of $output] arrival_min] - [get_property [pin_of $input] arrival_min]}]
            if {$through eq "" || $through eq "INF" || $through - $delay - $guard < $margin} {
                incr kept
                continue
            }

            # Take the cell out and read its loads again
            set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            set location [$inst getLocation]
            remove_buffers [list $name]
            set after [worst_hold_slack $loads]
            if {$after >= $margin} {
                incr removed
                dict incr by_master $master
                continue
            }

            # Put a cell of the same kind back before the same loads
            set dbu [[ord::get_db_block] getDefUnits]
            set pins [lmap iterm $loads { pin_of $iterm }]
            insert_buffer -buffer_cell $master -load_pins $pins \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name hold_trim_back -net_name hold_trim_back_net
            incr restored
            puts [format "Hold trim: %s put back, its loads fell to %.1f ps" $name $after]
        }
    }
    foreach master [lsort [dict keys $by_master]] {
        puts [format "Hold trim: %5d %s taken out" [dict get $by_master $master] $master]
    }
    puts "Hold trim: $removed cells taken out, $restored put back, $kept kept"
    return [list $removed $restored $kept]
}
