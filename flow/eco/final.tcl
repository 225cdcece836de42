source flow/top/open.tcl
source flow/top/parasitics.tcl
set ::clock_tree_built 1
set BUILD_DIR $::env(ECO_TOP_BUILD)
set REPORTS $BUILD_DIR/reports
open_top 6_1_route.odb
# an ECO's own constraints, read after the base SDC, where it has any
foreach sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : ""}] { read_sdc $sdc }
set block [ord::get_db_block]

# router markers on the ECO's routes
source flow/top/markers.tcl
file delete -force $BUILD_DIR/6_final.odb $BUILD_DIR/6_final.def $BUILD_DIR/6_final.v
check_router_markers 6_final_input

# no cell is placed, so fill and supplies stay as the base's
check_placement -verbose
file delete $REPORTS/power_grid_final.txt
foreach net {VDD VSS} {
    tee -append -file $REPORTS/power_grid_final.txt "check_power_grid -net $net"
}
tee -file $REPORTS/6_antennas.txt "check_antennas"

# database, DEF and netlist before extraction, which drops the router's patches
save_top 6_final.odb
write_def $BUILD_DIR/6_final.def
write_verilog $BUILD_DIR/6_final.v

# parasitics, after the database is saved
write_corner_spefs 6_final
