source [file join [file dirname [info script]] .. lib open.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
set ::clock_tree_built 1
open_stage 5_3_fix.odb

# fill cells: plain ones only, since the kit's decap cells beside routed wires can break M1.b
filler_placement $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $reports/check_placement_final.txt

# the database and its views are written before extraction, which drops the router's patches
save_stage 6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# parasitics with the kit's rules, scaled for each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $RCX_RULES
write_spef $out/6_final.spef
set handle [open $out/6_final.spef]
set spef [read $handle]
close $handle
dict for {corner scale} $RCX_CAPACITANCE_SCALE {
    set handle [open $out/6_final_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
    close $handle
}
foreach corner $CORNERS {
    read_spef -corner $corner $out/6_final_$corner.spef
}

check_constraints
report_stage 6_final
set file $reports/6_final.txt
report_line $file "\nclock tree, extracted"
foreach corner $CORNERS {
    report_clock_insertion $file $corner
}
lassign [early_captures [lindex $CORNERS 0]] early worst
report_line $file [format "capture registers clocked before their macro: %d, least margin %.3f ns" [llength $early] $worst]
tee -quiet -append -file $file "check_antennas"

# picture of the routed tile, upper layers only, which keeps it small
set ::env(QT_QPA_PLATFORM) offscreen
set hidden {}
foreach layer $FINAL_IMAGE_HIDDEN {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $FINAL_IMAGE_WIDTH {*}$hidden -display_option {Misc/Instances/Names false} $reports/tvd_tile_routed.png
