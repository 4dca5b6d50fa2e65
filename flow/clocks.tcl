# Clock root of core_clk

# core_clk climbs the south gap from its pin, and its scan mux, the root of
# the core tree, sits at the top of the gap, or with CLOCK_ROOT_AT = centre
# on in the band at the centre of the die, where four tiles are equally far.
# A soft blockage keeps logic out of the spot, so that the root buffers of
# the tree can go there too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_x $center_x
set root_y [expr {$core_ly + $bank_height + $::env(MACRO_ROWS_HALO_Y)}]
if {$::env(CLOCK_ROOT_AT) eq "centre"} {
    set root_y [expr {$center_y - $::env(CLOCK_ROOT_HALF_WIDTH)}]
} elseif {$::env(CLOCK_ROOT_AT) ne "gap"} {
    error "clocks: CLOCK_ROOT_AT is gap or centre, not $::env(CLOCK_ROOT_AT)"
}
set root_half $::env(CLOCK_ROOT_HALF_WIDTH)
create_blockage -soft -region [list [expr {$root_x - $root_half}] [expr {$root_y - $::env(MACRO_ROWS_HALO_Y)}] \
    [expr {$root_x + $root_half}] [expr {$root_y + 2 * $root_half}]]

# Puts a cell on the first free sites at or right of x, in the lowest row
# that starts at or above y.
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] >= $y_dbu && [$box xMin] <= $x_dbu && $x_dbu < [$box xMax]} {
            if {$row eq "" || [$box yMin] < [[$row getBBox] yMin]} {
                set row $candidate
            }
        }
    }
    if {$row eq ""} {
        error "clocks: no row at or above $y um under x $x um"
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set left [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
    while {1} {
        set free 1
        foreach other [$block getInsts] {
            if {$other eq $inst || ![$other isPlaced]} {
                continue
            }
            set taken [$other getBBox]
            if {[$taken yMin] < [$box yMax] && [$box yMin] < [$taken yMax] && [$taken xMin] < $left + $width && $left < [$taken xMax]} {
                set free 0
                set left [expr {$left + $site}]
                break
            }
        }
        if {$free} {
            break
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
}

set x $root_x
foreach cell [get_cells *u_clocks.u_mux_core.*] {
    set inst [$block findInst [get_full_name $cell]]
    place_fixed $inst $x $root_y
    set x [expr {([lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]) / double($dbu)}]
}
puts [format "clocks: core_clk root at %.2f %.2f" $root_x $root_y]
