# Side pin order

# Order of the side pins
# Each edge lists its interfaces from south to north, and each interface its pins. A bus stands
# for its bits from bit 0 upward, and each channel's handshakes stand beside its payload.
set side_pin_order {
    west {
        {irq}
        {axil_rready axil_rvalid axil_rresp axil_rdata
         axil_arready axil_arvalid axil_araddr
         axil_bready axil_bvalid axil_bresp
         axil_wready axil_wvalid axil_wstrb axil_wdata
         axil_awready axil_awvalid axil_awaddr}
        {fb_tready fb_tvalid fb_tlast fb_tuser fb_tkeep fb_tdata}
    }
    east {
        {st_tready st_tvalid st_tlast st_tuser st_tdata}
    }
}

# Expand an interface into port names
# A name that is no port of its own stands for the bits of a bus, which must run from 0 without
# a gap.
proc side_pin_names {block names} {
    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [string map {\\ ""} [$bterm getName]] 1
    }
    set expanded {}
    foreach name $names {
        if {[dict exists $ports $name]} {
            lappend expanded $name
            continue
        }
        set bits {}
        dict for {port -} $ports {
            if {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> bit]} { lappend bits $bit }
        }
        if {![llength $bits]} { error "Pins: no port or bus named $name" }
        set bits [lsort -integer $bits]
        if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
            error "Pins: bus $name has gaps in its bits"
        }
        foreach bit $bits { lappend expanded "$name\[$bit\]" }
    }
    return $expanded
}
