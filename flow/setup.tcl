# Design setup

# Read technology and cells
proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# Read Liberty of the three corners
proc read_libraries {} {
    define_corners slow typical fast
    foreach corner {slow typical fast} variable {SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES} {
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
}

# Spare cells go by their name prefix
proc is_spare {inst} {
    string match $::env(SPARE_PREFIX)* [$inst getName]
}

# Read constraints and wire values
proc read_timing {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)

    # The platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    set_dont_use $::env(DONT_USE_CELLS)
}

# Report placement by unit
# Each unit's cell count, centre and extent show whether it sits where the floorplan wants it.
proc report_unit_placement {file} {
    set dbu [[ord::get_db_block] getDefUnits]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
        set path [split [string map {\\ ""} [$inst getName]] .]
        if {[llength $path] == 1} continue
        set unit [lindex $path 0]
        if {[string match g_* $unit]} { set unit [join [lrange $path 0 1] .] }
        lassign [$inst getLocation] x y
        if {![info exists count($unit)]} {
            set count($unit) 0
            set sum($unit) {0 0}
            set box($unit) [list $x $y $x $y]
        }
        incr count($unit)
        lassign $sum($unit) sx sy
        set sum($unit) [list [expr {$sx + $x}] [expr {$sy + $y}]]
        lassign $box($unit) x0 y0 x1 y1
        set box($unit) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    set out [open $file w]
    puts $out [format "%-24s %7s %9s %9s   %s" unit cells "x (um)" "y (um)" "extent (um)"]
    foreach unit [lsort [array names count]] {
        lassign $sum($unit) sx sy
        lassign $box($unit) x0 y0 x1 y1
        puts $out [format "%-24s %7d %9.1f %9.1f   %.0f-%.0f x %.0f-%.0f" $unit $count($unit) \
            [expr {$sx / $count($unit) / double($dbu)}] [expr {$sy / $count($unit) / double($dbu)}] \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    close $out
}

# Report the lane accumulator loops
# Each accumulator register, its clear-or-load select and its saturating add close in one cycle,
# and each loop's worst setup slack is reported at every corner.
proc report_accumulators {file} {
    set loops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^(g_engine\\?\[\d+\\?\]\.u_engine\.g_lane\\?\[\d+\\?\]\.u_lane\.acc_(re|im)_q)} $name -> loop]} {
            dict lappend loops $loop $name
        }
    }
    set out [open $file w]
    puts $out [format "%-56s %8s %8s %8s" loop slow typical fast]
    dict for {loop names} $loops {
        set cells {}
        foreach name $names {
            lappend cells {*}[get_cells $name]
        }
        set slacks {}
        foreach scene {slow typical fast} {
            set paths [find_timing_paths -from $cells -to $cells -path_delay max -scenes $scene -group_path_count 1]
            lappend slacks [expr {[llength $paths] ? [format %8.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "   none"}]
        }
        puts $out [format "%-56s %8s %8s %8s" [string map {\\ ""} $loop] {*}$slacks]
    }
    close $out
    if {![dict size $loops]} {
        puts "Accumulators: no acc_re_q or acc_im_q register found"
    }
}

# Save a stage
proc save_stage {name} {
    write_db $::env(OUT)/$name.odb
    write_def $::env(OUT)/$name.def
}

# Report the SLVT share
proc report_vt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "SLVT cells: %d of %d (%.1f%%, limit %s%%)" $slvt $cells $share $::env(SLVT_MAX_SHARE)]
    return $share
}

# Count the hold cells and the buffers
proc report_hold_cells {} {
    # The repairs name every cell that they add for hold hold*, whatever its master; those are the
    # hold repair cells that the specification counts. Delay cells of any name are counted apart.
    set named 0
    set delay 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match hold* [$inst getName]]} { incr named }
        if {[string match HB* $master]} { incr delay }
        if {[string match BUF* $master]} { incr buffers }
    }
    puts "Cells: $named hold repair cells (named hold*), $delay delay cells, $buffers buffers"
}
