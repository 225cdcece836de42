source flow/top/open.tcl
set ::clock_tree_built 1
open_top 5_1_grt.odb

# detailed route on the global routes, on the layers that open_top sets
detailed_route -output_drc $REPORTS/5_2_route_drc.rpt -droute_end_iter $DRT_END_ITERATION -verbose 1
tee -file $REPORTS/5_2_antennas.txt "check_antennas"
save_top 5_2_route.odb
