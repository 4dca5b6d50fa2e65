# Threshold voltage mix of the standard cells

source [file join [file dirname [info script]] read_layout.tcl]
if {![info exists ::env(CHECK_OUT)]} {
    error "CHECK_OUT is not set"
}

set slvt_limit_pct 25.0

# Count
# Taps, fill and decap carry no logic and are left out, as are the macros.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set names {SL SLVT L LVT R RVT SRAM SRAM}
foreach {suffix flavour} $names {
    set count($flavour) 0
    set area($flavour) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
        [string match DECAP* $name] || [string match TAPCELL* $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
        error "no threshold voltage in the name of $name ([$inst getName])"
    }
    set flavour [dict get $names $suffix]
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set total 0
set total_area 0.0
foreach flavour {SLVT LVT RVT SRAM} {
    incr total $count($flavour)
    set total_area [expr {$total_area + $area($flavour)}]
}
if {$total == 0} {
    error "$::env(CHECK_DESIGN) holds no standard cells"
}

set slvt_pct [expr {100.0 * $count(SLVT) / $total}]
set format "%-6s  %8s  %9s  %11s  %9s  %-6s  %s"
set rule [format $format ====== ======== ========= =========== ========= ====== ======]
set lines [list $rule [string trimright [format $format Vt cells "share (%)" "area (um2)" "share (%)" limit result]] $rule]
foreach flavour {SLVT LVT RVT SRAM} {
    set limit ""
    set result ""
    set share [expr {100.0 * $count($flavour) / $total}]
    if {$flavour eq "SLVT"} {
        set limit [format "<= %.0f" $slvt_limit_pct]
        set result [expr {$share <= $slvt_limit_pct ? "pass" : "FAIL"}]
    }
    lappend lines [string trimright [format $format $flavour $count($flavour) [format %.1f $share] \
        [format %.1f $area($flavour)] [format %.1f [expr {100.0 * $area($flavour) / $total_area}]] $limit $result]]
}
lappend lines [string trimright [format $format all $total 100.0 [format %.1f $total_area] 100.0 "" ""]] $rule
if {$slvt_pct > $slvt_limit_pct} {
    lappend lines [format "vt: SLVT is %.1f%% of the cells, over the %.0f%% allowed" $slvt_pct $slvt_limit_pct]
} else {
    lappend lines [format "vt: SLVT is %.1f%% of the cells" $slvt_pct]
}
set out [open $::env(CHECK_OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$slvt_pct > $slvt_limit_pct} {
    exit 1
}
