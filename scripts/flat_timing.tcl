source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# slack over the whole hierarchy, in ns
foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts [format "FLAT slack %s %.4f %.4f" $side [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}

foreach side {max min} {
    report_checks -path_delay $side -group_path_count 3 -format end -digits 3
}
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
