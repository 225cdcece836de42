source flow/top/open.tcl
set ::clock_tree_built 1
open_top 4_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $ANTENNA_CELL]
set diode_pin [lindex [lmap mterm [$diode getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]

# the row position nearest to a point, so that the legalizer moves the cell little
proc nearest_row {x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
        set distance [expr {abs($y - [$box yMin]) + abs($x - $row_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_x [$box yMin]]
        }
    }
    return [lrange $best 1 2]
}

proc add_diode {name net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
    lassign [nearest_row $x $y] row_x row_y
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus PLACED
    [$inst findITerm $::diode_pin] connect $net
}

# The tile's abstract carries no antenna figures, so the router cannot protect nets across its edge.
# A diode goes beside each tile input and beside each gate that a tile output drives.
set diodes 0
foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock]} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode antenna_[$tile getName]_$diodes $net [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                set box [$load getBBox]
                add_diode antenna_[$tile getName]_$diodes $net [$box xMin] [$box yMin]
                incr diodes
            }
        }
    }
}
detailed_placement
global_connect

# Decap and fill take the free sites that the padding kept, so from here on cells are legalized
# without it.
set_placement_padding -global -left 0 -right 0

# decap in the free rows, thinned evenly to its share of the free row area
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set free_area [expr {$row_area - $cell_area}]
# the odd gaps take plain fill at first, since filler_placement must close every gap
filler_placement -prefix DECAP_ [concat $DECAP_CELLS $FILL_CELLS]
set decaps {}
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] in $DECAP_CELLS} {
        lappend decaps $inst
    } else {
        odb::dbInst_destroy $inst
    }
}
set decaps [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $decaps]
set filled 0.0
foreach inst $decaps {
    set filled [expr {$filled + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
set keep [expr {min(1.0, $DECAP_SHARE / 100.0 * $free_area / $filled)}]
set kept 0.0
set index 0
foreach inst $decaps {
    if {floor(($index + 1) * $keep) > floor($index * $keep)} {
        set kept [expr {$kept + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    } else {
        odb::dbInst_destroy $inst
    }
    incr index
}
global_connect
set handle [open $REPORTS/decap.txt w]
puts $handle [format "diodes at the tile edges: %d %s" $diodes $ANTENNA_CELL]
puts $handle [format "free row area %.0f um2 (rows %.0f um2, cells %.0f um2 before decap)" $free_area $row_area $cell_area]
puts $handle [format "decap %.0f um2, %.2f %% of the free row area, goal %.1f %%" $kept [expr {100.0 * $kept / $free_area}] $DECAP_SHARE]
close $handle

# global route, with less room on the lower layers to keep detailed routing short
foreach {layer adjustment} $GRT_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The margins round the tiles and the far ends of the channel carry no signal, or the router would
# relieve the spine by detours of several millimetres round the tiles. The channel stays open as far
# from the spine as the farthest tile pin on its edges.
set die [$block getDieArea]
set core [$block getCoreArea]
set rows_low [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set rows_high [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channel_west [tcl::mathfunc::min {*}[lmap tile $tiles {expr {[[$tile getBBox] xMin] > [$die xCenter] ? [[$tile getBBox] xMin] : [continue]}}]]
set channel_east [tcl::mathfunc::max {*}[lmap tile $tiles {expr {[[$tile getBBox] xMax] < [$die xCenter] ? [[$tile getBBox] xMax] : [continue]}}]]
lassign [list $channel_east $channel_west] channel_west channel_east
set reach 0
foreach tile $tiles {
    foreach iterm [$tile getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        if {[$box xMax] < $channel_west - 1000 || [$box xMin] > $channel_east + 1000} continue
        set reach [expr {max($reach, $rows_low - [$box yMin], [$box yMax] - $rows_high)}]
    }
}
set open [expr {$reach + round($GRT_CHANNEL_SLACK * $dbu)}]
set closed [list \
    [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
    [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
    [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$core xMin] [expr {$rows_low - $open}]] \
    [list [$die xMin] [expr {$rows_high + $open}] [$core xMin] [$die yMax]] \
    [list $channel_west [$die yMin] $channel_east [expr {$rows_low - $open}]] \
    [list $channel_west [expr {$rows_high + $open}] $channel_east [$die yMax]]]
foreach box $closed {
    set microns [lmap value $box {expr {$value / double($dbu)}}]
    foreach layer [lsort -unique [lmap {layer adjustment} $GRT_ADJUSTMENTS {set layer}]] {
        set_global_routing_region_adjustment $microns -layer $layer -adjustment 1.0
    }
}
puts [format "channel open %.1f um beyond the spine rows" [expr {$open / double($dbu)}]]
global_route -congestion_iterations 50 -congestion_report_file $REPORTS/5_1_congestion.rpt -verbose

# timing repair on the global routes, the changed nets routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $PLACE_SLEW_MARGIN -cap_margin $PLACE_CAP_MARGIN
repair_setup $GRT_SETUP_MARGIN
repair_timing -hold -hold_margin $GRT_HOLD_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $REPORTS/5_1_congestion_repair.rpt

# antenna repair on the global routes
repair_antennas $ANTENNA_CELL -iterations 5 -ratio_margin $GRT_ANTENNA_MARGIN
check_placement -verbose
global_connect
tee -file $REPORTS/5_1_antennas.txt "check_antennas"

# timing on the global routes
estimate_parasitics -global_routing
set handle [open $REPORTS/5_1_grt_timing.txt w]
foreach corner $CORNERS {
    puts $handle [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
close $handle
tee -append -file $REPORTS/5_1_grt_timing.txt "report_checks -path_delay max -group_path_count 10 -format end"
tee -append -file $REPORTS/5_1_grt_timing.txt "report_checks -path_delay max -fields {slew cap fanout} -digits 3"
tee -append -file $REPORTS/5_1_grt_timing.txt "report_checks -path_delay min -digits 3"

save_top 5_1_grt.odb
