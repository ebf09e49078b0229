# bfa floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design bfa
read_timing

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# Measure the netlist
# Standard cells count as they will stand after the scan flops are swapped in.
set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin $inst]
    if {$twin ne ""} {
        set scan_master [[ord::get_db] findMaster $twin]
        set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Derive the core from the die
# Whole sites fill the width between equal west and east margins. The rows start at the south
# margin, and their count must put the core's top edge 24 nm past a multiple of 48 nm, where the
# flipped macros of the row, flush with the top, have their M4 pins on the M4 tracks (pitch 0.048
# from 0.012). With the 2.16 um south margin that is a count of 4 more than a multiple of 8.
proc rows_on_track {rows margin row_height} {
    set top_nm [expr {round(($margin + $rows * $row_height) * 1000)}]
    expr {($top_nm - 24) % 48 == 0}
}

set summary {}
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width + 1e-6))}]
set rows [expr {int(floor(($die_height - $margin - $::env(CORE_TOP_MARGIN_MIN)) / $row_height + 1e-6))}]
while {$rows > 0 && ![rows_on_track $rows $margin $row_height]} {
    incr rows -1
}
lappend summary [format "die %.3f x %.3f um gives a core of %d rows of %d sites" $die_width $die_height $rows $sites]

# Hold the frozen rows and sites
# The step stops on frozen values that break the track rule or leave the die.
if {$::env(CORE_SITES) ne "" && $::env(CORE_ROWS) ne ""} {
    if {![rows_on_track $::env(CORE_ROWS) $margin $row_height]} {
        error [format "Floorplan: %d rows put the core's top edge at %.3f um, off the macro pins' M4 track rule" \
            $::env(CORE_ROWS) [expr {$margin + $::env(CORE_ROWS) * $row_height}]]
    }
    if {$::env(CORE_ROWS) > $rows || $::env(CORE_SITES) > $sites} {
        error [format "Floorplan: the frozen %d rows of %d sites do not fit the die with its margins" \
            $::env(CORE_ROWS) $::env(CORE_SITES)]
    }
    lappend summary [format "held at the frozen %d rows of %d sites" $::env(CORE_ROWS) $::env(CORE_SITES)]
    set sites $::env(CORE_SITES)
    set rows $::env(CORE_ROWS)
}
if {$rows <= 0 || ![rows_on_track $rows $margin $row_height]} {
    error "Floorplan: no row count on the macro pins' M4 track rule fits the die"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set cell_total [expr {$cell_area + $scan_growth + $macro_area}]
lappend summary [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
lappend summary [format "core %.3f x %.3f um, margins %.3f west, %.3f east, %.3f south, %.3f north" \
    $core_width $core_height $margin [expr {$die_width - $margin - $core_width}] $margin \
    [expr {$die_height - $margin - $core_height}]]
lappend summary [format "starting utilization %.1f%% of the core" [expr {100.0 * $cell_total / ($core_width * $core_height)}]]

# Fit the macro row
# Sixteen macros and eight channels must fit the core width. A remainder under ROW_MIN_WIDTH
# would leave rows without taps, so it is spread into the channels; a wider one stays at the
# east end of the row as placement room.
set pairs [expr {[llength $macros] / 2}]
set row_min_width $::env(ROW_MIN_WIDTH)
set channel $::env(MACRO_CHANNEL)
set row_extent [expr {[llength $macros] * $macro_width + $pairs * $channel}]
set remainder [expr {$core_width - $row_extent}]
if {$remainder < 0} {
    error [format "Floorplan: the macro row needs %.3f um, and the core is %.3f um wide" $row_extent $core_width]
}
if {$core_height < $macro_height + 20} {
    error [format "Floorplan: the core is %.3f um tall, too little below the %.1f um macro row" $core_height $macro_height]
}
if {$remainder < $row_min_width} {
    set channel [expr {$channel + $remainder / $pairs}]
    set remainder 0.0
    set row_extent $core_width
}
lappend summary [format "core width %.3f um, macro row %.3f um, channels %.3f um, remainder %.3f um at the east end" \
    $core_width $row_extent $channel $remainder]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the macro row
# Bank A is turned to S and bank B flipped to FS, so both pin edges face the channel of their
# pair and the clock, enable and address pins come to the bottom, next to the logic. Pairs abut
# back to back with user 0 at the west end.
set core_top [expr {$margin + $core_height}]
set macro_y [expr {round(($core_top - $macro_height) * $dbu)}]
set channels {}
foreach inst $macros {
    if {![regexp {g_user\\?\[(\d+)\\?\]\.u_sram_([ab])\.} [$inst getName] -> user bank]} {
        error "Floorplan: [$inst getName] is no SRAM of a user and bank"
    }
    set pair_x [expr {$margin + $user * (2 * $macro_width + $channel)}]
    if {$bank eq "a"} {
        set x $pair_x
        set orient R180
    } else {
        set x [expr {$pair_x + $macro_width + $channel}]
        set orient MX
        lappend channels [list [expr {$pair_x + $macro_width}] $x]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] $macro_y
    $inst setPlacementStatus FIRM
}

# Cut rows and place taps
# Row pieces in the channels are narrower than ROW_MIN_WIDTH and are dropped with the cut.
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $row_min_width

# Block the channels
set band_top [expr {$core_top - $macro_height - $::env(MACRO_ROWS_HALO_Y)}]
foreach span $channels {
    lassign $span left right
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($band_top * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]
}

# Place the south pins
# Clocks, resets and scan sit on the south edge: core_clk in the middle, the cfg_clk domain near
# the west end under bfa_cfg, and each scan chain's ends under its strip.
set core_chains [expr {$::env(SCAN_CHAIN_COUNT) - 1}]
set strip [expr {$core_width / $core_chains}]
set south {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set centre [expr {$margin + ($chain + 0.5) * $strip}]
    lappend south [list "scan_in\[$chain\]" [expr {$centre - 2.0}]]
    lappend south [list "scan_out\[$chain\]" [expr {$centre + 2.0}]]
}
set middle [expr {$margin + $core_width / 2}]
lappend south [list core_clk $middle] [list scan_en [expr {$middle + 6.0}]] [list core_rst_n [expr {$middle - 6.0}]]
set west [expr {$margin + 0.25 * $strip}]
lappend south [list cfg_clk $west] [list cfg_rst_n [expr {$west + 2.0}]]
lappend south [list "scan_in\[$core_chains\]" [expr {$west + 4.0}]] [list "scan_out\[$core_chains\]" [expr {$west + 6.0}]]

set south [lsort -real -index 1 $south]
set last -1e9
foreach item $south {
    lassign $item name x
    set x [expr {max($x, $last + 1.0)}]
    set x [expr {round($x / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary
    set last $x
}

# Place the side pins in their written order
# The streams and the register port enter the logic band from the sides, below the macro row.
# Each edge's pins are spread over the band at a whole number of M4 tracks, at least two, with
# a gap of PIN_GROUP_GAP pitches between interfaces, and centred on the band.
source [file dirname [info script]]/pins.tcl
set band_bottom $margin
set track 0.048
dict for {side groups} $side_pin_order {
    set slots [expr {($::env(PIN_GROUP_GAP) + 1) * ([llength $groups] - 1)}]
    foreach group $groups { incr slots [expr {[llength [side_pin_names $block $group]] - 1}] }
    set usable [expr {$band_top - $band_bottom - 2 * $::env(PIN_BAND_CLEARANCE)}]
    set pitch [expr {max(2, int(floor($usable / $slots / $track))) * $track}]
    set y [expr {($band_top + $band_bottom - $slots * $pitch) / 2}]
    set y [expr {round(($y - 0.012) / $track) * $track + 0.012}]
    set x [expr {$side eq "west" ? 0 : $die_width}]
    set first $y
    foreach group $groups {
        foreach name [side_pin_names $block $group] {
            place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $x $y] -force_to_die_boundary
            set y [expr {$y + $pitch}]
        }
        set y [expr {$y + $::env(PIN_GROUP_GAP) * $pitch}]
    }
    lappend summary [format "%s pins %.3f to %.3f um at a pitch of %.3f um" $side $first \
        [expr {$y - ($::env(PIN_GROUP_GAP) + 1) * $pitch}] $pitch]
}

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Swap in scan flops
swap_scan_flops

# Keep the revision tie cells and their nets
# Repair would otherwise be free to share or buffer them, and a revision must stay a metal change.
foreach inst [$block getInsts] {
    if {![string match u_cfg.u_revision.* [string map {\\ ""} [$inst getName]]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# Guide the units along the band
# The parser and bfa_cfg meet the feedback and AXI4-Lite pins on the west edge, and chain 15
# holds only bfa_cfg's registers. Left alone, the placer lets an engine fill the west end and
# pushes bfa_cfg some 100 um east, and it puts the engines in either order from run to run,
# since both talk alike to the fetch unit and the formatter. The placer closes a region to all
# other cells, so the regions stay small: a strip by the west pins for the parser and bfa_cfg,
# and for each engine a box for its norm-and-scale stage, the hub that its four lanes read,
# at its share of the band with a corridor left under the macro row.
proc unit_area {pattern} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDefUnits]) ** 2}]
    }
    return $area
}

proc guide_units {name pattern box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * [$block getDefUnits])} }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { $group addInst $inst }
    }
    lassign $box x0 y0 x1 y1
    puts [format "Floorplan: %s kept in %.1f-%.1f x %.1f-%.1f um" $name $x0 $x1 $y0 $y1]
}

# Size the guides at the band's density at the end of the flow
# The tree, repair and hold cells join no guide, so the guides are packed as densely as the whole
# band will be once those cells are in, and the open band is left no fuller than the rest.
set free_area 0.0
foreach placement_row [$block getRows] {
    set box [$placement_row getBBox]
    set free_area [expr {$free_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set band_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $::env(TAP_CELL_NAME)} {
        set free_area [expr {$free_area - $area}]
    } else {
        set band_cells [expr {$band_cells + $area}]
    }
}
set start_fill [expr {$band_cells / $free_area}]
set region_density [expr {($band_cells + $::env(BAND_GROWTH)) / $free_area}]
lappend summary [format "band %.1f um2 free of taps, cells fill %.1f%% at the start and about %.1f%% with %s um2 of growth" \
    $free_area [expr {100 * $start_fill}] [expr {100 * $region_density}] $::env(BAND_GROWTH)]
if {$region_density >= $::env(PLACE_DENSITY)} {
    error [format "Floorplan: the band ends at %.1f%%, at or above the placement density target of %s" \
        [expr {100 * $region_density}] $::env(PLACE_DENSITY)]
}

set band_height [expr {$band_top - $band_bottom}]
set west_pattern {^u_(parser|cfg|cfg_reset_sync)\.}
set strip_width [expr {ceil([unit_area $west_pattern] / ($region_density * $band_height) / $site_width) * $site_width}]
set strip_right [expr {$margin + $strip_width}]
guide_units west_units $west_pattern [list $margin $band_bottom $strip_right $band_top]

set engines {}
foreach inst [$block getInsts] {
    if {[regexp {^g_engine\\?\[(\d+)\\?\]\.u_engine\.} [$inst getName] -> engine]} {
        dict set engines $engine 1
    }
}
set engines [lsort -integer [dict keys $engines]]
set share [expr {($margin + $core_width - $strip_right) / [llength $engines]}]
set hub_height [expr {$band_height - 20.0}]
foreach engine $engines {
    set pattern [format {^g_engine\\?\[%d\\?\]\.u_engine\.u_norm\.} $engine]
    set hub_width [expr {[unit_area $pattern] / ($region_density * $hub_height)}]
    set centre [expr {$strip_right + ($engine + 0.5) * $share}]
    guide_units engine_$engine $pattern [list [expr {$centre - $hub_width / 2}] $band_bottom \
        [expr {$centre + $hub_width / 2}] [expr {$band_bottom + $hub_height}]]
}

set report [open $::env(OUT)/reports/2_floorplan.rpt w]
foreach line $summary {
    puts "Floorplan: $line"
    puts $report $line
}
close $report

report_vt_share
save_stage 2_floorplan
