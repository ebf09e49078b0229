# Liberty views against the routed block

lassign $argv work limit
set corners [lrange $argv 2 end]
set rows {}

# Read the port timing of both sides
foreach corner $corners {
    foreach side {model block} {
        set file $work/ports_${side}_$corner.txt
        if {![file exists $file]} { error "Compare: $file is missing" }
        set source [open $file]
        gets $source
        while {[gets $source line] >= 0} {
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(yes|no)$} $line -> port check edge value sram]} {
                error "Compare: cannot read \"$line\" in $file"
            }
            if {![dict exists $rows [list $port $check]]} { dict set rows [list $port $check] {} }
            dict set figures $port $check $corner $side $value
            if {$sram eq "yes"} { dict set estimates $port $check 1 }
        }
        close $source
    }
}
if {![dict size $rows]} { error "Compare: no port timing in $work" }

# Print the table
set labels {setup Setup hold Hold output_max "Clock to output, max" output_min "Clock to output, min"}
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Port"
puts "     - Check (ps)"
foreach corner $corners {
    puts "     - [string totitle $corner] view"
    puts "     - [string totitle $corner] block"
}
puts "     - Largest difference"
set worst {0.0 "" ""}
dict for {key -} $rows {
    lassign $key port check
    set mark [expr {[info exists estimates] && [dict exists $estimates $port $check] ? " (estimate)" : ""}]
    puts "   * - ``$port``"
    puts "     - [dict get $labels $check]$mark"
    set largest 0.0
    foreach corner $corners {
        foreach side {model block} {
            if {![dict exists $figures $port $check $corner $side]} { error "Compare: no $side figure for $port $check at $corner" }
        }
        set model [dict get $figures $port $check $corner model]
        set block [dict get $figures $port $check $corner block]
        puts [format "     - %.1f" $model]
        puts [format "     - %.1f" $block]
        set difference [expr {abs($model - $block)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > [lindex $worst 0]} { set worst [list $difference "$port $check" $corner] }
    }
    puts [format "     - %.1f" $largest]
}

# Hold the views to the limit
if {$limit ne "-"} {
    lassign $worst difference where corner
    set summary [format "largest difference %.2f ps (%s, %s), limit %s ps" $difference $where $corner $limit]
    if {$difference > $limit} {
        puts stderr "Compare: FAIL, $summary"
        exit 1
    }
    puts stderr "Compare: PASS, $summary"
}
