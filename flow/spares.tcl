# Spare cells

# Occupied stretches of a row
# Fixed cells and placement blockages count; the movable logic is placed around the islands later.
proc row_obstacles {row fixed blockages} {
    lassign [list [[$row getBBox] yMin] [[$row getBBox] yMax]] y0 y1
    set spans {}
    foreach box [concat $fixed $blockages] {
        lassign $box x0 by0 x1 by1
        if {$by1 <= $y0 || $by0 >= $y1} continue
        lappend spans [list $x0 $x1]
    }
    return $spans
}

proc stretch_free {row spans x width} {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} { return 0 }
    foreach span $spans {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} { return 0 }
    }
    return 1
}

# Place the spare islands
# Each grid point that a placement row covers gets an island on the nearest free stretch of two
# neighbouring rows: flops and ties in the lower row, gates in the upper one.
proc place_spare_islands {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set prefix $::env(SPARE_PREFIX)
    set core [$block getCoreArea]

    # Collect the rows and what blocks them
    set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
    set rows [lmap item $rows { lindex $item 1 }]
    set fixed {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set obstacles [lmap row $rows { row_obstacles $row $fixed $blockages }]

    # Pair each row with the rows that abut it from above
    set pairs {}
    for {set low 0} {$low < [llength $rows]} {incr low} {
        set box [[lindex $rows $low] getBBox]
        for {set high [expr {$low + 1}]} {$high < [llength $rows]} {incr high} {
            set above [[lindex $rows $high] getBBox]
            if {[$above yMin] > [$box yMax]} break
            if {[$above yMin] == [$box yMax] && [$above xMin] < [$box xMax] && [$above xMax] > [$box xMin]} {
                lappend pairs [list $low $high]
            }
        }
    }

    # Size the two rows of an island
    set lower {}
    set upper {}
    foreach {kind master_name} $::env(SPARE_LOWER_ROW) { lappend lower $kind [$db findMaster $master_name] }
    foreach {kind master_name} $::env(SPARE_UPPER_ROW) { lappend upper $kind [$db findMaster $master_name] }
    set width 0
    foreach cells [list $lower $upper] {
        set sum 0
        foreach {kind master} $cells {
            if {$master eq "NULL"} { error "Spares: no master for $kind" }
            incr sum [$master getWidth]
        }
        set width [expr {max($width, $sum)}]
    }
    set site [[lindex $rows 0] getSpacing]
    set search [expr {round($::env(SPARE_SEARCH) * $dbu / $site)}]

    set columns $::env(SPARE_COLUMNS)
    set grid_rows $::env(SPARE_ROWS)
    set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
    set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
    set islands 0
    set dropped 0
    set counts [dict create]
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        for {set column 0} {$column < $columns} {incr column} {
            set cx [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set cy [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]

            # Drop points that no row covers (macros, channels, halos)
            set covered 0
            foreach row $rows {
                set box [$row getBBox]
                if {$cy >= [$box yMin] && $cy < [$box yMax] && $cx >= [$box xMin] && $cx < [$box xMax]} { set covered 1 }
            }
            if {!$covered} {
                incr dropped
                continue
            }

            # Find the nearest free pair of rows, the nearer rows first
            set candidates {}
            foreach pair $pairs {
                lassign $pair low high
                set y [[[lindex $rows $low] getBBox] yMax]
                lappend candidates [list [expr {abs($y - $cy)}] $low $high]
            }
            set candidates [lrange [lsort -integer -index 0 $candidates] 0 7]
            set found ""
            for {set step 0} {$step <= $search && $found eq ""} {incr step} {
                foreach offset [expr {$step ? [list $step [expr {-$step}]] : 0}] {
                    foreach candidate $candidates {
                        lassign $candidate distance low high
                        set origin [[[lindex $rows $low] getBBox] xMin]
                        set x [expr {$origin + (($cx - $width / 2 - $origin) / $site + $offset) * $site}]
                        if {[stretch_free [lindex $rows $low] [lindex $obstacles $low] $x $width] &&
                            [stretch_free [lindex $rows $high] [lindex $obstacles $high] $x $width]} {
                            set found [list $low $high $x]
                            break
                        }
                    }
                    if {$found ne ""} break
                }
            }
            if {$found eq ""} {
                error "Spares: no free stretch near grid point row $grid_row column $column"
            }

            # Place the island and tie its inputs
            lassign $found low high x
            set island [format "%sr%dc%02d" $prefix $grid_row $column]
            set tie [odb::dbNet_create $block ${island}_tie]
            set placed {}
            foreach cells [list $lower $upper] row [list [lindex $rows $low] [lindex $rows $high]] {
                set left $x
                foreach {kind master} $cells {
                    set inst [odb::dbInst_create $block $master ${island}_$kind]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    incr left [$master getWidth]
                    lappend placed $kind $inst
                    dict incr counts $kind
                }
            }
            foreach {kind inst} $placed {
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {$kind eq "tielo" && [$iterm isOutputSignal]} { $iterm connect $tie }
                    if {[$iterm isInputSignal]} { $iterm connect $tie }
                }
                if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
            }
            $tie setDoNotTouch 1
            incr islands
        }
    }
    global_connect

    set total 0
    dict for {kind count} $counts { incr total $count }
    puts "Spares: $islands islands, $total cells, $dropped grid points under macros dropped"
    puts "Spares: [join [lmap {kind count} $counts { format "%s %d" $kind $count }] {, }]"
}
