# Routed felgueiras at one corner, with its parasitics and the functional constraints

foreach name {CHECK_CORNER CHECK_SPEF SDC_FUNC CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
    error "corner '$corner' is neither SS nor FF"
}
foreach file [list $::env(CHECK_SPEF) $::env(SDC_FUNC)] {
    if {![file isfile $file]} {
        error "$file does not exist"
    }
}
source [file join [file dirname [info script]] read_layout.tcl]

# Parasitics
# A SPEF of another layout would leave nets on estimates without a word, so
# every driver with a load must be annotated.
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "[llength $bare] drivers have no parasitics in $::env(CHECK_SPEF), such as [lindex $bare 0]"
}

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Timing is brought up to date here, so that its warnings go to the log and
# not into the reports read below.
report_wns

# Early and late arrival at a pin, keyed by clock, clock edge (^ or v) and
# transition (rise or fall), as report_arrival prints them
proc pin_arrivals {pin} {
    # The command is passed as a list, because OpenROAD evaluates it outside
    # this procedure.
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found {}
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> \
                  clock edge rise_early rise_late fall_early fall_late]} {
            error "arrival at [get_full_name $pin]: unreadable line '$line'"
        }
        foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                dict set found [list $clock $edge $transition] [list $early $late]
            }
        }
    }
    return $found
}
