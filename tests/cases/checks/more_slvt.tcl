# Bad input for the Vt share: every third LVT or RVT cell becomes its SLVT twin

source [file join [file dirname [info script]] .. .. .. scripts read_layout.tcl]

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] || [string match TAPCELL* $name]} {
        continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {[incr count] % 3 == 0 && $master ne "NULL"} {
        $inst swapMaster $master
    }
}
write_def $::env(SPOILED)
