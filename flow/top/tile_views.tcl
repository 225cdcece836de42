source flow/top/config.tcl
set corner $::env(VIEW_CORNER)
set tile_odb $::env(TILE_ODB)
set_thread_count $THREADS
file mkdir $TILE_VIEWS $BUILD_DIR/tile_views

read_db $tile_odb

# one corner per session, since a session with several gives every view the slow clock-to-output
read_liberty $CELL_LIB($corner)
foreach macro $SYNTH_MACROS {
    read_liberty [macro_lib $macro $corner]
}

# tile constraints without input drivers
# write_timing_model counts a port's driving cell into every arc, and the top applies its own
# drivers, so set_driving_cell is dropped from the copy that the views are written from.
set handle [open $::env(TILE_SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set view_sdc $BUILD_DIR/tile_views/tvd_tile_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle

# from the clock tree stage on, the tile's own tree is timed
if {[regexp {/[4-6]_[^/]*\.odb$} $tile_odb]} {
    set ::clock_tree_built 1
}
read_sdc $view_sdc

# wires are estimated only once the cells are placed
set cells 0
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
        incr placed [$inst isPlaced]
    }
}
if {$placed == $cells} {
    set_wire_rc -signal -layer $PLACE_SIGNAL_LAYER
    set_wire_rc -clock -layer $PLACE_CLOCK_LAYER
    estimate_parasitics -placement
}

write_timing_model -library_name tvd_tile_$corner -cell_name $TILE $TILE_VIEWS/tvd_tile_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $TILE_LEF
}
puts "tile views: $tile_odb at $corner, $placed of $cells cells placed"
