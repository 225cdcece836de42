source flow/top/open.tcl

# hold of the shift paths, in the mode that times them
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
open_top 4_2_cts.odb
estimate_parasitics -placement
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement
check_placement -verbose
global_connect
save_top 4_cts.odb
