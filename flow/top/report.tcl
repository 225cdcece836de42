source flow/top/config.tcl
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set_thread_count $THREADS
read_db $BUILD_DIR/$stage.odb

# one corner per session, as sign-off times it
read_liberty $CELL_LIB($corner)
read_liberty [tile_lib $corner]
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) $SDC_MODE
}

# from the clock tree on, clocks are propagated, and the final database is timed from its extracted parasitics
set clocks "ideal clocks"
if {![regexp {^[123]_} $stage]} {
    set ::clock_tree_built 1
    set clocks "propagated clocks"
}
read_sdc $SDC
set parasitics "placement parasitics"
if {[info exists ::env(REPORT_EXTRACTED)]} {
    read_spef $BUILD_DIR/${stage}_$corner.spef
    set parasitics "extracted parasitics"
} else {
    source $KIT_RC
    set_wire_rc -signal -layer $PLACE_SIGNAL_LAYER
    set_wire_rc -clock -layer $PLACE_CLOCK_LAYER
    estimate_parasitics -placement
}

set report $REPORTS/${stage}_$::env(SIGNOFF_MODE)_$corner.txt
set handle [open $report w]
puts $handle "$stage, mode $::env(SIGNOFF_MODE), corner $corner, $parasitics, $clocks"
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
    "report_design_area"
} {
    tee -append -file $report $command
}

# spine utilization
set cell_area 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set row_area 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set handle [open $report a]
puts $handle [format "spine: %d cells, %.0f um2, %.1f %% of the rows" $cells [expr {$cell_area / 1e6}] \
    [expr {100.0 * $cell_area / $row_area}]]
close $handle
