# Final stage: checks, database, DEF, netlist and parasitics for sign-off

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(TRIM_DB)
set_dont_use $dont_use_cells
source $flow_dir/rc.tcl
read_constraints_after_tree
set out $::env(STAGE_DIR)

# Checks
check_macros
connect_supplies
check_supplies
check_placement -verbose
file delete $out/drc.rpt
detailed_route -check_only -output_drc $out/drc.rpt
set drc [count_markers $out/drc.rpt]
hook final_checks
if {$drc > 0} {
    error "final: $drc routing violations (drc.rpt)"
}

# Results
# Sign-off reads the DEF; the database and DEF are written before the
# extraction, which drops the router's patches.
write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
write_verilog $out/$::env(DESIGN_TOP).v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(DESIGN_TOP).spef
read_spef $out/$::env(DESIGN_TOP).spef

report_stage final [dict create drc $drc note "database and DEF for sign-off"]

# Scan shift
# The shift constraints take the place of the functional ones, which the
# first named mode drops, and the shift slacks join the stage report.
set_mode shift
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
read_spef $out/$::env(DESIGN_TOP).spef
set lines [list "" [format "%-10s %-7s %10s %8s %10s %8s" mode corner setup_wns failing hold_wns failing]]
foreach corner $::library_corners {
    set row [list shift $corner]
    foreach delay {max min} {
        lappend row [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] 0] slack]
        lappend row [llength [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
    }
    lappend lines [format "%-10s %-7s %10.1f %8d %10.1f %8d" {*}$row]
}
set file [open $out/report.txt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
