source [file join [file dirname [info script]] .. lib open.tcl]

# scan shift: hold on the chains at both corners, with the tree's own latencies
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
open_stage 4_1_cts.odb
set_dont_use [get_lib_cells $DONT_USE]
set_routing_layers -signal [join $FP_ROUTING_LAYERS -] -clock [join $CTS_LAYERS -]
estimate_parasitics -placement

repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement
estimate_parasitics -placement
check_placement -verbose -report_file_name $reports/check_placement_shift.txt
global_connect

check_constraints
report_stage 4_2_shift
save_stage 4_cts.odb
