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

# Room for the clock trees at the spine's middle, where the clock gates of the configuration, the weight
# unit and the halo network stand beside the trunk's end: in R22 the tree's buffers took the cells'
# area in 40 um windows there from 52-86% after placement to 85-103%, and the router's last markers
# stayed in them. Hard blockages in stripes keep that share of the rows free during global placement
# only, and leave before the database is written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows_low [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set rows_high [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set centre [[$block getDieArea] xCenter]
lassign $PLACE_RESERVE_STRIPE stripe pitch
set reserve {}
for {set x [expr {$centre - round($PLACE_RESERVE_HALF_WIDTH * $dbu)}]} \
    {$x + round($stripe * $dbu) <= $centre + round($PLACE_RESERVE_HALF_WIDTH * $dbu)} {incr x [expr {round($pitch * $dbu)}]} {
    lappend reserve [odb::dbBlockage_create $block $x $rows_low [expr {$x + round($stripe * $dbu)}] $rows_high]
}
puts [format "%d stripes of %.1f um every %.1f um kept free within %.1f um of the die's centre" \
    [llength $reserve] $stripe $pitch $PLACE_RESERVE_HALF_WIDTH]

# global placement in the spine
set_placement_padding -global -left $PLACE_PADDING -right $PLACE_PADDING
global_placement -density $PLACE_DENSITY -max_phi_coef $PLACE_MAX_PHI_COEF -timing_driven -skip_io
foreach blockage $reserve {
    odb::dbBlockage_destroy $blockage
}
write_db $BUILD_DIR/3_1_gpl.odb
