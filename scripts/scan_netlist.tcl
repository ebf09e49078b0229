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

# Check the spare flops apart
# An unused spare flop stays outside the chains with each input on its own island's TIELO. One
# that a change of metal has put to use must be in the chain record like any register.
set spare_flops 0
set used_spares {}
set spare_faults {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $::env(SPARE_PREFIX)* $name] || ![[$inst getMaster] isSequential]} continue
    incr spare_flops
    regexp {^(.*)_[^_]+$} $name -> island
    set untied {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [string map {\\ ""} [[$other getInst] getName]] }
            }
        }
        if {$net eq "NULL" || $driver eq ""} {
            lappend spare_faults "$name/[[$iterm getMTerm] getName]"
        } elseif {$driver ne "${island}_tielo"} {
            lappend untied [[$iterm getMTerm] getName]
        }
    }
    if {[llength $untied]} { lappend used_spares [$inst getName] }
}
puts "Netlist: $spare_flops spare flops, [llength $used_spares] in use, [llength $spare_faults] inputs open or undriven"
foreach fault $spare_faults { puts "Netlist: spare input not tied: $fault" }
if {$spare_flops == 0 || [llength $spare_faults]} {
    error "Netlist: every spare flop input must be tied in its island or put to use"
}

set scan_flops 0
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    if {[string match $::env(SPARE_PREFIX)* [string map {\\ ""} $name]] && [lsearch -exact $used_spares $name] < 0} continue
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
