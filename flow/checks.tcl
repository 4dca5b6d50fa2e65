# Checks that stop a stage

# Queries in the constraints must find something. The query commands are
# wrapped while the file is read, so that an empty answer is an error rather
# than a warning.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [strict_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# Every port has its delays, every endpoint a constraint and every register
# one clock. The forwarded clock outputs carry their own clocks and are the
# reference of other checks, so they need no delay of their own.
proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
            -unconstrained_endpoints -loops -generated_clocks
    }
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name] && $name ni $sources} {
            lappend faults $name
        }
    }
    if {[llength $faults]} {
        puts $text
        error "constraints: check_setup lists [llength $faults] ports or pins, such as [lindex $faults 0]"
    }
}

# Macros are placed inside the core, on the manufacturing grid and apart
# from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macros: $name is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Every supply pin is on its net, and both nets form one grid.
proc check_supplies {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$pin getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                error "supplies: [$inst getName]/[[$pin getMTerm] getName] is not on $wanted"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
