source flow/top/open.tcl

# the shift mode's own paths: rst_n to every flop through the scan_mode bypass, and hold of the chains
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
open_top 4_2_cts.odb
source flow/top/cts_rc.tcl
cts_wire_rc
estimate_parasitics -placement
repair_timing -setup -setup_margin $CTS_SHIFT_SETUP_MARGIN
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement
source flow/lib/clock.tcl
source flow/top/clock_hold.tcl
release_clock_cells [clock_cells]
check_placement -verbose
global_connect
save_top 4_cts.odb
