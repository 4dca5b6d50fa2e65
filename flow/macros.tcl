# Macro placement: one tile of two banks for each slot, and the twiddle RAM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set core_uy [expr {[$core_box yMax] / double($dbu)}]
set center_x [expr {($core_lx + $core_ux) / 2.0}]
set center_y [expr {($core_ly + $core_uy) / 2.0}]

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Slots in the netlist
set tiles {}
foreach bank [get_cells -hier * -filter "ref_name == fakeram7_256x256"] {
    set name [get_full_name $bank]
    if {![regexp {gen_slot\[(\d)\]\.u_slot\.u_bank_([ab])\.} $name -> slot letter]} {
        error "macros: no slot and bank in the name $name"
    }
    dict set tiles $slot $letter $name
}
set slot_count [dict size $tiles]
if {$slot_count < 3 || $slot_count > 4} {
    error "macros: banks of $slot_count slots, the floorplan takes 3 or 4"
}
for {set slot 0} {$slot < $slot_count} {incr slot} {
    if {![dict exists $tiles $slot a] || ![dict exists $tiles $slot b]} {
        error "macros: slot $slot lacks a bank"
    }
}

# Slot tiles
# Banks A and B of a slot face each other across the slot channel. The
# fakeram pins are all on the west edge, so bank A is mirrored to bring them
# to its east edge. Slots 0 and 1 sit against the north edge and slots 2 and
# 3 against the south edge, even slots west of the centre line and odd slots
# east of it.
lassign [macro_size fakeram7_256x256] bank_width bank_height
set channel $::env(SLOT_CHANNEL_WIDTH)
set gap $::env(SLOT_COLUMN_GAP)
set tile_width [expr {2 * $bank_width + $channel}]
# place_macro moves a macro to the nearest M4 track (0.048 um) so that its
# pins land on tracks; asking two tracks inside the edge keeps it in the core.
set track_margin 0.1
dict for {slot banks} $tiles {
    if {$slot % 2 == 0} {
        set tile_x [expr {$center_x - $gap / 2.0 - $tile_width}]
    } else {
        set tile_x [expr {$center_x + $gap / 2.0}]
    }
    if {$slot < 2} {
        set y [expr {$core_uy - $bank_height - $track_margin}]
    } else {
        set y [expr {$core_ly + $track_margin}]
    }
    place_macro -macro_name [dict get $banks a] -location [list $tile_x $y] -orientation MY
    place_macro -macro_name [dict get $banks b] -location [list [expr {$tile_x + $bank_width + $channel}] $y] -orientation R0
}
set band_height [expr {$core_uy - $core_ly - 2 * $bank_height}]

# Twiddle RAM
# Its reads go to every slot channel, so it stays near the centre, with its
# pins (west edge) towards the clock root. A band of TWIDDLE_BAND_MIN_HEIGHT
# or more takes it at mid-height. A lower band it would block, so it goes
# into the south-east quadrant when that has no tile, top edge on the band,
# and leaves the east column to the converter side. Four slots in a low band
# leave it only the east column, at mid-height.
set twiddle [get_cells -hier * -filter "ref_name == fakeram_256x64"]
if {[llength $twiddle] != 1} {
    error "macros: expected one twiddle RAM, found [llength $twiddle]"
}
set ram_height [lindex [macro_size fakeram_256x64] 1]
if {$band_height >= $::env(TWIDDLE_BAND_MIN_HEIGHT)} {
    set x [expr {$center_x + $::env(TWIDDLE_EAST_OFFSET)}]
    set y [expr {$center_y - $ram_height / 2.0}]
    set twiddle_place band
} elseif {$slot_count == 3} {
    set x [expr {$center_x + $::env(TWIDDLE_EAST_OFFSET)}]
    set y [expr {$core_ly + $track_margin + $bank_height - $ram_height}]
    set twiddle_place "south-east quadrant"
} else {
    set x [expr {$center_x + $gap / 2.0 + $tile_width}]
    set y [expr {$center_y - $ram_height / 2.0}]
    set twiddle_place "east column"
}
place_macro -macro_name [get_full_name $twiddle] -location [list $x $y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Column gap
# No rows between the tile columns, north and south, so that core_clk climbs
# a clear gap from its pin to the root. Between two tiles the row pieces are
# too short for taps anyway. Without a south-east tile they would run on into
# the quadrant.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap_lx [ord::microns_to_dbu [expr {$center_x - $gap / 2.0}]]
set gap_ux [ord::microns_to_dbu [expr {$center_x + $gap / 2.0}]]
set reach [expr {$bank_height + $::env(MACRO_ROWS_HALO_Y)}]
set spans [list $core_ly [expr {$core_ly + $reach}] [expr {$core_uy - $reach}] $core_uy]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_lx || [$box xMax] <= $gap_ux} {
        continue
    }
    set inside 0
    foreach {low high} $spans {
        if {[$box yMin] < [ord::microns_to_dbu $high] && [$box yMax] > [ord::microns_to_dbu $low]} {
            set inside 1
        }
    }
    if {!$inside} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set west_sites [expr {($gap_lx - [$box xMin]) / $site_width}]
    set east_x [expr {[$box xMin] + (($gap_ux - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
    incr cut
}

puts [format "macros: %d slots, band %.1f um, twiddle RAM in the %s at x %.1f um, %d rows cut at the column gap" \
    $slot_count $band_height $twiddle_place $x $cut]
