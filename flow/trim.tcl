# Lane trim: one round of centring each antenna's window at FF by the length
# of its forwarded clock's wire, on the routed database

set flow_dir [file dirname [info script]]
source $flow_dir/backend.tcl
read_corner_libraries {fast}

read_db $::env(TRIM_IN_DB)
source $flow_dir/rc.tcl
read_constraints_after_tree
read_spef $::env(TRIM_SPEF)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set round $::env(TRIM_ROUND)

# Window at FF
# Moving a forwarded clock later by d adds d to its lanes' setup slack and
# takes d from their hold slack, so the window is centred when the worst of
# each is the same. offset is how much later the clock must come.
if {[file exists $out/trim_lengths.txt]} {
    set in [open $out/trim_lengths.txt]
    set ::env(FORWARDED_CLOCK_WIRE) [string trim [read $in]]
    close $in
}
set lengths [forwarded_wire_lengths]
set history {}
if {[file exists $out/trim_history.txt]} {
    set in [open $out/trim_history.txt]
    set history [split [string trim [read $in]] \n]
    close $in
}
set centred 1
set next_lengths {}
set lines {}
foreach antenna {0 1} drawn $lengths {
    lassign [lane_window $antenna] setup hold
    set offset [expr {($hold - $setup) / 2.0}]
    lappend lines [format "%d %d %.2f %.2f %.2f %.2f" $round $antenna $drawn $setup $hold $offset]

    # The clock moves by the wire's delay, which grows faster than its
    # length. The first round takes TRIM_SENSITIVITY ps per um, later ones
    # the slope between this round and the last.
    set sensitivity $::env(TRIM_SENSITIVITY)
    foreach line [lreverse $history] {
        lassign $line last_round last_antenna last_drawn last_setup last_hold last_offset
        if {$last_antenna == $antenna && abs($drawn - $last_drawn) > 0.2} {
            set slope [expr {($last_offset - $offset) / ($drawn - $last_drawn)}]
            if {$slope > 0.05 && $slope < 2.0} {
                set sensitivity $slope
            }
            break
        }
    }
    set step [expr {$offset / $sensitivity}]
    set step [expr {max(-$::env(TRIM_MAX_STEP), min($::env(TRIM_MAX_STEP), $step))}]
    lappend next_lengths [format %.2f [expr {$drawn + $step}]]
    if {abs($offset) > $::env(TRIM_TOLERANCE)} {
        set centred 0
    }
}
set file [open $out/trim_history.txt a]
puts $file [join $lines \n]
close $file
puts [join [concat [list "round antenna wire_um setup_ps hold_ps offset_ps"] $lines] \n]

if {$centred} {
    set file [open $out/centred.txt w]
    puts $file [join $lengths " "]
    close $file
    set windows [lmap line $lines {lassign $line r antenna drawn setup hold; format "fwd_clk\[%d\] %.2f um, setup %.1f ps, hold %.1f ps" $antenna $drawn $setup $hold}]
    append_run [dict create stage trim note "lanes centred at FF in round $round: [join $windows {; }]"]
    exit
}

# Route the two nets again
# Only their wires are taken off, so that every other net keeps its
# routing, and each is drawn out to its new length.
set ::env(FORWARDED_CLOCK_WIRE) $next_lengths
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
hook converter_routing {*}[converter_nets]
global_route -start_incremental
foreach name [lindex [converter_nets] 1] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
file delete $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 0
hook after_detailed_route
set drc [count_markers $out/drc.rpt]
if {$drc > 0} {
    error "trim: $drc routing violations after round $round (drc.rpt)"
}
puts "trim: forwarded clock wire [join [forwarded_wire_lengths] { and }] um for [join $next_lengths { and }] um"
set file [open $out/trim_lengths.txt w]
puts $file $next_lengths
close $file
write_db $::env(TRIM_OUT_DB)
write_def [file rootname $::env(TRIM_OUT_DB)].def
