# Hand-off views of the final layout, one mode and corner a session

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
set view $::env(VIEW)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_corner_libraries [list $corner]

read_db $::env(FINAL_DB)
source $flow_dir/rc.tcl
set out $::env(STAGE_DIR)
set top $::env(DESIGN_TOP)
set constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]

# Constraints for integration, as read with the tree in place, flat
proc write_constraints {constraints mode} {
    set ::clock_tree_built 1
    read_sdc_strict $constraints
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $::env(STAGE_DIR)/$::env(DESIGN_TOP)_$mode.sdc
}

# Timing model
# The driving cells name the slow library and would count the clock port's
# driver into every arc, so the model is written from a copy without them.
proc write_model {constraints mode corner} {
    set out $::env(STAGE_DIR)
    set top $::env(DESIGN_TOP)
    set in [open $constraints]
    set text [read $in]
    close $in
    set copy $out/${top}_${mode}_${corner}_model.sdc
    set file [open $copy w]
    puts $file [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
    close $file
    set ::clock_tree_built 1
    read_sdc_strict $copy
    set_propagated_clock [all_clocks]
    read_spef $::env(FINAL_SPEF)
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
    file delete $copy
}

if {$view eq "sdc"} {
    write_constraints $constraints $mode
} else {
    write_model $constraints $mode $corner

    # Abstract, netlist and parasitics, once
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
        write_verilog $out/$top.v
        file copy -force $::env(FINAL_SPEF) $out/$top.spef
    }
}
