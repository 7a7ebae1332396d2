source [file join [file dirname [info script]] load.tcl]

set path_count [measure_env MEASURE_PATH_COUNT 10]

# WORST SLACK AND TNS
# Setup and hold over every endpoint of the whole hierarchy, at the one
# corner loaded.
note ""
note [format "%-6s %10s %12s %10s" check "WNS(ns)" "TNS(ns)" "endpoints"]
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        measure_fail "$check slack cannot be read: $worst"
    }
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    note [format "%-6s %10.3f %12.3f %10d" $check $worst $total [llength $ends]]
    if {$worst < 0} {
        miss "$check WNS [fmt $worst] ns, TNS [fmt $total] ns over [llength $ends] endpoints"
    }
    set worst_ends($check) [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_count -endpoint_path_count 1] 0 [expr {$path_count - 1}]]
}

# WORST ENDPOINTS
foreach check {setup hold} {
    note ""
    note "worst $check endpoints"
    note [format "%9s  %-60s %s" "slack(ns)" endpoint startpoint]
    foreach path_end $worst_ends($check) {
        note [format "%9.3f  %-60s %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end endpoint]] \
            [get_full_name [get_property $path_end startpoint]]]
    }
}

measure_finish
