source flow/top/config.tcl
set BUILD_DIR $::env(ECO_TOP_BUILD)
set REPORTS $BUILD_DIR/reports
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set_thread_count $THREADS
read_db $BUILD_DIR/$stage.odb

# one corner per session, as sign-off times it
read_liberty $CELL_LIB($corner)
read_liberty [tile_lib $corner]
set ::clock_tree_built 1
read_sdc $SDC
foreach sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : ""}] { read_sdc $sdc }
read_spef $BUILD_DIR/${stage}_$corner.spef

set report $REPORTS/${stage}_$::env(SIGNOFF_MODE)_$corner.txt
set handle [open $report w]
puts $handle "$stage, mode $::env(SIGNOFF_MODE), corner $corner, extracted parasitics, propagated clocks"
close $handle
foreach command {
    "report_worst_slack -max"
    "report_tns -max"
    "report_worst_slack -min"
    "report_tns -min"
    "report_checks -path_delay max -group_path_count 20 -format end"
    "report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3"
    "report_checks -path_delay min -group_path_count 10 -format end"
    "report_checks -path_delay min -digits 3"
    "report_check_types -max_slew -max_capacitance -max_fanout -violators"
} {
    tee -append -file $report $command
}

# the paths through the ECO's cells
set handle [open $BUILD_DIR/reports/spare_functions.txt]
set cells [lmap line [split [string trim [read $handle]] \n] {lindex $line 0}]
close $handle
foreach cell $cells {
    foreach pin [get_pins -quiet $cell/*] {
        if {[get_property $pin direction] ne "output"} continue
        tee -append -file $report "report_checks -through $pin -path_delay max -format end"
        tee -append -file $report "report_checks -through $pin -path_delay min -format end"
    }
}
