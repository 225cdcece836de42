source flow/top/config.tcl
set_thread_count $THREADS
read_db $BUILD_DIR/2_floorplan.odb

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

# a buffer at every port, the scan controls too, which buffer_ports leaves out under case analysis
buffer_ports -inputs -outputs -buffer_cell $PLACE_PORT_BUFFER
foreach port $PLACE_CASE_PORTS {
    insert_buffer -buffer_cell $PLACE_PORT_BUFFER -net [get_nets $port] -buffer_name ${port}_port_buffer
}

# global placement in the spine
set_placement_padding -global -left $PLACE_PADDING -right $PLACE_PADDING
global_placement -density $PLACE_DENSITY -timing_driven -skip_io
write_db $BUILD_DIR/3_1_gpl.odb
