# Spare cell ECO trial

set flow [file join [file dirname [file normalize [info script]]] .. flow]
source $flow/setup.tcl
source $flow/scan.tcl
source $flow/spare_eco.tcl
set start [clock seconds]

# Keep the flow's results
# Every file of the trial goes to OUT_DIR, which must not be the folder of its inputs.
set out_dir [file normalize $::env(OUT_DIR)]
foreach input {DEF_FILE CHAINS_FILE} {
    if {$out_dir eq [file dirname [file normalize $::env($input)]]} {
        error "Trial: OUT_DIR $out_dir holds $input, so the trial would write over the flow's results"
    }
}
file mkdir $out_dir

# Read the layout
puts "Trial: reading $::env(DEF_FILE)"
read_lefs
read_libraries
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Index the spares, the chains and the free leaves
begin_spare_eco
set record [read_scan_chains $::env(CHAINS_FILE)]
set leaves [free_clock_leaves core_clk]

# Collect the core_clk registers of the pattern
set pattern [expr {[info exists ::env(REGISTER_PATTERN)] ? $::env(REGISTER_PATTERN) : "u_parser.*"}]
set registers {}
set sx 0
set sy 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    if {![string match $pattern [plain_name $inst]]} continue
    if {[clock_source [$inst findITerm CLK]] ne "core_clk"} continue
    lassign [centre $inst] x y
    incr sx $x
    incr sy $y
    lappend registers $inst
}
if {[llength $registers] < 2} {
    error "Trial: [llength $registers] core_clk registers match $pattern, two are needed"
}
puts "Trial: [llength $registers] core_clk registers match $pattern"

# Take a spare flop near the registers
# The two flops of an island are alike, so neither counts further off than the other.
set middle [list [expr {$sx / [llength $registers]}] [expr {$sy / [llength $registers]}]]
lassign [take_spare {flop0 flop1} $middle 0] kind flop
lassign [centre $flop] fx fy

# Pick the two registers nearest the flop
# Registers offer only QN, but the complements give the same XOR as the values.
set nearest [lsort -real -index 0 [lmap inst $registers {
    lassign [centre $inst] x y
    list [expr {abs($x - $fx) + abs($y - $fy)}] $inst
}]]
foreach source {first second} item [lrange $nearest 0 1] {
    lassign $item distance inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "Trial: [plain_name $inst] has no net at QN" }
    signal $source $net
    puts [format "Trial: %s register %s, %.1f um from %s" $source [plain_name $inst] \
        [expr {$distance / double($dbu)}] [plain_name $flop]]
}

# Build the parity flop
set joined [join_spare_flop parity $flop $leaves $record]
puts [format "Trial: %s on leaf %s (%.1f um), chain %s between %s and %s" [plain_name $flop] \
    [dict get $joined leaf] [dict get $joined leaf_distance] [dict get $joined chain] \
    [dict get $joined after] [dict get $joined before]]
gate parity_next XOR2 {first second} [$flop findITerm D]
write_scan_chains $out_dir/scan_chains.txt [dict get $joined record]
write_spare_report $out_dir/spare_eco.rpt "Spare cells used by the trial, with the distance from the point they serve"

# Route the touched nets
lassign [route_touched_nets $out_dir spare_eco] violations antenna
write_def $out_dir/spare_eco.def
puts "Trial: wrote $out_dir/spare_eco.def, the report and the scan chain record"
if {$violations || $antenna} {
    error "Trial: the router left $violations violations and $antenna antenna violations, see $out_dir/spare_eco_drc.rpt"
}
puts "Trial: PASS in [expr {[clock seconds] - $start}] s"
