# ECO stage: one round of repair on the routed database, then incremental routing

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {slow fast}

read_db $::env(ROUTE_DB)
set_dont_use $dont_use_cells
source $flow_dir/rc.tcl
read_constraints_after_tree
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# Parasitics
# Sign-off's own extraction is read corner by corner when it is given for
# this routed database; else the routed wires are extracted here.
proc read_parasitics {} {
    if {$::env(ECO_SPEF_SLOW) ne "" && $::env(ECO_SPEF_FAST) ne ""} {
        read_spef -corner slow $::env(ECO_SPEF_SLOW)
        read_spef -corner fast $::env(ECO_SPEF_FAST)
        return signoff
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
    read_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
    return own
}
set source [read_parasitics]

proc limit_violations {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

proc worst {delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {![string match fwd_clk* [get_property [get_property $end endpoint_clock] name]] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set before [list [worst max] [worst min] [limit_violations]]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d limit violations, %s parasitics" {*}$before $source]

# Nets as they stand
# A net whose pins change or move loses its wires, so that the router draws
# it again; every other net keeps its wires.
proc net_signatures {} {
    set found [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set signatures [net_signatures]

# Repair
# Cells that stand are locked while the new and resized ones are legalized,
# so that routed neighbours stay where they are.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set_lanes_aside
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold ends left over
# The repair can leave a few hold ends (RSZ-0064). Each gets delay cells in
# front of its load pin, or of the port buffer where the end is a port, one
# at a time until it meets the margin. Their new nets are timed without wire
# until the round is extracted, which errs on the safe side for hold.
proc hold_slack {end_pin} {
    set ends [find_timing_paths -to $end_pin -path_delay min -group_path_count 1 -sort_by_slack]
    return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}]
}
set hold_patches 0
foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
                 -slack_max $::env(ECO_HOLD_MARGIN)] {
    if {[string match fwd_clk* [get_property [get_property $end endpoint_clock] name]]} {
        continue
    }
    set end_pin [get_property $end endpoint]
    set load $end_pin
    if {[get_property $end_pin is_port]} {
        set driver [get_pins -of_objects [get_nets -of_objects $end_pin] -filter "direction == output"]
        set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    for {set count 0} {$count < $::env(ECO_HOLD_CELLS) && [hold_slack $end_pin] < $::env(ECO_HOLD_MARGIN)} {incr count} {
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $load -buffer_name eco_hold -net_name eco_hold
        incr hold_patches
    }
}
puts "eco: $hold_patches delay cells on hold ends that the repair left"

foreach inst $locked {
    if {![catch {$inst getName}]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
        continue
    }
    incr touched
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $touched nets changed"
global_route -end_incremental -allow_congestion
read_constraints_after_tree

# Incremental route and fill
file delete $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 0
hook after_detailed_route
set drc [count_markers $out/drc.rpt]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies

# Results
write_db $out/$::env(DESIGN_TOP).odb
write_def $out/$::env(DESIGN_TOP).def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(DESIGN_TOP).spef
read_spef $out/$::env(DESIGN_TOP).spef

set after [list [worst max] [worst min] [limit_violations]]
set summary [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps, limit violations %d to %d, %d nets changed" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2] $touched]
report_stage eco [dict create drc $drc parasitics $source round $summary note "ECO round: $summary"]
