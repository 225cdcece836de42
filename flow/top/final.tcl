source flow/top/open.tcl
set ::clock_tree_built 1
open_top 5_3_fix.odb
set block [ord::get_db_block]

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

# Parasitic readers take NET:1 for pin 1 of an instance named NET, so the nets that the clock
# balance named after their driving buffers get a name of their own.
foreach net [$block getNets] {
    if {![llength [$net getBTerms]] && [$block findInst [$net getName]] ne "NULL"} {
        puts "net [$net getName] renamed [$net getName]_net"
        $net rename "[$net getName]_net"
    }
}

# database, DEF and netlist before extraction, which drops the router's patches
save_top 6_final.odb
write_def $BUILD_DIR/6_final.def
write_verilog $BUILD_DIR/6_final.v

# parasitics by the kit's nominal extraction rules, with the capacitance scaled for each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD_DIR/6_final.spef
set handle [open $BUILD_DIR/6_final.spef]
set spef [read $handle]
close $handle
dict for {corner scale} $RCX_CAPACITANCE_SCALE {
    set handle [open $BUILD_DIR/6_final_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
    close $handle
}
