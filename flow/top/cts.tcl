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
# The tree builder lays out its tree on the placement estimate's clock layer, which spreads the nodes
# as the sinks lie (R25); the slew repair below reads the clock wires as extracted (CTS_CLOCK_WIRE_RC).
source flow/top/cts_rc.tcl
cts_wire_rc
estimate_parasitics -placement
source flow/top/clock_split.tcl

# a clock net's place in its tree: the net at the tree's head (a gate's output or a port's) and the
# number of buffers from there
proc tree_level {net} {
    set level 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer_inst [$driver getInst]]} {
            return [list [$net getName] $level]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr level
    }
}

# Loads that the tree builder hung far from their driver move to the nearest driver at the same level of
# the same tree, where that one is at most half as far, so that they keep their number of levels (R25
# hung the leaf buffer clkbuf_leaf_19 of u_weight.stage_4_clk 1,250 um from its level-3 buffer, with
# two level-3 buffers of the same tree about 220 um from it, and the halfway buffer on that wire made
# its registers the tree's latest). A net keeps at least one load, and takes none past the fanout limit
# of the kit's Liberty (R28 without that bound: 15 clock drivers at fanout 9 to 11 against 8).
proc reassign_far_loads {reach fanout} {
    set drivers {}
    foreach net [clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer_inst [$driver getInst]]} continue
        dict lappend drivers [tree_level $net] [list $net {*}[iterm_centre $driver]]
    }
    set moved 0
    foreach key [dict keys $drivers] {
        set group [dict get $drivers $key]
        if {[llength $group] < 2} continue
        foreach entry $group {
            lassign $entry net driver_x driver_y
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [iterm_centre $iterm] x y
                set here [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$here <= $reach} continue
                set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]
                if {$loads < 2} continue
                set best $here
                set target ""
                foreach other $group {
                    lassign $other other_net other_x other_y
                    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                    set taken [llength [lmap load [$other_net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
                    if {$distance < $best && $taken < $fanout} {
                        set best $distance
                        set target $other_net
                    }
                }
                if {$target ne "" && $best <= $here / 2.0} {
                    $iterm disconnect
                    $iterm connect $target
                    incr moved
                }
            }
        }
    }
    return $moved
}
puts "far clock loads moved to a nearer driver at their level: [reassign_far_loads [expr {$CTS_SINK_REACH / 2.0}] $CTS_CLUSTER_SIZE]"
estimate_parasitics -placement

# Clock nets whose slowest pin is over the target at the slow corner, in rounds on fresh estimates until
# none is. A gate's net gets a buffer beside the gate, since the kit's clock gates come in one weak drive
# strength. A buffer's net of three or more loads is split in two by location onto a copy of its buffer,
# and so is every other net of three or more loads at the same level of the same tree, so that all
# sinks keep their number of levels and the branches' delays move together (R24's halfway buffers on
# some loads of a net raised the skew over both levels to 0.953 ns). A buffer's net of one or two loads
# gets a buffer halfway to each load over half a reach away.
set gate_buffers 0
set wire_buffers 0
set clones 0
for {set round 1} {$round <= $CTS_SLEW_ROUNDS} {incr round} {
    set over {}
    set levels {}
    set split_levels {}
    set wide {}
    foreach net [clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"]
        set level [tree_level $net]
        dict lappend levels $level [list $net $driver $loads]
        set worst 0.0
        foreach pin $loads {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {[is_buffer_inst [$driver getInst]] && [llength $loads] > $CTS_CLUSTER_SIZE} {
            # over the fanout limit, from copies split off below it: split too
            lappend wide [list $net $driver $loads]
        }
        if {$worst <= $CTS_SLEW_TARGET} continue
        lappend over [list $net $driver $loads $worst]
        if {[is_buffer_inst [$driver getInst]] && [llength $loads] >= 3} {
            dict set split_levels $level 1
        }
    }
    puts [format "slew round %d: %d clock nets over %.3f ns, %d over fanout %d" $round [llength $over] \
        $CTS_SLEW_TARGET [llength $wide] $CTS_CLUSTER_SIZE]
    if {![llength $over] && ![llength $wide]} break
    if {$round == $CTS_SLEW_ROUNDS} {
        foreach item $over {
            lassign $item net driver loads worst
            puts [format "  left over: %s %.3f ns, %d loads" [$net getName] $worst [llength $loads]]
        }
        break
    }
    foreach level [dict keys $split_levels] {
        foreach item [dict get $levels $level] {
            lassign $item net driver loads
            if {[llength $loads] >= 3} {
                clone_split $driver [lmap pin $loads {sta::sta_to_db_pin $pin}]
                incr clones
            }
        }
    }
    foreach item $wide {
        lassign $item net driver loads
        if {![dict exists $split_levels [tree_level $net]]} {
            clone_split $driver [lmap pin $loads {sta::sta_to_db_pin $pin}]
            incr clones
        }
    }
    foreach item $over {
        lassign $item net driver
        # the net's loads as they are now, with any copies split off below it this round
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [iterm_centre $driver] driver_x driver_y
        if {![is_buffer_inst [$driver getInst]]} {
            odb_buffer $CTS_REACH_BUFFER clock_drive $loads $driver_x $driver_y
            incr gate_buffers
            continue
        }
        if {[llength $loads] >= 3} continue
        foreach iterm $loads {
            lassign [iterm_centre $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $CTS_SINK_REACH / 2.0} continue
            odb_buffer $CTS_REACH_BUFFER clock_wire [list $iterm] \
                [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]
            incr wire_buffers
        }
    }
    estimate_parasitics -placement
}
puts "buffers beside clock gates: $gate_buffers, buffers split by location: $clones, halfway along long clock wires: $wire_buffers"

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
