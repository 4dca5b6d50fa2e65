# Utilization of a placed felgueiras and the outline for the RTL freeze

source [file join [file dirname [info script]] read_layout.tcl]
if {![info exists ::env(CHECK_OUT)]} {
    error "CHECK_OUT is not set"
}

set target_pct 54.0
set tolerance_pct 1.0
set aspect 1.3
set margin $::env(CORE_MARGIN)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Areas
# Fill and decap take no part. Taps count with the cells, as they stand in
# rows that the cells would otherwise use.
set cells 0.0
set taps 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set taps [expr {$taps + $area}]
    } else {
        set cells [expr {$cells + $area}]
        incr count
    }
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
}
if {$count == 0 || $macros == 0.0} {
    error "$::env(CHECK_DESIGN) holds $count cells and [format %.0f $macros] um2 of macros"
}
set core_box [$block getCoreArea]
set core [expr {[$core_box dx] * [$core_box dy] / ($dbu * $dbu)}]
set die [$block getDieArea]
set utilization [expr {100.0 * ($cells + $taps + $macros) / $core}]
set ratio [expr {double([$die dx]) / [$die dy]}]

# Outline at the target
# The die keeps the aspect ratio and the core margin of the floorplan, and
# the core is a whole number of sites and rows.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
if {$site eq "NULL"} {
    error "no site $::env(PLACE_SITE) in the libraries"
}
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]
set wanted [expr {($cells + $taps + $macros) / ($target_pct / 100.0)}]

# width = aspect height, and (width - 2 margin)(height - 2 margin) = wanted
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $wanted}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_width [expr {round(($aspect * $height - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set utilization_ok [expr {abs($utilization - $target_pct) <= $tolerance_pct}]
set ratio_ok [expr {abs($ratio - $aspect) <= 0.01 * $aspect}]
set rows [list \
    [list "standard cells (um2)" [format %.1f $cells] "" ""] \
    [list "taps (um2)" [format %.1f $taps] "" ""] \
    [list "macros (um2)" [format %.1f $macros] "" ""] \
    [list "core (um2)" [format %.1f $core] "" ""] \
    [list "utilization (%)" [format %.2f $utilization] [format "%.0f to %.0f" [expr {$target_pct - $tolerance_pct}] [expr {$target_pct + $tolerance_pct}]] [expr {$utilization_ok ? "pass" : "FAIL"}]] \
    [list "die width to height" [format %.3f $ratio] [format "%.3f to %.3f" [expr {0.99 * $aspect}] [expr {1.01 * $aspect}]] [expr {$ratio_ok ? "pass" : "FAIL"}]] \
    [list "die width at target (um)" [format %.3f $die_width] "" ""] \
    [list "die height at target (um)" [format %.3f $die_height] "" ""] \
    [list "die_area_um2 at target" [format %.1f [expr {$die_width * $die_height}]] "" ""] \
    [list "core_area_um2 at target" [format %.1f [expr {$core_width * $core_height}]] "" ""]]

set format "%-26s  %-12s  %-14s  %s"
set rule [format $format [string repeat = 26] [string repeat = 12] [string repeat = 14] ======]
set lines [list $rule [format $format figure value target result] $rule]
foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
}
lappend lines $rule
if {$utilization_ok && $ratio_ok} {
    lappend lines "utilization: the placed design meets its outline targets"
} else {
    lappend lines "utilization: the placed design misses its outline targets"
}
set out [open $::env(CHECK_OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {!$utilization_ok || !$ratio_ok} {
    exit 1
}
