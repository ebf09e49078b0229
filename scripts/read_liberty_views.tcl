# bfa Liberty read-back

source [file dirname [info script]]/port_timing.tcl
set corner $::env(VIEW_CORNER)

# Collect the ports of the netlist
set netlist [open $::env(VIEW_NETLIST)]
set declarations {}
set bits {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range msb lsb name]} continue
    lappend declarations "  $direction $range$name;"
    if {$range eq ""} {
        lappend bits $name
    } else {
        for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} { lappend bits "$name\[$index\]" }
    }
}
close $netlist
set names [lmap declaration $declarations { lindex [string trimright $declaration ";"] end }]
if {![llength $bits]} { error "Views: no port declaration in $::env(VIEW_NETLIST)" }

# Read the view and check that it has every port
puts "Views: platform read"
read_liberty $::env(VIEW_LIB)
set cell [get_lib_cells bfa_$corner/bfa]
if {$cell eq ""} { error "Views: $::env(VIEW_LIB) has no cell bfa" }
set missing {}
foreach bit $bits {
    if {[get_lib_pins -quiet bfa_$corner/bfa/$bit] eq ""} { lappend missing $bit }
}
if {[llength $missing]} {
    error "Views: $::env(VIEW_LIB) lacks [llength $missing] of [llength $bits] port bits: [join [lrange $missing 0 9] { }]"
}
puts "Views: $corner Liberty has all [llength $bits] port bits of the netlist"

# Place the model in a wrapper and time its ports
set wrapper $::env(VIEW_WORK)/view_top_$corner.v
set out [open $wrapper w]
puts $out "module view_top ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  bfa u_bfa ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design view_top

# Take the clocks, the output load and the cell delay derate of the mode
# The model's clock-to-output arcs carry no on-chip variation derate, while its setup and hold
# tables do, so the mode's cell delay derate is set on the model as the chip team would set its own.
set source [open $::env(VIEW_SDC)]
set taken 0
foreach line [split [read $source] \n] {
    if {[regexp {^(create_clock|set_load) } $line] || [regexp {^set_timing_derate -(early|late) [0-9.]+ -cell_delay$} $line]} {
        eval $line
        incr taken
    }
}
close $source
if {[llength [all_clocks]] != 2 || $taken != 5} {
    error "Views: $::env(VIEW_SDC) gave $taken of the 5 clock, load and derate lines"
}

# Propagate the clocks from the ports
# The arcs count from the model's clock pin and hold the block's own clock tree. With an ideal
# clock the timer takes the tree's insertion delay off every clock-to-output arc.
set_propagated_clock [all_clocks]

# Count every port from its own clock edge
set core_inputs [get_ports -quiet {fb_* st_* scan_in*} -filter "direction == input"]
set core_outputs [get_ports -quiet {fb_* st_* scan_out*} -filter "direction == output"]
set cfg_inputs [get_ports -quiet axil_* -filter "direction == input"]
set cfg_outputs [concat [get_ports -quiet axil_* -filter "direction == output"] [get_ports irq]]
set_input_delay 0 -clock core_clk $core_inputs
set_output_delay 0 -clock core_clk $core_outputs
set_input_delay 0 -clock cfg_clk $cfg_inputs
set_output_delay 0 -clock cfg_clk $cfg_outputs

# Write the model's port timing
write_port_timing $::env(VIEW_WORK)/ports_model_$corner.txt $::env(VIEW_PORTS)
puts "Views: $corner Liberty PASS"
