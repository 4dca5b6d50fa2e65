# Timing summary by path group

proc report_groups {file delay groups} {
    set out [open $file w]
    puts $out "group\tworst_ps\ttotal_ps\tfailing\tendpoints"
    foreach group $groups {
        set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $ends]} {
            continue
        }
        set worst ""
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $out [format "%s\t%.1f\t%.1f\t%d\t%d" $group $worst $total $failing [llength $ends]]
    }
    close $out
}
