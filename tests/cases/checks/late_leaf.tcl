# Bad input for the clock report: one core_clk leaf buffer becomes a hold buffer

source [file join [file dirname [info script]] .. .. .. scripts read_layout.tcl]
read_sdc $::env(SDC_FUNC)

set flop [lindex [all_registers -rise_clock core_clk -edge_triggered -cells] 0]
set leaf_net [get_nets -of_objects [get_pins -of_objects $flop -filter "is_clock"]]
set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
[[ord::get_db_block] findInst [get_full_name $leaf]] swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
puts "[get_full_name $leaf] now drives [llength [get_pins -of_objects $leaf_net]] pins through HB4xp67"
write_def $::env(SPOILED)
