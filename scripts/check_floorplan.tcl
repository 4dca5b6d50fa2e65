# Holds a placed felgueiras to its floorplan, pin, scan and layer targets

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/libraries.tcl
read_def $::env(CHECK_DEF)
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name faults} {
    if {[llength $faults]} {
        incr ::failed
        puts "FAIL $name: [join [lrange $faults 0 9] {; }]"
        if {[llength $faults] > 10} {
            puts "     and [expr {[llength $faults] - 10}] more"
        }
    } else {
        incr ::passed
        puts "PASS $name"
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set center_x [expr {($core_lx + $core_ux) / 2.0}]
set center_y [expr {($core_ly + $core_uy) / 2.0}]
# A macro asks for 0.1 um inside the core edge and then moves onto its M4
# track, up to 0.024 um more.
set tolerance 0.15

# Outline
set faults {}
set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
if {abs($ratio - $::env(CORE_ASPECT_RATIO)) > 0.01} {
    lappend faults [format "die is %.3f wide to 1 high" $ratio]
}
verdict outline $faults

# Utilization
# The outline is sized for the synthesized cells with their scan twins; the
# buffers that placement adds may take it up to UTILIZATION_MARGIN points over.
set faults {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
if {$utilization < $target - 1.0 || $utilization > $target + $::env(UTILIZATION_MARGIN)} {
    lappend faults [format "%.1f%% of the core, planned %s%%" $utilization $target]
}
puts [format "     cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" $cell_area $macro_area $core_area $utilization]
verdict utilization $faults

# Threshold voltages
set faults {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
if {$share > $::env(SLVT_MAX_PERCENT)} {
    lappend faults [format "SLVT is %.1f%% of %d cells" $share $cells]
}
puts [format "     SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
verdict thresholds $faults

# Macros
# Banks of a slot face each other across the channel, A mirrored. Slots 0
# and 1 lie against the north edge, 2 and 3 against the south edge, even
# slots west of the centre line and odd slots east of it.
set faults {}
set banks {}
set twiddle ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256"} {
        if {![regexp {gen_slot\\?\[(\d)\\?\]\.u_slot\.u_bank_([ab])\.} [$inst getName] -> slot letter]} {
            lappend faults "no slot in [$inst getName]"
            continue
        }
        dict set banks $slot $letter $inst
    } elseif {$master eq "fakeram_256x64"} {
        set twiddle $inst
    }
}
set slot_count [dict size $banks]
if {$slot_count < 3 || $slot_count > 4} {
    lappend faults "banks of $slot_count slots, planned 3 or 4"
}
lassign [lmap side {getWidth getHeight} {microns [[[ord::get_db] findMaster fakeram7_256x256] $side]}] bank_width bank_height
set tile_width [expr {2 * $bank_width + $::env(SLOT_CHANNEL_WIDTH)}]
set gap_half [expr {$::env(SLOT_COLUMN_GAP) / 2.0}]
set east_column [expr {$center_x + $gap_half + $tile_width}]
dict for {slot pair} $banks {
    if {![dict exists $pair a] || ![dict exists $pair b]} {
        lappend faults "slot $slot lacks a bank"
        continue
    }
    set bank_a [dict get $pair a]
    set bank_b [dict get $pair b]
    lassign [box_um [$bank_a getBBox]] a_lx a_ly a_ux a_uy
    lassign [box_um [$bank_b getBBox]] b_lx b_ly b_ux b_uy
    if {[$bank_a getOrient] ne "MY"} {
        lappend faults "slot $slot bank A is [$bank_a getOrient], planned MY"
    }
    if {[$bank_b getOrient] ne "R0"} {
        lappend faults "slot $slot bank B is [$bank_b getOrient], planned R0"
    }
    if {abs($b_lx - $a_ux - $::env(SLOT_CHANNEL_WIDTH)) > $tolerance || abs($a_ly - $b_ly) > $tolerance} {
        lappend faults [format "slot %d channel runs %.2f to %.2f um" $slot $a_ux $b_lx]
    }
    if {$slot < 2 && $core_uy - $a_uy > $tolerance} {
        lappend faults [format "slot %d is %.2f um below the north edge" $slot [expr {$core_uy - $a_uy}]]
    }
    if {$slot >= 2 && $a_ly - $core_ly > $tolerance} {
        lappend faults [format "slot %d is %.2f um above the south edge" $slot [expr {$a_ly - $core_ly}]]
    }
    set gap_edge [expr {$slot % 2 ? $a_lx - $center_x : $center_x - $b_ux}]
    if {abs($gap_edge - $gap_half) > $tolerance} {
        lappend faults [format "slot %d lies %.2f um from the centre line" $slot $gap_edge]
    }
}

# The twiddle RAM lies near the centre, pins west: mid-height in a band of
# TWIDDLE_BAND_MIN_HEIGHT or more, else top edge on the band in a free
# south-east quadrant, else mid-height in the east column.
set band [expr {$core_uy - $core_ly - 2 * $bank_height}]
if {$twiddle eq ""} {
    lappend faults "no twiddle RAM"
} else {
    lassign [box_um [$twiddle getBBox]] t_lx t_ly t_ux t_uy
    set planned_x [expr {$center_x + $::env(TWIDDLE_EAST_OFFSET)}]
    set planned_top [expr {$center_y + ($t_uy - $t_ly) / 2.0}]
    if {$band < $::env(TWIDDLE_BAND_MIN_HEIGHT)} {
        if {$slot_count == 3} {
            set planned_top [expr {$core_ly + $bank_height}]
        } else {
            set planned_x $east_column
        }
    }
    if {abs($t_lx - $planned_x) > $tolerance || abs($t_uy - $planned_top) > $tolerance || [$twiddle getOrient] ne "R0"} {
        lappend faults [format "twiddle RAM at %.2f %.2f %s, planned x %.2f with its top at %.2f, R0" $t_lx $t_ly [$twiddle getOrient] $planned_x $planned_top]
    }
}
puts [format "     %d slots, band %.1f um" $slot_count $band]
verdict macros $faults

# Keep-outs
# No cell within the row halo of a macro, and none in the gap between the
# tile columns.
set faults {}
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_um [$inst getBBox]] lx ly ux uy
        lappend keepouts [list [$inst getName] [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
    }
}
lappend keepouts [list "north column gap" [expr {$center_x - $gap_half}] [expr {$core_uy - $bank_height}] [expr {$center_x + $gap_half}] $core_uy]
lappend keepouts [list "south column gap" [expr {$center_x - $gap_half}] $core_ly [expr {$center_x + $gap_half}] [expr {$core_ly + $bank_height}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach keepout $keepouts {
        lassign $keepout name k_lx k_ly k_ux k_uy
        if {$lx < $k_ux - 0.001 && $k_lx < $ux - 0.001 && $ly < $k_uy - 0.001 && $k_ly < $uy - 0.001} {
            lappend faults "[$inst getName] in the keep-out of $name"
        }
    }
}
verdict keep-outs $faults

# Clock root
# The scan mux at the root of core_clk sits at the top of the south gap, or
# at the centre of the die, as CLOCK_ROOT_AT says.
set faults {}
if {$::env(CLOCK_ROOT_AT) eq "centre"} {
    set root_y [expr {$center_y - $::env(CLOCK_ROOT_HALF_WIDTH)}]
} else {
    set root_y [expr {$core_ly + $bank_height + $::env(MACRO_ROWS_HALO_Y)}]
}
set roots 0
foreach inst [$block getInsts] {
    if {![string match *u_clocks.u_mux_core.* [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    incr roots
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {abs($lx - $center_x) > $::env(CLOCK_ROOT_HALF_WIDTH) || $ly < $root_y - 0.3 || $ly > $root_y + 1.0} {
        lappend faults [format "%s at %.2f %.2f, planned near %.2f %.2f" [$inst getName] $lx $ly $center_x $root_y]
    }
}
if {!$roots} {
    lappend faults "no cell of u_clocks.u_mux_core"
}
verdict "clock root" $faults

# Register file
# The hclk side of the register file lies at the north end of the east
# column, under its pins.
set faults {}
set register_low [expr {$core_uy - $::env(REGISTER_FILE_HEIGHT)}]
set members 0
foreach inst [$block getInsts] {
    if {![string match *u_regs.u_host.* [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    incr members
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {$lx < $east_column || $ly < $register_low} {
        lappend faults [format "%s at %.1f %.1f" [$inst getName] $lx $ly]
    }
}
if {!$members} {
    lappend faults "no cell of u_regs.u_host"
}
verdict "register file" $faults

# Pin sides
set faults {}
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set band_low [expr {$core_ly + $bank_height}]
set band_high [expr {$core_uy - $bank_height}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    lassign [pin_place $name] x y
    if {[string match sc_* $name]} {
        set ok [expr {abs($x - $die_lx) < 1.0 && $y > $band_low && $y < $band_high}]
        set where "west edge in the middle band"
    } elseif {[string match ahb_* $name] || $name in {hclk hresetn}} {
        set ok [expr {abs($y - $die_uy) < 1.0 && $x > $east_column}]
        set where "north edge over the east column"
    } elseif {[string match dac* $name] || [string match fwd_clk* $name]} {
        set ok [expr {abs($x - $die_ux) < 1.0 && abs($y - $center_y) < 15.0}]
        set where "east edge beside the middle"
    } elseif {$name eq "core_clk"} {
        set ok [expr {abs($y - $die_ly) < 1.0 && abs($x - $center_x) < 2.0}]
        set where "middle of the south edge"
    } else {
        set ok [expr {abs($y - $die_ly) < 1.0 && abs($x - $center_x) < $gap_half}]
        set where "south edge in the column gap"
    }
    if {!$ok} {
        lappend faults [format "%s at %.2f %.2f, planned on the %s" $name $x $y $where]
    }
}
verdict pins $faults

# Scan chains
# Each chain is followed from its scan_in port through buffers and SI pins to
# its scan_out port.
set faults {}
set domain {}
foreach clock {core_clk hclk dac_clk} {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -cells -edge_triggered] {
            dict set domain [get_full_name $cell] [list $clock $edge]
        }
    }
}
set repeaters {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set repeaters [get_name $lib_cell] 1
    }
}
proc next_links {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop [$inst getName]]
            } elseif {[dict exists $::repeaters $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}
set seen {}
set core_lengths {}
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "scan_in\[$index\] drives nothing"
        continue
    }
    set chain {}
    set net [$bterm getNet]
    set end ""
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            lappend faults "chain $index forks or stops after [llength $chain] flops"
            break
        }
        lassign [lindex $links 0] kind name
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {[dict exists $seen $name]} {
            lappend faults "chain $index meets $name a second time"
            break
        }
        dict set seen $name 1
        lappend chain [string map {\\ {}} $name]
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend faults "chain $index ends at '$end'"
        continue
    }
    set clocks {}
    set edges {}
    foreach name $chain {
        if {![dict exists $domain $name]} {
            lappend faults "chain $index: $name has no functional clock"
            continue
        }
        lassign [dict get $domain $name] clock edge
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        lappend edges $edge
    }
    set planned [expr {$index < 6 ? "core_clk" : ($index == 6 ? "hclk" : "dac_clk")}]
    if {$clocks ne [list $planned]} {
        lappend faults "chain $index holds [join $clocks {, }], planned $planned alone"
    }
    if {[lsearch -exact [lrange $edges [lsearch -exact $edges rise] end] fall] >= 0} {
        lappend faults "chain $index has a falling-edge flop behind a rising-edge one"
    }
    if {[string match *stage1_q* [lindex $chain end]]} {
        lappend faults "chain $index ends on the synchronizer stage [lindex $chain end]"
    }
    if {$index < 6} {
        lappend core_lengths [llength $chain]
    }
    puts "     chain $index: [llength $chain] flops"
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
        incr unchained
    }
}
if {$unchained} {
    lappend faults "$unchained scan flops are on no chain"
}
if {[llength $core_lengths] == 6} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest - $shortest > 1 + $longest / 50} {
        lappend faults "core_clk chains run from $shortest to $longest flops"
    }
}
verdict chains $faults

# Routing layers
# Signals stay on M1 to M7, the supply pins are on M9.
set faults {}
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer $::env($setting)]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal} {
        lappend faults "$setting is $::env($setting)"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$supply && [[$box getTechLayer] getName] ne "M9"} {
                lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            } elseif {!$supply && $level > $top_signal} {
                lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                lappend faults "[$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
verdict layers $faults

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
