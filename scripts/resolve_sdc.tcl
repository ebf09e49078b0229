# bfa constraints at the routed block

# The port budgets count from the register nearest the mean clock arrival. The SDC finds that
# register with the sign-off helper, which a reader outside this machine does not have, so the
# view names the register's clock pin, as chosen on the routed layout with all three corners.
source [file dirname [info script]]/../flow/setup.tcl

read_libraries
read_db $::env(OUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/6_final.spef

# Name the reference register of each clock
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set references {}
foreach clock [regexp -all -inline {\[at_mean_arrival \w+\]} $text] {
    regexp {at_mean_arrival (\w+)} $clock -> name
    lassign [at_mean_arrival $name] - - - pin
    if {$pin eq ""} { error "Constraints: no reference register for $name" }
    dict set references $clock "\[list -clock $name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
    puts "Constraints: $name counts from [get_full_name $pin]"
}

# Write the view
set out [open $::env(VIEW_SDC) w]
foreach line [split [string trimright $text] \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} continue
    puts $out [string map $references $line]
}
puts $out ""
puts $out "# Routed clocks"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "Constraints: wrote $::env(VIEW_SDC)"
