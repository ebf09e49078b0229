# bfa synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the units (ps, fF), and the SRAM view comes last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Barred cells
# Scan flops and DFFHQx4 are kept out because the scan step swaps DFFHQN for SDFH after the
# floorplan. The platform bars the x1p and xp sizes for routing.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Registers stay as written, without complements, so the RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Units keep their names in the flat netlist, and logic is still optimised across them.
set_keep_hierarchy -all -across
set_flatten_separator .

# Register arrays
# Each engine holds three working sets of 1,536 bits in flip-flops.
set_memory_limit 8192

# Sources
read_rtl -top $top {*}[lmap dir $::env(SYNTH_INCLUDES) { list -include $dir }] {*}$::env(SYNTH_FILES)
link_design

# Instantiated clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Revision tie cells
# Each version bit keeps its own tie cell and net up to the read mux, so that a revision is a
# change of metal alone.
# Patterns match the leaf names of the linked design.
set revision_ties [get_cells -hierarchical *u_tie]
if {[llength $revision_ties] != 8} {
    error "Synthesis: [llength $revision_ties] revision tie cells found, not 8"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects $revision_ties]

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Keep the inner stages for the equivalence check. They do not change the netlist.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth_stages

# Results
write_netlist -flat -paths $out/1_synth.v
report_results > $out/reports/1_synth_results.rpt
report_cell_usage > $out/reports/1_synth_cells_by_unit.rpt
report_cell_usage -flat > $out/reports/1_synth_cells.rpt
report_design_area > $out/reports/1_synth_area.rpt
report_estimate -path_count 4 > $out/reports/1_synth_estimate.rpt
report_checks -path_count 20 -format end > $out/reports/1_synth_checks.rpt

# Count cells by unit
# Cell names in the flat netlist begin with the path of their unit, such as u_parser or
# g_engine[0].u_engine; glue logic of the top has no path.
set columns {cells registers macros slvt area}
set netlist [open $out/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    if {![info exists master_area($master)]} {
        set lib_cell [get_lib_cells -quiet $master]
        set master_area($master) [expr {[llength $lib_cell] ? [get_property $lib_cell area] : 0.0}]
    }
    set path [split $name .]
    set unit [expr {[llength $path] == 1 ? "(top)" : [lindex $path 0]}]
    if {[string match g_* $unit]} { set unit [join [lrange $path 0 1] .] }
    foreach column $columns {
        if {![info exists count($unit,$column)]} { set count($unit,$column) 0 }
    }
    incr count($unit,cells)
    if {[string match fakeram* $master]} { incr count($unit,macros) }
    if {[regexp {^(DFF|SDF|ICG)} $master]} { incr count($unit,registers) }
    if {[string match *_ASAP7_75t_SL $master]} { incr count($unit,slvt) }
    set count($unit,area) [expr {$count($unit,area) + $master_area($master)}]
}
close $netlist

set report [open $out/reports/1_synth_units.rpt w]
puts $report [format "%-24s %8s %10s %7s %7s %12s" unit cells registers macros slvt "area (um2)"]
foreach column $columns { set total($column) 0 }
foreach unit [lsort [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]]] {
    set values {}
    foreach column $columns {
        lappend values $count($unit,$column)
        set total($column) [expr {$total($column) + $count($unit,$column)}]
    }
    puts $report [format "%-24s %8d %10d %7d %7d %12.1f" $unit {*}$values]
}
puts $report [format "%-24s %8d %10d %7d %7d %12.1f" total {*}[lmap column $columns { set total($column) }]]
set slvt_share [expr {100.0 * $total(slvt) / ($total(cells) - $total(macros))}]
puts $report [format "SLVT share of standard cells: %.1f%%" $slvt_share]
close $report
puts [format "Synthesis: %d cells, %.1f um2, SLVT %.1f%%" $total(cells) $total(area) $slvt_share]

# The specification caps SLVT at 35% of cells, and repair adds more later.
if {$slvt_share > $::env(SYNTH_SLVT_MAX_SHARE)} {
    error [format "Synthesis: SLVT is %.1f%% of cells, over %s%%" $slvt_share $::env(SYNTH_SLVT_MAX_SHARE)]
}
