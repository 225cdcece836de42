source [file join [file dirname [info script]] .. lib open.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
open_stage 3_3_spares.odb
set_dont_use [get_lib_cells $DONT_USE]
set_routing_layers -signal [join $FP_ROUTING_LAYERS -] -clock [join $CTS_LAYERS -]
estimate_parasitics -placement

# placement's repair buffered the clock port, and the tree builder would keep that buffer as its root
set block [ord::get_db_block]
set port_buffers {}
foreach iterm [[[$block findBTerm $CLOCK_PORT] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
        lappend port_buffers [$inst getName]
    }
}
if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
}

# tree
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -tree_buf $CTS_TREE_BUFFER \
    -sink_clustering_buffer $CTS_SINK_BUFFER \
    -sink_clustering_enable -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -macro_clustering_size $CTS_MACRO_CLUSTER_SIZE -macro_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -distance_between_buffers $CTS_BUFFER_DISTANCE -repair_clock_nets -apply_ndr none -dont_use_dummy_load

split_wide_clock_nets $CTS_CLUSTER_SIZE $CTS_ROOT_BUFFER
set reach_buffers [reach_far_sinks $CTS_SINK_REACH $CTS_CLUSTER_SIZE $CTS_REACH_BUFFER]
detailed_placement

# trunks: double width and spacing on the clock nets that drive no sink
create_ndr -name clock_trunk -width *2 -spacing *2
set sinks {}
foreach pin [clock_sinks] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
}
set trunks 0
foreach net [sta::find_all_clk_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[dict exists $sinks $iterm]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunks
    }
}
puts "clock trunks with the wide rule: $trunks"

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# skew trim ahead of repair: no capture register is clocked before its macro, and no sink far ahead of the rest
set advanced [advance_macros slow $CTS_MACRO_LAG 4]
lappend advanced {*}[advance_late_sinks slow $CTS_LATE_WINDOW 3]
set padded [delay_early_sinks slow $CTS_EARLY_WINDOW $CTS_PAD_BUFFER 2]
set skew_buffers [delay_early_captures slow $CTS_MACRO_LEAD $CTS_SKEW_BUFFER 2]

# setup and hold at both corners
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -repair_tns 100
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN

# The estimates carry about twice the wire capacitance that extraction finds, so paths come out up to
# 0.26 ns faster once routed. Most flops keep enough hold margin, but the SRAM inputs need 0.3 ns of hold,
# and the port registers see the input delay against the mean arrival, so each of those pins still under
# the wider margin gets a delay cell of its own.
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend endpoints {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
    }
}
proc loads_through_buffers {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [[$pin instance] liberty_cell]
        if {$cell ne "NULL" && [$cell is_buffer]} {
            set output [get_pins -of_objects [$pin instance] -filter "direction==output"]
            lappend found {*}[loads_through_buffers [get_nets -of_objects $output]]
        } else {
            lappend found $pin
        }
    }
    return $found
}
foreach port [all_inputs] {
    if {[get_full_name $port] in [list $CLOCK_PORT {*}$PLACE_CASE_PORTS]} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne ""} {
        lappend endpoints {*}[loads_through_buffers $net]
    }
}
set short {}
foreach pin [sort_by_name $endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $CTS_HOLD_PAD_MARGIN} {
        lappend short $pin
    }
}
foreach pin $short {
    insert_buffer -buffer_cell $CTS_HOLD_PAD_CELL -load_pins $pin -buffer_name macro_hold -net_name macro_hold_net
}
detailed_placement
estimate_parasitics -placement
check_placement -verbose -report_file_name $reports/check_placement_cts.txt
global_connect

# reports
check_constraints
report_stage 4_1_cts
set file $reports/4_1_cts.txt
report_line $file "\nclock tree"
report_line $file "delay buffers taken out of late branches: [llength $advanced] ($advanced)"
report_line $file "far sinks moved to a near leaf, and buffers on the way to the rest: $reach_buffers"
report_line $file "buffers ahead of early sinks: $padded"
report_line $file "useful-skew buffers ahead of capture registers: $skew_buffers"
report_line $file "trunk nets with the double rule: $trunks"
report_line $file "delay cells ahead of macro inputs and port registers: [llength $short]"
foreach corner $CORNERS {
    report_clock_insertion $file $corner
}
lassign [early_captures slow] early worst
report_line $file [format "capture registers clocked before their macro: %d, least margin %.3f ns" [llength $early] $worst]

save_stage 4_1_cts.odb
