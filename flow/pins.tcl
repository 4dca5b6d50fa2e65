# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die_ux [expr {[$die_box xMax] / double($dbu)}]
set die_uy [expr {[$die_box yMax] / double($dbu)}]
set die_center_x [expr {$die_ux / 2.0}]
set die_center_y [expr {$die_uy / 2.0}]
set east_column_x [expr {$center_x + $gap / 2.0 + $tile_width}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Converter interface
# dac_clk sits in the middle of the east edge, and each antenna's lanes lie
# either side of its forwarded clock, so that the select net to the 20 output
# muxes is short and the lanes match their clock.
set pitch 0.96
set antenna0_lanes [lreverse [port_names {dac0_lane[*]}]]
set order [concat [lrange $antenna0_lanes 0 3] [list fwd_clk\[0\]] [lrange $antenna0_lanes 4 7] [list dac0_frame] \
                  [list dac_clk] \
                  [list dac1_frame] [lrange [port_names {dac1_lane[*]}] 0 3] [list fwd_clk\[1\]] [lrange [port_names {dac1_lane[*]}] 4 7]]
set y [expr {$die_center_y + $pitch * ([llength $order] - 1) / 2.0}]
foreach name $order {
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_ux $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
place_pin -pin_name dac_rst_n -layer $::env(IO_PLACER_H) -location [list $die_ux [expr {$y - 2 * $pitch}]] -force_to_die_boundary

# Clocks and scan in the south gap
# core_clk climbs the gap between the south tiles to the clock root at the
# centre; the scan ports share the gap.
set south_order [concat [port_names {scan_in[*]}] [list core_rst_n scan_clk core_clk scan_mode scan_en] [port_names {scan_out[*]}]]
set x [expr {$die_center_x - 0.48 * [lsearch -exact $south_order core_clk]}]
foreach name $south_order {
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 0.48}]
}

# Subcarrier input and AHB-Lite
# The subcarrier stream enters the west edge at the middle band; the AHB pins
# and hclk come in from the north over the east column, where the register
# file sits.
set band_half [expr {($band_height - 4.0) / 2.0}]
set_io_pin_constraint -pin_names [port_names {sc_*}] \
    -region left:[format %.2f [expr {$die_center_y - $band_half}]]-[format %.2f [expr {$die_center_y + $band_half}]]
set_io_pin_constraint -pin_names [concat [port_names {ahb_*}] [list hclk hresetn]] \
    -region top:[format %.2f [expr {$east_column_x + 1.0}]]-[format %.2f [expr {$die_ux - 1.0}]]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
