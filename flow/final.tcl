# Final stage: checks, database, DEF, netlist and parasitics for sign-off

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(ECO_DB)
set_dont_use $dont_use_cells
source $flow_dir/rc.tcl
read_constraints_after_tree
set out $::env(STAGE_DIR)

# Checks
check_macros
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
