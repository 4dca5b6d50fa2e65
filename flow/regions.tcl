# Placement guides

# Register file
# The hclk side of the register file sits at the north end of the east
# column, under its AHB pins, and leaves the middle band to the datapath.
# The guide is a fence, so it takes the logic in front of the registers'
# data pins too. Only registers keep their RTL names, and logic left outside
# would have to sit along the fence.
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set host [odb::dbRegion_create $block register_file]
$host setRegionType INCLUSIVE
odb::dbBox_create $host \
    [ord::microns_to_dbu [expr {$east_column_x + $::env(MACRO_ROWS_HALO_X)}]] \
    [ord::microns_to_dbu [expr {$core_uy - $::env(REGISTER_FILE_HEIGHT)}]] \
    [ord::microns_to_dbu $core_ux] \
    [ord::microns_to_dbu $core_uy]
set members {}
set data_pins {}
foreach cell [get_cells *u_regs.u_host.*] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
        lappend members $name
        lappend data_pins {*}[get_pins -quiet $name/D]
    }
}
if {![llength $data_pins]} {
    error "regions: no register of u_regs.u_host"
}
foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name ne "" && ![dict exists $registers $name]} {
        lappend members $name
    }
}
foreach name $members {
    $host addInst [$block findInst $name]
}
puts "regions: [llength $members] cells in the register file guide"
