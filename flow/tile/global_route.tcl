source [file join [file dirname [info script]] .. lib open.tcl]
set ::clock_tree_built 1
open_stage 4_cts.odb
set_dont_use [get_lib_cells $DONT_USE]
set_routing_layers -signal [join $FP_ROUTING_LAYERS -] -clock [join $CTS_LAYERS -]

# congestion: Metal2 carries most pin access, so it is derated most
foreach {layer adjustment} $GRT_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $GRT_CONGESTION_ITERATIONS -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_initial

# repair on global-route parasitics; hold keeps a wide margin, since extracted wires come out faster
# than these estimates at the fast corner
repair_design -slew_margin $PLACE_SLEW_MARGIN -cap_margin $PLACE_CAP_MARGIN
repair_timing -setup -setup_margin $GRT_SETUP_MARGIN -repair_tns 100
repair_timing -hold -hold_margin $GRT_HOLD_MARGIN
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# antennas: diodes on the nets that break the ratio on their global routes
repair_antennas $GRT_ANTENNA_DIODE -iterations $GRT_ANTENNA_ITERATIONS -ratio_margin $GRT_ANTENNA_MARGIN
check_placement -verbose -report_file_name $reports/check_placement_grt.txt
check_antennas -report_file $reports/antenna_grt.txt

# decap: at least the floor's share of the free row area, taken before detailed routing
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set free_area [expr {($row_area - $cell_area) / $dbu2}]
set target [expr {$DECAP_SHARE / 100.0 * $free_area}]

# insert_decap places by capacitance, so each cell is given its area as its value and the target is an area
set cells {}
foreach master $DECAP_CELLS {
    set cell [[ord::get_db] findMaster $master]
    lappend cells $master [expr {[$cell getWidth] * double([$cell getHeight]) / $dbu2}]
}
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $DECAP_SUPPLY : 0.0}]
}
analyze_power_grid -net VDD -corner [lindex $CORNERS 0]
insert_decap -target_cap $target -cells $cells -net VDD
global_connect
set decap_area 0.0
set decap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $DECAP_CELLS [$master getName]] >= 0} {
        set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu2}]
        incr decap_count
    }
}
set handle [open $reports/decap.txt w]
puts $handle [format "free row area %.0f um2 (rows %.0f um2, cells %.0f um2)" $free_area [expr {$row_area / $dbu2}] [expr {$cell_area / $dbu2}]]
puts $handle [format "decap cells %d, %.0f um2, %.2f %% of the free row area (floor %.1f %%)" \
    $decap_count $decap_area [expr {100.0 * $decap_area / $free_area}] $DECAP_SHARE_FLOOR]
close $handle
if {$decap_area < $DECAP_SHARE_FLOOR / 100.0 * $free_area} {
    error "decap covers [format %.2f [expr {100.0 * $decap_area / $free_area}]] % of the free row area"
}
check_placement -verbose -report_file_name $reports/check_placement_decap.txt

estimate_parasitics -global_routing
check_constraints
report_stage 5_1_grt
save_stage 5_1_grt.odb
