# Layout of felgueiras from a DEF or a database, with the cell views of one corner

if {![info exists ::env(CHECK_DESIGN)]} {
    error "CHECK_DESIGN is not set"
}
if {![file isfile $::env(CHECK_DESIGN)]} {
    error "$::env(CHECK_DESIGN) does not exist"
}
if {![info exists ::corner]} {
    set ::corner SS
}

# libraries.tcl names the slow views, so each read is sent to the twin of the
# corner. The fakerams have a typical view only, which serves both corners.
# A database brings its own LEF, so the LEF reads are skipped for one.
set from_database [expr {[file extension $::env(CHECK_DESIGN)] eq ".odb"}]
if {$from_database} {
    read_db $::env(CHECK_DESIGN)
    rename ::read_lef ::read_lef_file
    proc ::read_lef {file} {}
}
rename ::read_liberty ::read_liberty_file
proc ::read_liberty {file} {
    read_liberty_file [string map [list _SS_ _${::corner}_] $file]
}
source [file join [file dirname [info script]] .. flow libraries.tcl]
rename ::read_liberty {}
rename ::read_liberty_file ::read_liberty
if {$from_database} {
    rename ::read_lef {}
    rename ::read_lef_file ::read_lef
} else {
    read_def $::env(CHECK_DESIGN)
}
