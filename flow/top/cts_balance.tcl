source flow/top/open.tcl
set ::clock_tree_built 1
open_top 4_1_tree.odb
source flow/top/cts_rc.tcl
cts_wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# clock gates and heads of ungated subtrees, each the root of one branch of the top's clk tree
proc is_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc gated {net} {
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_gate $inst] || ([is_repeater $inst] && [gated [output_net $inst]])} {
            return 1
        }
    }
    return 0
}

proc registers_below {iterm} {
    set inst [$iterm getInst]
    if {![is_gate $inst] && ![is_repeater $inst]} {
        return [list [pin_name $iterm]]
    }
    set found {}
    foreach load [loads [output_net $inst]] {
        lappend found {*}[registers_below $load]
    }
    return $found
}

proc branches {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [gated [output_net $inst]]} {
            lappend found {*}[branches [output_net $inst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc branch_arrival {sinks} {
    return [mean [lmap pin $sinks {clock_arrival $pin}]]
}

# delay cells ahead of a branch root, the largest first, each kept only while the branch stays under the target
proc pad_branch {iterms sinks target {above ""}} {
    if {$above eq ""} {
        set above $::CTS_BALANCE_TOLERANCE
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set first [lindex $iterms 0]
    set pins [lmap iterm $iterms {get_pins [pin_name $iterm]}]
    set location [lmap value [[$first getInst] getLocation] {expr {$value / double($dbu)}}]
    set count 0
    foreach cell $::CTS_PAD_CELLS {
        while {$target - [branch_arrival $sinks] > $::CTS_BALANCE_TOLERANCE} {
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -buffer_name clk_balance -net_name clk_balance -location $location
            if {[branch_arrival $sinks] > $target + $above} {
                # too far: the loads go back on the net ahead of the delay cell
                set output [$first getNet]
                set pad [[lindex [lmap driver [$output getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}] 0] getInst]
                set input [[$pad findITerm A] getNet]
                foreach iterm $iterms {
                    $iterm disconnect
                }
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $output
                foreach iterm $iterms {
                    $iterm connect $input
                }
                estimate_parasitics -placement
                break
            }
            incr count
        }
    }
    return $count
}

# clock roots: the port buffers and the tile trunk
set tile_pins [tile_clock_pins]
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root [output_net $root_buffer]
set trunk_end [[[lindex $tile_pins 0] getNet] getITerms]
set trunk_end [[lindex [lmap iterm $trunk_end {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
# the tile pins have a buffer each, so delay cells go one level up, ahead of all four
if {[string match clk_trunk_pin_* [$trunk_end getName]]} {
    set trunk_end [[[[$trunk_end findITerm A] getNet] getFirstOutput] getInst]
}

# the tile's clock-to-register latency that its view gives
lassign [tile_clock_latency slow] tile_min tile_max
set tile_source "the slow timing view"
if {$tile_min <= 0.0 || $tile_max > $CTS_TILE_LATENCY_LIMIT} {
    # a view from a database without a tree is timed with an ideal clock inside the tile
    set tile_source "none, since the view gives $tile_min to $tile_max ns and so comes from a database without a tree"
    set tile_min 0.0
    set tile_max 0.0
}
set tile_latency [expr {($tile_min + $tile_max) / 2.0}]
set tile_sinks [lmap iterm $tile_pins {pin_name $iterm}]

# branches brought up to the latest, where the tree builder left them more than a tolerance apart
set roots [branches $root]
set sinks {}
set latest 0.0
foreach iterm $roots {
    set below [registers_below $iterm]
    dict set sinks [pin_name $iterm] $below
    if {[llength $below]} {
        set latest [expr {max($latest, [branch_arrival $below])}]
    }
}
set branch_pads 0
foreach iterm $roots {
    set below [dict get $sinks [pin_name $iterm]]
    if {[llength $below] && [branch_arrival $below] < $latest - $CTS_BRANCH_TOLERANCE} {
        incr branch_pads [pad_branch [list $iterm] $below $latest]
    }
}
set registers [lsort [register_clock_pins clk]]

# the whole top tree waits for the tile pins plus the tile latency, by delay cells at its root
set target [expr {max($latest, [branch_arrival $tile_sinks] + $tile_latency)}]
set top_loads [loads $root]
set root_pads [pad_branch $top_loads $registers $target]
set target [branch_arrival $registers]

# the tile pins follow, within their budget, where the top's registers are later than the tile allows for
set tile_goal [expr {min($target - $tile_latency, $CTS_TILE_PIN_LIMIT - $CTS_BALANCE_TOLERANCE)}]
set trunk_pads [pad_branch [list [$trunk_end findITerm A]] $tile_sinks $tile_goal 0.0]
estimate_parasitics -placement
save_top 4_1_balanced.odb

# electrical and timing repair with the tree, at both corners; the tree's cells take their sites first
# and stay there until the shift mode's repair is legalized (flow/top/cts_shift.tcl)
read_sdc $SDC
unset_case_analysis [get_ports $PLACE_CASE_PORTS]
source flow/lib/clock.tcl
source flow/top/clock_hold.tcl
hold_clock_cells
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $PLACE_SLEW_MARGIN -cap_margin $PLACE_CAP_MARGIN
repair_setup $CTS_SETUP_MARGIN
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement

# a second round on the legal placement, since legalizing spreads the repair's stacked buffers apart
estimate_parasitics -placement
repair_setup $CTS_SETUP_MARGIN
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement
check_placement -verbose
global_connect

# clock report
set report $REPORTS/clock_tree.txt
set handle [open $report w]
puts $handle "clock tree at 4_2_cts, slow corner, placement parasitics, late rising arrivals with derates"
puts $handle [format "tile clock-to-register latency %.3f ns (min %.3f, max %.3f), from %s" \
    $tile_latency $tile_min $tile_max $tile_source]
set pin_arrivals {}
foreach iterm $tile_pins {
    lappend pin_arrivals [clock_arrival [pin_name $iterm]]
    puts $handle [format "tile pin %-16s %.3f ns" [pin_name $iterm] [lindex $pin_arrivals end]]
}
puts $handle [format "tile pins %.3f to %.3f ns, matched within %.3f ns, limit %.2f ns" \
    [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] \
    [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}] $CTS_TILE_PIN_LIMIT]
puts $handle [format "clk registers balanced to %.3f ns over %d branches: %d delay cells on branches, %d at the root, %d on the tile trunk" \
    $target [llength $roots] $branch_pads $root_pads $trunk_pads]
foreach clock {clk tck} {
    set arrivals [lmap pin [register_clock_pins $clock] {clock_arrival $pin}]
    set arrivals [lmap value $arrivals {expr {$value < 0.5 * [get_property [get_clocks $clock] period] ? $value : [continue]}}]
    puts $handle [format "%s rising-edge registers %d, %.3f to %.3f ns, mean %.3f ns" $clock [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}
close $handle

save_top 4_2_cts.odb
