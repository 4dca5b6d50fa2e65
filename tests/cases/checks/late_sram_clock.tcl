# Bad input for the clock report: one SRAM clock buffer becomes a hold buffer

source [file join [file dirname [info script]] .. .. .. scripts read_layout.tcl]

set block [ord::get_db_block]
set buffer ""
foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer* [$inst getName]]} {
        set buffer $inst
        break
    }
}
if {$buffer eq ""} {
    error "no SRAM clock buffer in $::env(CHECK_DESIGN)"
}
$buffer swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
puts "[$buffer getName] is now HB4xp67"
write_def $::env(SPOILED)
