source flow/top/open.tcl
source flow/top/parasitics.tcl
set ::clock_tree_built 1
open_top 5_7_setup.odb
set block [ord::get_db_block]

# router markers on the last repair pass's routes
source flow/top/markers.tcl
file delete -force $BUILD_DIR/6_final.odb $BUILD_DIR/6_final.def $BUILD_DIR/6_final.v
check_router_markers 6_final_input

# The fix stages name their cells and nets after the stage (5_3_fix_antenna_0), and no Verilog identifier
# may begin with a digit, so each such name takes a prefix before any netlist is written (R18).
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string is digit [string index [$object getName] 0]]} {
        $object rename "eco_[$object getName]"
    }
}

# plain fill in every gap left after decap, then the supplies of all new cells
set_placement_padding -global -left 0 -right 0
filler_placement $FILL_CELLS
global_connect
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
