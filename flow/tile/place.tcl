source [file join [file dirname [info script]] .. lib open.tcl]
open_stage 3_1_gpl.odb
set_dont_use [get_lib_cells $DONT_USE]
set_routing_layers -signal [join $FP_ROUTING_LAYERS -]
estimate_parasitics -placement

# a buffer at every port; buffer_ports skips inputs under case analysis, so those get one by hand
buffer_ports -inputs -outputs -buffer_cell $PLACE_PORT_BUFFER
foreach port $PLACE_CASE_PORTS {
    insert_buffer -buffer_cell $PLACE_PORT_BUFFER -net [get_nets $port] -buffer_name ${port}_port_buffer
}

# slew, capacitance and fanout hold in every mode, so the scan controls are released while repair runs
proc repair_rules {} {
    set held {}
    foreach port $::PLACE_CASE_PORTS {
        lappend held $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    }
    unset_case_analysis [get_ports $::PLACE_CASE_PORTS]
    repair_design -slew_margin $::PLACE_SLEW_MARGIN -cap_margin $::PLACE_CAP_MARGIN
    foreach {port value} $held {
        if {$value in {0 1}} {
            set_case_analysis $value [get_ports $port]
        }
    }
}

repair_rules
detailed_placement
estimate_parasitics -placement

# setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN -repair_tns 100
repair_timing -hold -hold_margin $PLACE_HOLD_MARGIN
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# timing repair and legalization can undo a little of the first pass
repair_rules
detailed_placement
estimate_parasitics -placement
check_placement -verbose -report_file_name $reports/check_placement.txt
global_connect

# reports
check_constraints
report_stage place
file delete $reports/power_grid_placed.txt
foreach net {VDD VSS} {
    tee -append -file $reports/power_grid_placed.txt "check_power_grid -net $net"
}
# the picture shows cells and macros only, which keeps it small
set ::env(QT_QPA_PLATFORM) offscreen
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width $PLACE_IMAGE_WIDTH {*}$hidden -display_option {Misc/Instances/Names false} $reports/tvd_tile_placed.png

save_stage 3_2_place.odb
