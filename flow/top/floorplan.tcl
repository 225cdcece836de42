source flow/top/config.tcl
set_thread_count $THREADS

read_lef $TECH_LEF
read_lef $CELL_LEF
read_lef $TILE_LEF
read_liberty $CELL_LIB(slow)
read_liberty [tile_lib slow]
read_verilog $BUILD_DIR/1_synth.v
link_design $DESIGN

# one tie cell per load, and no mapper buffers, since repair buffers the nets by their placement
repair_tie_fanout [lindex $TIE_LO 0]/[lindex $TIE_LO 1]
repair_tie_fanout [lindex $TIE_HI 0]/[lindex $TIE_HI 1]
remove_buffers

# supply nets
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}

write_db $BUILD_DIR/2_1_link.odb
