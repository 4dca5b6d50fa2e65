# Placement guides

# Register file
# The hclk side of the register file sits at the north end of the east
# column, under its AHB pins, and leaves the middle band to the datapath.
set block [ord::get_db_block]
set host [odb::dbRegion_create $block register_file]
$host setRegionType INCLUSIVE
odb::dbBox_create $host \
    [ord::microns_to_dbu [expr {$east_column_x + $::env(MACRO_ROWS_HALO_X)}]] \
    [ord::microns_to_dbu [expr {$core_uy - $::env(REGISTER_FILE_HEIGHT)}]] \
    [ord::microns_to_dbu $core_ux] \
    [ord::microns_to_dbu $core_uy]
set members 0
foreach cell [get_cells u_regs.u_host.*] {
    $host addInst [$block findInst [get_full_name $cell]]
    incr members
}
puts "regions: $members cells in the register file guide"
