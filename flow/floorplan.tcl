# Floorplan of felgueiras

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/scan_cells.tcl
source $flow_dir/checks.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
set_dont_use $dont_use_cells
read_sdc_strict $::env(SDC_FUNC)
source $flow_dir/rc.tcl

# Outline
# Until the outline is frozen, the core is sized so that the cells, counted
# with their scan twins, and the macros fill CORE_UTILIZATION of it, and the
# die keeps CORE_ASPECT_RATIO of width to height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)

if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    set die $::env(DIE_AREA)
    set core $::env(CORE_AREA)
} else {
    set ratio $::env(CORE_ASPECT_RATIO)
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    # width = ratio * height, (width - 2 margin)(height - 2 margin) = core_area
    set a $ratio
    set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set core_width [expr {round(($ratio * $height - 2 * $margin) / $site_width) * $site_width}]
    set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
    set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
    set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
puts "floorplan: die $die, core $core"
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/taps.tcl
source $flow_dir/pdn.tcl
source $flow_dir/clocks.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/regions.tcl
check_macros
check_supplies

# Results
set out $::env(STAGE_DIR)
write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
