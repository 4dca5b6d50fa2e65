# Shared by the stages after placement

set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

# Libraries by corner
# libraries.tcl reads the slow views without naming a corner, which a session
# with corners refuses, so each of its reads is sent to every corner asked
# for, with the fast twin of each cell library. The fakerams have a typical
# view only, which serves both corners.
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    set ::library_corners $corners
    rename ::read_liberty ::read_liberty_by_corner
    proc ::read_liberty {file} {
        foreach corner $::library_corners {
            set view $file
            if {$corner eq "fast"} {
                set view [string map {_SS_ _FF_} $file]
            }
            read_liberty_by_corner -corner $corner $view
        }
    }
    uplevel #0 [list source $::flow_dir/libraries.tcl]
    rename ::read_liberty {}
    rename ::read_liberty_by_corner ::read_liberty
}

# Hooks
# A stage calls its tool's additions by name; without the hook file it runs
# on plain OpenROAD commands alone.
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
    source $::env(BACKEND_HOOKS)
}

proc hook {name args} {
    if {[info procs ::hook_$name] eq ""} {
        return {}
    }
    return [hook_$name {*}$args]
}

# Supplies of added cells
# Cells that the tree builder and the repairs add, or that the repairs
# rebuild, join the grid by the floorplan's rules, which the database keeps.
proc connect_supplies {} {
    global_connect
}

# Constraints after the tree
# The SDC counts port budgets from the mean clock arrival once the tree
# exists, so it is read again with the tree in place.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# Converter port nets: all twenty, then the two forwarded clocks' alone
proc converter_nets {} {
    set lanes [get_nets -of_objects [get_ports {dac0_lane[*] dac0_frame dac1_lane[*] dac1_frame fwd_clk[*]}]]
    set forwarded [get_nets -of_objects [get_ports {fwd_clk[*]}]]
    return [list [lmap net $lanes {get_full_name $net}] [lmap net $forwarded {get_full_name $net}]]
}

# Lanes set aside
# Repair with both corners loaded would read the lanes against forwarded
# clocks whose latency mixes the two corners, and spend its time on cells it
# may not touch. Their output delays are taken off for the repair and come
# back when the constraints are read again; lanes.tcl judges them one corner
# at a time.
proc set_lanes_aside {} {
    foreach antenna {0 1} {
        set ports [get_ports [list dac${antenna}_lane* dac${antenna}_frame]]
        unset_output_delay -clock fwd_clk$antenna $ports
        unset_output_delay -clock fwd_clk$antenna -clock_fall $ports
    }
}

# Clock arrival
# Returns the early and late arrival at a clock pin in one corner, or an
# empty list where the pin sees no edge of the clock.
proc pin_arrival {pin clock corner {edge ^}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    set head "($clock $edge) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Latency of the rising-edge flops of a clock in one corner: least, most
# and their difference, each pin taken midway between its early and late arrival so
# that the derates do not count as skew
proc clock_spread {clock corner} {
    set low ""
    set high ""
    foreach pin [flop_clock_pins $clock] {
        set arrival [pin_arrival $pin $clock $corner]
        if {![llength $arrival]} {
            continue
        }
        set mid [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        if {$low eq "" || $mid < $low} {
            set low $mid
        }
        if {$high eq "" || $mid > $high} {
            set high $mid
        }
    }
    if {$low eq ""} {
        error "clocks: $clock reaches no flop in corner $corner"
    }
    return [list $low $high [expr {$high - $low}]]
}

# Slack by clock
# Worst and total negative slack of each clock's group in one corner. The
# forwarded clocks are left to the one-corner lane report, because with both
# corners loaded their latency mixes the two.
proc clock_slacks {corner delay} {
    set rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[string match fwd_clk* $name]} {
            continue
        }
        set worst [find_timing_paths -path_group $name -corner $corner -path_delay $delay -group_path_count 1]
        if {![llength $worst]} {
            continue
        }
        set total 0.0
        set failing 0
        foreach end [find_timing_paths -path_group $name -corner $corner -path_delay $delay \
                         -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
            set total [expr {$total + [get_property $end slack]}]
            incr failing
        }
        lappend rows [list $name [get_property [lindex $worst 0] slack] $total $failing]
    }
    return $rows
}

# Worst paths by unit
# The unit is the first level of the instance name (u_slot[2], u_dac, ...).
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} [string map {\\ {}} $name] -> unit]} {
        return $unit
    }
    return top
}

proc report_units {file corner delay} {
    set worst {}
    foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 100] {
        set unit [unit_of [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $slack $end]
        }
    }
    set out [open $file w]
    puts $out "# worst [expr {$delay eq "max" ? "setup" : "hold"}] path of each unit at corner $corner (ps), endpoints under 100 ps of slack"
    foreach unit [lsort -dictionary [dict keys $worst]] {
        lassign [dict get $worst $unit] slack end
        puts $out [format "%-14s %8.1f  %s -> %s" $unit $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    close $out
    foreach unit [lsort -dictionary [dict keys $worst]] {
        set end [lindex [dict get $worst $unit] 1]
        with_output_to_variable text {
            report_checks -corner $corner -path_delay $delay -to [get_property $end endpoint] -format full_clock -digits 1
        }
        set out [open $file a]
        puts $out "\n## $unit\n$text"
        close $out
    }
}

# Markers of a router's report, congestion or DRC; a route that leaves
# none writes no file.
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all -line {^\s*violation type} [read $in]]
    close $in
    return $count
}

# Area and utilization
# Cell area leaves out fill and decap; utilization counts cells, taps and
# macros over the core, as the placement check does.
proc design_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isFiller] || [string match DECAP* [$master getName]]} {
            continue
        }
        set used [expr {$used + $area}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    return [list $cells [expr {100.0 * $used / $core_area}]]
}

# Stage report and run table
# figures is a dict of the stage's own numbers (overflow, drc, clock figures)
# that go into the summary beside the slacks.
proc report_stage {stage figures} {
    set out_dir $::env(STAGE_DIR)
    lassign [design_areas] cell_area utilization
    set lines [list "$stage of $::env(DESIGN_TOP)" ""]
    lappend lines [format "%-10s %-7s %10s %12s %8s %10s %12s %8s" clock corner setup_wns setup_tns failing hold_wns hold_tns failing]
    set worst_hold ""
    foreach corner $::library_corners {
        set hold_rows [dict create]
        foreach row [clock_slacks $corner min] {
            lassign $row clock wns
            dict set hold_rows $clock [lrange $row 1 end]
            if {$worst_hold eq "" || $wns < $worst_hold} {
                set worst_hold $wns
            }
        }
        foreach row [clock_slacks $corner max] {
            lassign $row clock wns tns failing
            lassign [expr {[dict exists $hold_rows $clock] ? [dict get $hold_rows $clock] : {0 0 0}}] hold_wns hold_tns hold_failing
            lappend lines [format "%-10s %-7s %10.1f %12.1f %8d %10.1f %12.1f %8d" $clock $corner $wns $tns $failing $hold_wns $hold_tns $hold_failing]
        }
        report_units $out_dir/units_setup_$corner.txt $corner max
        report_units $out_dir/units_hold_$corner.txt $corner min
    }
    lappend lines "" [format "cell area %.1f um2, utilization %.1f%%" $cell_area $utilization]
    dict for {name value} $figures {
        if {$name ne "note"} {
            lappend lines "$name $value"
        }
    }
    set out [open $out_dir/report.txt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]

    # The run table takes core_clk's setup at the slow corner and the worst
    # hold of both corners, without the lanes.
    set core_wns ""
    set core_tns ""
    foreach row [clock_slacks slow max] {
        if {[lindex $row 0] eq "core_clk"} {
            lassign $row clock core_wns core_tns
        }
    }
    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![$master isBlock] && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
            incr instances
        }
    }
    with_output_to_variable text {report_design_area}
    regexp {Design area ([0-9.]+)} $text -> design_area
    append_run [dict create stage $stage cells $instances area_um2 [format %.0f $design_area] \
        utilization_pct [format %.1f $utilization] core_wns_ps [format %.1f $core_wns] core_tns_ps [format %.1f $core_tns] \
        hold_ps [format %.1f $worst_hold] overflow [figure $figures overflow] drc [figure $figures drc] \
        note [figure $figures note]]
}

proc figure {figures name} {
    if {[dict exists $figures $name]} {
        return [dict get $figures $name]
    }
    return -
}

# One row a stage in runs/runs.csv
# The table belongs to all stages, so rows are only appended, column by
# column as its header names them. A column the stage has no figure for
# stays empty.
proc append_run {values} {
    set file $::env(RUNS_TABLE)
    if {![file exists $file]} {
        error "runs: no run table at $file"
    }
    set in [open $file]
    set header [split [gets $in] ,]
    close $in
    dict set values run "[dict get $values stage]-$::env(RUN_NAME)"
    set row {}
    foreach column $header {
        set value [expr {[dict exists $values $column] ? [dict get $values $column] : ""}]
        lappend row [expr {$value eq "-" ? "" : [string map {, { }} $value]}]
    }
    set out [open $file a]
    puts $out [join $row ,]
    close $out
}
