# Parasitics of the routed DEF as sign-off extracts them: the kit's LEFs,
# its via resistances on the cut layers and its extraction rules

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance; the platform's values
# for estimates are in kilohm.
set in [open $platform/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $in]]
close $in
if {![llength $cuts]} {
    error "extract: no via resistance in $platform/setRC.tcl"
}
foreach {line layer resistance} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
