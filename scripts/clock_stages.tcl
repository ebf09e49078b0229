# Clock tree stage delays of a routed layout at one corner
#
# Every register clock pin of core_clk is followed back to the clock port. Each step on the way is
# a cell (input pin to output pin) or a wire (driver pin to load pin), and each cell has a role
# from its name and master: the root delay buffers, the tree builder's buffers (trunk or leaf),
# the clock gates and their copies, the gates' branch buffers. The report gives, per role, the
# mean delay per register in cells and in wires, the depth of the paths, and the SRAM clock path
# by part. Arrivals are midway between early and late, as in the flow's clock reports.
#
# Environment: DEF_FILE, SPEF_FILE, SDC_FILE, CORNER (slow, typical or fast), REPORT.

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/clock_taps.tcl

set corner $::env(CORNER)
set variable [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
read_lefs
foreach lib $::env($variable) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set clock core_clk
set cache [dict create]

# Rising core_clk arrival at a pin, midway between early and late
proc arrival {pin} {
    global cache clock
    set name [get_full_name $pin]
    if {[dict exists $cache $name]} { return [dict get $cache $name] }
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    # Behind an inverter the rising clock edge arrives as a falling one
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        error "Clock stages: no $clock arrival at $name"
    }
    if {[string is double -strict $rise_early]} {
        set early $rise_early
        set late $rise_late
    } elseif {[string is double -strict $fall_early]} {
        set early $fall_early
        set late $fall_late
    } else {
        error "Clock stages: no arrival of the rising $clock edge at $name"
    }
    set value [expr {($early + $late) / 2.0}]
    dict set cache $name $value
    return $value
}

# Driver of the net on a pin: an output pin, or the port
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "Clock stages: [get_full_name $pin] has no net" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} { return [list pin [lindex $drivers 0]] }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} { return [list port [lindex $ports 0]] }
    error "Clock stages: no driver for [get_full_name $pin]"
}

# Clock input of a clock cell
proc clock_input {cell} {
    foreach name {CLK A} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} { return $pin }
    }
    error "Clock stages: no clock input on [get_full_name $cell]"
}

# Role of a clock cell
proc role_of {cell} {
    set name [get_full_name $cell]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match ICG* $master]} { return gate }
    if {[string match *_register_delay_buf_* $name] || [string match *_delay_buf_* $name]} { return root_delay }
    if {[string match sram_clk_* $name]} { return sram_tree }
    if {[string match *_branch_*_buf $name]} { return branch }
    if {[string match clkbuf_leaf_* $name]} { return tree_leaf }
    return tree_trunk
}

# Steps from the port to a sink pin: {role kind delay master name}, port first
proc steps_to {sink} {
    set steps {}
    set pin $sink
    for {set depth 0} {$depth < 40} {incr depth} {
        lassign [driver_of $pin] kind driver
        if {$kind eq "port"} {
            set steps [linsert $steps 0 [list port_wire wire [arrival $pin] - -]]
            return $steps
        }
        set cell [get_cells -of_objects $driver]
        set role [role_of $cell]
        set input [clock_input $cell]
        set master [get_property [get_property $cell liberty_cell] name]
        set steps [linsert $steps 0 [list ${role} wire [expr {[arrival $pin] - [arrival $driver]}] - -]]
        set steps [linsert $steps 0 [list ${role} cell [expr {[arrival $driver] - [arrival $input]}] $master [get_full_name $cell]]]
        set pin $input
    }
    error "Clock stages: no port within 40 cells of [get_full_name $sink]"
}

set out [open $::env(REPORT) w]
puts $out "Clock stages of $clock at the $corner corner ([file tail $::env(DEF_FILE)], [file tail $::env(SPEF_FILE)])"
puts $out "The wire after a cell is counted with that cell's role; port_wire is the port to the first cell."
puts $out ""

# Register tree
set roles {port_wire root_delay tree_trunk tree_leaf gate branch}
foreach role $roles {
    set cell_sum($role) 0.0
    set wire_sum($role) 0.0
    set count_sum($role) 0
}
set depths [dict create]
set masters [dict create]
set total 0.0
set sinks 0
set cells_seen [dict create]
foreach sink [register_clock_pins $clock] {
    set steps [steps_to $sink]
    set depth 0
    foreach step $steps {
        lassign $step role kind delay master name
        if {![info exists cell_sum($role)]} {
            set cell_sum($role) 0.0
            set wire_sum($role) 0.0
            set count_sum($role) 0
            lappend roles $role
        }
        if {$kind eq "cell"} {
            set cell_sum($role) [expr {$cell_sum($role) + $delay}]
            incr count_sum($role)
            incr depth
            if {![dict exists $cells_seen $name]} {
                dict set cells_seen $name 1
                dict incr masters "$role $master"
            }
        } else {
            set wire_sum($role) [expr {$wire_sum($role) + $delay}]
        }
    }
    dict incr depths $depth
    set total [expr {$total + [arrival $sink]}]
    incr sinks
}
puts $out [format "Register tree: %d register clock pins, mean insertion %.1f ps" $sinks [expr {$total / $sinks}]]
puts $out [format "%-12s %14s %14s %14s %14s" role "cells/register" "cell (ps)" "wire (ps)" "sum (ps)"]
set cell_total 0.0
set wire_total 0.0
foreach role $roles {
    set c [expr {$cell_sum($role) / $sinks}]
    set w [expr {$wire_sum($role) / $sinks}]
    set cell_total [expr {$cell_total + $c}]
    set wire_total [expr {$wire_total + $w}]
    puts $out [format "%-12s %14.2f %14.1f %14.1f %14.1f" $role [expr {double($count_sum($role)) / $sinks}] $c $w [expr {$c + $w}]]
}
puts $out [format "%-12s %14s %14.1f %14.1f %14.1f" total "" $cell_total $wire_total [expr {$cell_total + $wire_total}]]
puts $out ""
puts $out "Cells from the port to a register: registers"
foreach depth [lsort -integer [dict keys $depths]] {
    puts $out [format "  %2d: %d" $depth [dict get $depths $depth]]
}
puts $out ""
puts $out "Clock cells by role and master"
foreach key [lsort [dict keys $masters]] {
    puts $out [format "  %-36s %6d" $key [dict get $masters $key]]
}
puts $out ""

# SRAM clock path
set mean [expr {$total / $sinks}]
puts $out "SRAM clock path: each step's delay (ps), and the lead against the register mean"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "name == clk"] {
    set steps [steps_to $pin]
    set parts [lmap step $steps { format "%s %s %.1f" [lindex $step 0] [lindex $step 1] [lindex $step 2] }]
    puts $out [format "%-36s arrival %6.1f lead %6.1f : %s" [get_full_name $pin] [arrival $pin] [expr {$mean - [arrival $pin]}] [join $parts ", "]]
}
close $out
puts "Clock stages: wrote $::env(REPORT)"
