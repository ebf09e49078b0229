# bfa hand-off views

# Each corner's timing view is written in a session of its own, with only that corner's Liberty
# loaded, so that no view takes another corner's delays. The SDC has no set_driving_cell lines,
# which would add the port driver's delay to every arc of the model.
source [file dirname [info script]]/setup.tcl

set corner $::env(VIEW_CORNER)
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

# Write the timing model and, once, the abstract
file mkdir $::env(OUT)/views
write_timing_model -library_name bfa_$corner $::env(OUT)/views/bfa_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/views/bfa.lef
}
