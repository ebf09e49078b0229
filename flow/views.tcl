# bfa timing views

# Each corner's view is written in a session of its own, with only that corner's Liberty loaded,
# because with several corners loaded a fast view took the slow clock-to-output. The SDC has no
# set_driving_cell, which would add the port driver's delay to every arc of the model.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/port_timing.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

# Read the corner's Liberty and the final layout
set variable [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($variable) {
    read_liberty $lib
}
read_db $::env(OUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/6_final.spef

# Write the model
puts "Views: writing the $corner timing model"
write_timing_model -library_name bfa_$corner $views/bfa_$corner.lib

# Record the routed block's own port timing
write_port_timing $::env(VIEW_WORK)/ports_block_$corner.txt $::env(VIEW_PORTS)
puts "Views: wrote $views/bfa_$corner.lib and the port timing of the routed block"
