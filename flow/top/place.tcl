source flow/top/open.tcl
set_thread_count $THREADS
read_db $BUILD_DIR/3_1_spares.odb

# corners: kit cells and the tile's views
define_corners {*}$CORNERS
foreach corner $CORNERS {
    read_liberty -corner $corner $CELL_LIB($corner)
    read_liberty -corner $corner [tile_lib $corner]
}
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) $SDC_MODE
}
read_sdc $SDC
source $KIT_RC
set_wire_rc -signal -layer $PLACE_SIGNAL_LAYER
set_wire_rc -clock -layer $PLACE_CLOCK_LAYER
set_dont_use $DONT_USE
set_placement_padding -global -left $PLACE_PADDING -right $PLACE_PADDING

# slew, capacitance, fanout and hold must hold in every mode, so the scan controls stay free here
unset_case_analysis [get_ports $PLACE_CASE_PORTS]

# electrical repair, legal placement, timing repair at both corners
estimate_parasitics -placement
repair_design -slew_margin $PLACE_SLEW_MARGIN -cap_margin $PLACE_CAP_MARGIN
detailed_placement
estimate_parasitics -placement
repair_setup $PLACE_SETUP_MARGIN
repair_timing -hold -hold_margin $PLACE_HOLD_MARGIN
detailed_placement
check_placement -verbose

global_connect
file delete $REPORTS/power_grid_placed.txt
foreach net {VDD VSS} {
    tee -append -file $REPORTS/power_grid_placed.txt "check_power_grid -net $net"
}
write_db $BUILD_DIR/3_2_place.odb
