source flow/top/open.tcl
open_top 3_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# tile clock pins off the net, so that the tree builder sees only the top's own sinks
set tile_pins [tile_clock_pins]
foreach iterm $tile_pins {
    $iterm disconnect
}

# Top trees for clk and tck, fanout 8 at every level as the kit's Liberty demands. The tool's default
# double-width rule on root nets put 296 of R14's 411 router markers on the gated clocks' roots at the
# die's centre, and the clock plan asks that rule of the tile's trunks only, so the top's nets take none.
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
    -sink_clustering_enable -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -distance_between_buffers $CTS_BUFFER_DISTANCE -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# the roots of the gated trees kept 16 loads (R12)
source flow/lib/clock.tcl
split_wide_clock_nets $CTS_CLUSTER_SIZE $CTS_ROOT_BUFFER
set reach_buffers [reach_far_sinks $CTS_SINK_REACH $CTS_CLUSTER_SIZE $CTS_REACH_BUFFER]
puts "far sinks moved to a near leaf, and buffers on the way to the rest: $reach_buffers"
detailed_placement

# a buffer at each clock port, added after the tree builder, which builds nothing below an existing buffer
foreach port {clk tck} {
    set box [[$block findBTerm $port] getBBox]
    set row_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 2.0}]
    insert_buffer -buffer_cell $CTS_PORT_BUFFER -net [get_nets $port] -buffer_name ${port}_port_buffer \
        -net_name ${port}_root -location [list $row_x [expr {[$box yMin] / double($dbu)}]]
    set port_buffer($port) [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set root_net($port) [[$port_buffer($port) findITerm X] getNet]
}

set ::clock_tree_built 1
read_sdc $SDC
estimate_parasitics -placement

# Clock nets whose slowest pin is over the target at the slow corner: a gate's net gets a buffer beside
# the gate, since the kit's clock gates come in one weak drive strength, and a buffer's net gets one
# halfway to each load over half a reach away, where the tree builder left a long wire between levels.
set gate_buffers 0
set wire_buffers 0
foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"]
    set worst 0.0
    foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $CTS_SLEW_TARGET} continue
    lassign [iterm_centre $driver] driver_x driver_y
    if {![is_buffer_inst [$driver getInst]]} {
        set net_option [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
        insert_buffer -buffer_cell $CTS_REACH_BUFFER {*}$net_option -load_pins $loads -location [list $driver_x $driver_y] \
            -buffer_name clock_drive -net_name clock_drive_net
        incr gate_buffers
        continue
    }
    foreach pin $loads {
        lassign [iterm_centre [sta::sta_to_db_pin $pin]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $CTS_SINK_REACH / 2.0} continue
        insert_buffer -buffer_cell $CTS_REACH_BUFFER -load_pins $pin \
            -location [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]] \
            -buffer_name clock_wire -net_name clock_wire_net
        incr wire_buffers
    }
}
puts "buffers beside clock gates: $gate_buffers, halfway along long clock wires: $wire_buffers"
estimate_parasitics -placement

# tile trunk along the spine to the centre of the four tile pins
set centre_x [mean [lmap iterm $tile_pins {lindex [pin_centre $iterm] 0}]]
set centre_y [mean [lmap iterm $tile_pins {lindex [pin_centre $iterm] 1}]]
set start [$port_buffer(clk) getLocation]
set start_x [expr {[lindex $start 0] / double($dbu)}]
set start_y [expr {[lindex $start 1] / double($dbu)}]
set steps [expr {max(1, int(ceil(($centre_x - $start_x) / $CTS_TRUNK_STEP)))}]
set previous $root_net(clk)
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$start_x + ($centre_x - $start_x) * $step / $steps}]
    set y [expr {$start_y + ($centre_y - $start_y) * $step / $steps}]
    set inst [place_cell $CTS_TRUNK_BUFFER clk_trunk_$step $x $y]
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block clk_trunk_$step]
    $previous setSigType CLOCK
    [$inst findITerm X] connect $previous
}

# R18's trunk end drove the four tile pins over 760 um of wire, 0.22 ns of slew at the slow corner, so
# each pin gets a buffer of its own just outside the tile edge, in the spine
set pin_buffers 0
foreach iterm $tile_pins {
    lassign [pin_centre $iterm] x y
    set tile_box [[$iterm getInst] getBBox]
    if {abs($y - [$tile_box yMax] / double($dbu)) < abs($y - [$tile_box yMin] / double($dbu))} {
        set y [expr {$y + $CTS_PIN_BUFFER_OFFSET}]
    } else {
        set y [expr {$y - $CTS_PIN_BUFFER_OFFSET}]
    }
    incr pin_buffers
    set inst [place_cell $CTS_TRUNK_BUFFER clk_trunk_pin_$pin_buffers $x $y]
    [$inst findITerm A] connect $previous
    set pin_net [odb::dbNet_create $block clk_trunk_pin_$pin_buffers]
    $pin_net setSigType CLOCK
    [$inst findITerm X] connect $pin_net
    $iterm connect $pin_net
}
global_connect
estimate_parasitics -placement

save_top 4_1_tree.odb
