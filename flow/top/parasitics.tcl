# Parasitic readers take NET:1 for pin 1 of an instance named NET, so the nets that the clock
# balance named after their driving buffers get a name of their own.
proc rename_instance_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![llength [$net getBTerms]] && [$block findInst [$net getName]] ne "NULL"} {
            puts "net [$net getName] renamed [$net getName]_net"
            $net rename "[$net getName]_net"
        }
    }
}

# parasitics by the kit's nominal extraction rules, with the capacitance scaled for each corner
proc write_corner_spefs {name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::RCX_RULES
    write_spef $::BUILD_DIR/$name.spef
    set handle [open $::BUILD_DIR/$name.spef]
    set spef [read $handle]
    close $handle
    dict for {corner scale} $::RCX_CAPACITANCE_SCALE {
        set handle [open $::BUILD_DIR/${name}_$corner.spef w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        close $handle
    }
}
