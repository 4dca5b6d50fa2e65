# Macro placement: four slot tiles and the twiddle RAM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set core_uy [expr {[$core_box yMax] / double($dbu)}]
set center_x [expr {($core_lx + $core_ux) / 2.0}]
set center_y [expr {($core_ly + $core_uy) / 2.0}]

proc macro_size {inst} {
    set master [[$inst getMaster] getName]
    set lib_master [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$lib_master getWidth] / double($dbu)}] [expr {[$lib_master getHeight] / double($dbu)}]]
}

# Slot tiles
# Banks A and B of a slot face each other across the slot channel. The
# fakeram pins are all on the west edge, so bank A is mirrored to bring them
# to its east edge. Slots 0 and 1 sit against the north edge, 2 and 3 against
# the south edge, in two columns either side of the centre line.
set banks [get_cells -hier * -filter "ref_name == fakeram7_256x256"]
if {[llength $banks] != 8} {
    error "macros: expected 8 symbol banks, found [llength $banks]"
}
set channel $::env(SLOT_CHANNEL_WIDTH)
# place_macro moves a macro to the nearest M4 track (0.048 um) so that its
# pins land on tracks; asking a little inside the edge keeps it in the core.
set track_margin 0.03
set gap $::env(SLOT_COLUMN_GAP)
foreach bank $banks {
    set name [get_full_name $bank]
    if {![regexp {\[(\d)\].*u_bank_([ab])} $name -> slot letter]} {
        error "macros: no slot and bank in the name $name"
    }
    set inst [$block findInst $name]
    lassign [macro_size $inst] bank_width bank_height
    set tile_width [expr {2 * $bank_width + $channel}]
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
    if {$letter eq "a"} {
        place_macro -macro_name $name -location [list $tile_x $y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list [expr {$tile_x + $bank_width + $channel}] $y] -orientation R0
    }
}

# Twiddle RAM
# It goes into the middle band east of the clock root if the band is tall
# enough to route past it, else into the east column with its pins facing
# the band.
set twiddle [get_cells -hier * -filter "ref_name == fakeram_256x64"]
if {[llength $twiddle] != 1} {
    error "macros: expected one twiddle RAM, found [llength $twiddle]"
}
set name [get_full_name $twiddle]
lassign [macro_size [$block findInst $name]] ram_width ram_height
set band_height [expr {$core_uy - $core_ly - 2 * $bank_height}]
if {$band_height >= $::env(TWIDDLE_BAND_MIN_HEIGHT)} {
    set x [expr {$center_x + $::env(TWIDDLE_EAST_OFFSET)}]
} else {
    set x [expr {$center_x + $gap / 2.0 + $tile_width}]
}
place_macro -macro_name $name -location [list $x [expr {$center_y - $ram_height / 2.0}]] -orientation R0
puts [format "macros: band %.1f um, twiddle RAM at x %.1f um" $band_height $x]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
