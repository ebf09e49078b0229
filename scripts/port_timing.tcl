# Port timing

# Write the setup, hold and clock-to-output of each port, counted from the clock edge at the
# block's own clock pin. An output's clock-to-output is its latest or earliest arrival over all
# paths to it. Input delays, uncertainty and the period drop out, so the figures of the
# routed block and of its Liberty view can be compared line by line. A path through an SRAM is
# marked, because the SRAM has a typical view only.
proc write_port_timing {file ports} {
    set out [open $file w]
    puts $out [format "%-16s %-9s %9s %9s %s" port check rise_fall value sram]
    foreach name $ports {
        set port [get_ports $name]
        if {$port eq ""} { error "Port timing: no port $name" }
        set direction [get_property $port direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
            } else {
                # An output's figure is its latest (max) or earliest (min) arrival over every path,
                # which is what the model's clock-to-output arc gives. The path of worst slack can
                # be another one, because the common clock path that the capture register shares
                # with each launch register differs: at FF in release 2.2 the worst-slack path to
                # fb_tready arrived at 222.90 ps and the earliest at 217.95 ps.
                set paths [find_timing_paths -to $port -path_delay $side -group_path_count 100 \
                    -endpoint_path_count 100 -unique_paths_to_endpoint]
            }
            if {![llength $paths]} { error "Port timing: no $side path at $name" }
            set end [lindex $paths 0]
            if {$direction ne "input"} {
                foreach candidate $paths {
                    set later [expr {[$candidate data_arrival_time] > [$end data_arrival_time]}]
                    if {($side eq "max") == $later && [$candidate data_arrival_time] != [$end data_arrival_time]} {
                        set end $candidate
                    }
                }
            }
            set path [$end path]
            set start [[$path start_path] arrival]
            set arrival [$end data_arrival_time]
            if {$direction eq "input"} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                set inside [expr {$arrival - $start}]
                set clock [$end target_clk_delay]
                set margin [$end margin]
                set value [expr {$side eq "max" ? $inside - $clock + $margin : $clock + $margin - $inside}]
            } else {
                set check [expr {$side eq "max" ? "output_max" : "output_min"}]
                # Both clocks rise at time zero, so an output's arrival is its clock-to-output.
                set value $arrival
            }
            set sram no
            foreach pin [$path pins] {
                set instance [$pin instance]
                if {[string match fakeram* [get_property $instance ref_name]]} { set sram yes }
            }
            set edge [$end end_transition]
            if {[info commands $edge] ne ""} { set edge [$edge name] }
            set edge [string map {^ rise v fall} $edge]
            puts $out [format "%-16s %-9s %9s %9.2f %s" $name $check $edge \
                [sta::time_sta_ui $value] $sram]
        }
    }
    close $out
}
