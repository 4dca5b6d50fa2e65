# Bad input for the lane report: dac0_lane[3] leaves through an RVT mux and a weak RVT port buffer

source [file join [file dirname [info script]] .. .. .. scripts read_layout.tcl]
set block [ord::get_db_block]

# Port buffer and mux, found from the port through the database
set buffer [[[[$block findBTerm {dac0_lane[3]}] getNet] getFirstOutput] getInst]
set mux [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
$mux swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "[$mux getName] and [$buffer getName] swapped"
write_def $::env(SPOILED)
