# Constraints that count the port budgets from sign-off's reference registers
#
# The sign-off procedure at_mean_arrival picks the register nearest the mean clock arrival again in
# every session, and a session of our own can pick another one, for instance where it clocks a
# different set of registers. This writes a copy of sdc_file in which each [at_mean_arrival CLOCK]
# names the reference pin that sign-off's own constraints of the same mode and corner
# (reference_sdc, its effective.sdc) name for that clock, without the source line of the helper.
# Returns the reference pins as {clock pin} pairs.
proc write_sdc_with_references {sdc_file reference_sdc out_file} {
    set source [open $reference_sdc]
    set effective [read $source]
    close $source
    set source [open $sdc_file]
    set text [read $source]
    close $source
    set references {}
    set names {}
    foreach {- clock pin} [regexp -all -inline {set_input_delay [^\n]*-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $effective] {
        if {[dict exists $references "\[at_mean_arrival $clock\]"]} continue
        dict set references "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        lappend names [list $clock $pin]
    }
    foreach clock [regexp -all -inline {\[at_mean_arrival \w+\]} $text] {
        if {![dict exists $references $clock]} { error "Reference SDC: $reference_sdc names no reference for $clock" }
    }
    set out [open $out_file w]
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} continue
        puts $out [string map $references $line]
    }
    close $out
    return $names
}
