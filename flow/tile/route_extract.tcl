source [file join [file dirname [info script]] .. lib open.tcl]
read_db $out/5_route.odb

# in a session of its own, since extraction drops the router's patches from the database
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $RCX_RULES
write_spef $out/5_route.spef
set handle [open $out/5_route.spef]
set spef [read $handle]
close $handle
dict for {corner scale} $RCX_CAPACITANCE_SCALE {
    set handle [open $out/5_route_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
    close $handle
}
