source flow/top/open.tcl
set ::clock_tree_built 1
open_top 5_2_route.odb
set block [ord::get_db_block]

# signal nets that the router's markers name
proc marker_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.*)$} $source -> name]} continue
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                error "$report: no net $name"
            }
            if {[$net getSigType] in {POWER GROUND}} continue
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

proc marker_count {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# The router's last passes leave a few dozen markers where clock nets of the decoder crowd the
# spine's middle. Those nets lose their wires and are routed again, and each round also gives
# diodes to the nets that still break an antenna rule.
set report $REPORTS/5_2_route_drc.rpt
set route_options [list -droute_end_iter $DRT_FIX_ITERATION -verbose 1]
file delete $REPORTS/5_3_fix.txt
for {set round 1} {$round <= $DRT_FIX_ROUNDS} {incr round} {
    set nets [marker_nets $report]
    set antenna_nets [check_antennas]
    puts [format "round %d: %d markers on %d signal nets, %d antenna nets" $round [marker_count $report] \
        [llength $nets] $antenna_nets]
    if {![llength $nets] && !$antenna_nets} break
    if {[llength $nets]} {
        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
    }
    if {$antenna_nets} {
        repair_antennas $ANTENNA_CELL -iterations 1 -ratio_margin $GRT_ANTENNA_MARGIN
        global_connect
    }
    set report $REPORTS/5_3_fix_drc_$round.rpt
    detailed_route -output_drc $report {*}$route_options
}

check_antennas -report_file $REPORTS/5_3_antennas.txt -report_violating_nets
if {![design_is_routed]} {
    error "unrouted nets remain"
}
set handle [open $REPORTS/5_3_fix.txt w]
puts $handle [format "router markers %d after %d rounds, antenna nets %d" [marker_count $report] \
    [expr {min($round, $DRT_FIX_ROUNDS)}] [check_antennas]]
close $handle
save_top 5_3_fix.odb
