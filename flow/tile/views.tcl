source $::env(LEVEL_CONFIG)
set corner $::env(VIEW_CORNER)
set out $::env(BUILD_DIR)
set views $out/views
file mkdir $views
set_thread_count $THREADS

# one corner per session, since with several loaded every view gets the slow clock-to-output
read_db $out/6_final.odb
read_liberty $CELL_LIB($corner)
foreach macro $MACROS {
    read_liberty [macro_lib $macro $corner]
}
read_spef $out/6_final_$corner.spef

# The top gives every port its own driver, and write_timing_model would count the SDC's driving cell into
# every arc, so the views are written from a copy of the constraints without set_driving_cell.
set handle [open $SDC]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set view_sdc $views/tvd_tile_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::env(SIGNOFF_MODE) $SDC_MODE
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name tvd_tile_$corner -cell_name $DESIGN $views/tvd_tile_$corner.lib.tmp
file rename -force $views/tvd_tile_$corner.lib.tmp $views/tvd_tile_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/tvd_tile.lef.tmp
    file rename -force $views/tvd_tile.lef.tmp $views/tvd_tile.lef
}
