source [file join [file dirname [info script]] .. lib open.tcl]
set ::clock_tree_built 1
open_stage 5_1_grt.odb
set_routing_layers -signal [join $FP_ROUTING_LAYERS -] -clock [join $CTS_LAYERS -]
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

set route_options [list -output_drc $reports/5_route_drc.rpt -output_maze $reports/5_route_maze.log \
    -droute_end_iter $DRT_END_ITERATION -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# antennas that the detailed routes still break: diodes, then another routing pass
for {set round 0} {$round < $DRT_ANTENNA_ROUNDS} {incr round} {
    if {![check_antennas]} break
    repair_antennas $GRT_ANTENNA_DIODE -iterations 1 -ratio_margin $GRT_ANTENNA_MARGIN
    detailed_placement
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/antenna_route.txt -report_violating_nets
if {![design_is_routed]} {
    error "unrouted nets remain"
}

file delete $reports/5_route.txt
set handle [open $reports/5_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
report_line $reports/5_route.txt "router violations $markers"
save_stage 5_route.odb
