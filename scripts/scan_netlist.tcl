# Netlist of the placed layout

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Compare the scan flops with the stitching record
set record [open $::env(CHAINS_FILE)]
set chained [dict create]
while {[gets $record line] >= 0} {
    if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} {
        error "Netlist: cannot read chain record line \"$line\""
    }
    dict set chained $name $chain
}
close $record

set scan_flops 0
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    if {[string match SDFH* [$master getName]] && [dict exists $chained $name]} {
        incr scan_flops
        dict unset chained $name
    } else {
        lappend outside $name
    }
}
puts "Netlist: $scan_flops registers in the chains, [llength $outside] outside"
foreach name $outside { puts "Netlist: outside the chains: $name" }
foreach name [dict keys $chained] { puts "Netlist: in the record but not a scan flop: $name" }
set synchronizers [lsearch -all -inline -regexp $outside {^u_(core|cfg)_reset_sync\.sync_q}]
if {[dict size $chained] > 0 || [llength $outside] != 4 || [llength $synchronizers] != 4} {
    error "Netlist: the chains must hold every register but the four reset synchronizer flops"
}

# Find the masters without signal pins (tap, filler and decap cells)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical_only [$master getName] }
    }
}

# Write the logic
write_verilog -remove_cells $physical_only $::env(NETLIST)
puts "Netlist: wrote $::env(NETLIST) without [llength $physical_only] physical-only masters"
