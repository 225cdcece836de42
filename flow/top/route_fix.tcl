source flow/top/open.tcl
source flow/top/parasitics.tcl
source flow/lib/eco.tcl
source flow/lib/clock.tcl
source flow/top/clock_split.tcl
set ::clock_tree_built 1
# the pass's routed database and its result, 5_2_route to 5_3_fix unless the environment names others
set from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "5_2_route"}]
set to [expr {[info exists ::env(FIX_TO)] ? $::env(FIX_TO) : "5_3_fix"}]
set eco [expr {[info exists ::env(FIX_ECO)] && $::env(FIX_ECO)}]
open_top $from.odb
set block [ord::get_db_block]

# the routes' parasitics, extracted in a session of their own
rename_instance_nets
foreach corner $CORNERS {
    read_spef -corner $corner $BUILD_DIR/${from}_$corner.spef
}

proc report_line {file text} {
    puts $text
    set handle [open $file a]
    puts $handle $text
    close $handle
}

# Slew, capacitance, hold and setup repair on the extracted routes. Placed cells are locked, so that
# the legalizer moves only new and resized cells, and the nets whose pins changed lose their wires and
# are routed again. Setup repair neither removes buffers (that move crashed on these routes) nor clones.
set report_file $REPORTS/$to.txt
file delete $report_file
report_line $report_file [slack_line "routed"]
set before [net_pins]
set locked [lock_placed]
global_route -start_incremental

# An ECO stage (FIX_ECO set) makes only the setup moves of flow/top/setup_eco.tcl, and a repair pass the
# moves below.
if {$eco} {
    source flow/top/setup_eco.tcl
    report_line $report_file [format "%d buffers added" [setup_eco $to [list report_line $report_file]]]
} else {
    # A register that the tree builder hung on a net far from the net's driver gets a buffer beside it, since
    # one such clock pin, 1,000 um from its driver, read 236.8 ps of slew at the typical corner (R17).
    set far 0
    # The tiles' clock pins stand apart, since their trunk is built to the tiles' budget.
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend sinks [get_full_name $pin]
        }
    }
    foreach net [clock_nets] {
        set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] dx dy
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            if {[get_full_name $pin] ni $sinks} continue
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            set reach [expr {hypot($x - $dx, $y - $dy) / [$block getDbUnitsPerMicron]}]
            if {$reach > $FIX_CLOCK_REACH} {
                lappend loads $pin $reach
            }
        }
        foreach {pin reach} $loads {
            buffer_loads [list $pin] $FIX_CLOCK_BUFFER ${to}_clock_$far
            report_line $report_file [format "%s buffered, %.1f um from the driver of %s" [get_full_name $pin] $reach [$net getName]]
            incr far
        }
    }

    # A clock net whose extracted slew at a load exceeds FIX_CLOCK_SLEW is split onto a copy of its buffer
    # beside it. The tree stage's estimate of the slew missed the extraction by up to 35 ps on single nets
    # (R29: 151.2 ps extracted at the slow corner on clknet_0_u_weight.stage_2_clk, four loads over 711 um,
    # against 116 ps estimated), so the routed wires decide here. The tiles' trunk stands apart. On R29's
    # routes (R32) this pass split four nets, and the clock-slew check then read 143.4 ps at worst.
    set slew_splits 0
    foreach net [clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer_inst [$driver getInst]]} continue
        set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
        if {[llength $loads] < 2} continue
        set worst 0.0
        set block_load 0
        foreach pin $loads {
            if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
                set block_load 1
            }
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$block_load || $worst <= $FIX_CLOCK_SLEW} continue
        set name [$net getName]
        # the copy is one more load on the buffer's input net, which the kit's Liberty holds to fanout 8
        set input [[[$driver getInst] findITerm A] getNet]
        set fanout [llength [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {$fanout >= $CTS_CLUSTER_SIZE} {
            report_line $report_file [format "%s left at %.1f ps: its buffer's input net %s has %d loads" $name \
                [expr {$worst * 1000.0}] [$input getName] $fanout]
            continue
        }
        set clone [clone_split $driver [lmap pin $loads {sta::sta_to_db_pin $pin}] ${to}_clock_split]
        report_line $report_file [format "%s split onto %s, %.1f ps at %d loads" $name [$clone getName] \
            [expr {$worst * 1000.0}] [llength $loads]]
        incr slew_splits
    }
    report_line $report_file [format "%d clock nets split over %.3f ns of extracted slew" $slew_splits $FIX_CLOCK_SLEW]

    # In shift mode the tile's view times its rst_n pin against the func-mode check of its synchronizer, not
    # through the bypass to its flops, so this pass bounds the top's part of each listed port's path to the
    # tile pins by what the flat path leaves it (FIX_SHIFT_PIN_BUDGETS, derived in the configuration). The
    # buffers on the worst path are made the strongest, and then the port's own net gets one beside the port,
    # until the pins' arrival at the slow corner meets the bound or nothing is left to do.
    proc worst_arrival {port pins} {
        set worst [list 0.0 ""]
        foreach path [find_timing_paths -from [get_ports $port] -to [get_pins $pins] -path_delay max \
            -group_path_count 100 -endpoint_path_count 1 -corner slow] {
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            if {$arrival > [lindex $worst 0]} {
                set worst [list $arrival $path]
            }
        }
        return $worst
    }
    if {$::env(SIGNOFF_MODE) eq "shift"} {
        foreach {port pins budget} $FIX_SHIFT_PIN_BUDGETS {
            lassign [worst_arrival $port $pins] arrival path
            report_line $report_file [format "%s to %s: %.3f ns at the slow corner, bound %.3f ns" $port $pins $arrival $budget]
            if {$arrival <= $budget} continue
            foreach point [get_property $path points] {
                set pin [sta::sta_to_db_pin [get_property $point pin]]
                if {$pin eq "NULL" || ![$pin isOutputSignal] || ![is_buffer_inst [$pin getInst]]} continue
                set master [[[$pin getInst] getMaster] getName]
                if {$master ne $FIX_SHIFT_BUFFER} {
                    replace_cell [[$pin getInst] getName] $FIX_SHIFT_BUFFER
                    report_line $report_file [format "  %s sized up from %s to %s" [[$pin getInst] getName] $master $FIX_SHIFT_BUFFER]
                }
            }
            lassign [worst_arrival $port $pins] arrival path
            if {$arrival > $budget} {
                set box [[$block findBTerm $port] getBBox]
                set core [$block getCoreArea]
                set x [ord::dbu_to_microns [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]]
                set y [ord::dbu_to_microns [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]]
                insert_buffer -buffer_cell $FIX_SHIFT_BUFFER -net [get_nets $port] -location [list $x $y] \
                    -buffer_name ${to}_${port}_port -net_name ${to}_${port}_port_net
                lassign [worst_arrival $port $pins] arrival path
                report_line $report_file [format "  a buffer beside the port %s" $port]
            }
            report_line $report_file [format "  %.3f ns after, the new nets without extracted wires" $arrival]
        }
    }

    repair_design -slew_margin 0 -cap_margin 0
    # three output buffers kept 636.5 fF against 600 fF on the extracted wires (R14)
    size_tight_drivers $FIX_SLEW_MARGIN $FIX_CAP_MARGIN [list report_line $report_file]
    repair_timing -hold -hold_margin $FIX_HOLD_MARGIN
    # The resizer can stop on a net whose incremental global route it cannot rebuild (RSZ-0074 on a port
    # buffer's net in R20's second pass, at +0.044 ns before any move). The pass then goes on with what it has,
    # and the extracted routes are timed again below.
    if {[catch {repair_timing -setup -setup_margin $FIX_SETUP_MARGIN -sequence "sizeup,swap,buffer"} message]} {
        if {![string match *RSZ-0074* $message]} {
            error $message
        }
        report_line $report_file "setup repair stopped by RSZ-0074: $message"
    }
}
foreach {inst master} $locked {
    if {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach {inst master} $locked {
    $inst setPlacementStatus PLACED
}
set touched 0
dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
global_route -end_incremental
global_connect
report_line $report_file [format "%d nets touched by the repair" $touched]
report_line $report_file [slack_line "repaired, with the old parasitics on untouched nets"]

# signal nets that the router's markers name
proc marker_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.*)$} $source -> name]} continue
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                set net [[ord::get_db_block] findNet "[string map {\\ ""} $name]_net"]
            }
            if {$net eq "NULL"} {
                error "$report: no net $name"
            }
            if {[$net getSigType] in {POWER GROUND}} continue
            lappend nets $net
        }
    }
    return [sort_db_by_name $nets]
}

proc marker_count {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# input pins that break an antenna rule on the detailed routes, or come within the margin of it
proc antenna_pins {file} {
    check_antennas -report_file $file -verbose
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set pins {}
    set pin ""
    set ratio ""
    foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} continue
        if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative} $line -> required] && $ratio ne ""} {
            if {$required > 0 && $ratio > $required * (1.0 - $::FIX_ANTENNA_MARGIN / 100.0) && $pin ni $pins} {
                lappend pins $pin
            }
            set ratio ""
        }
    }
    set iterms {}
    foreach pin $pins {
        set split [string last / $pin]
        set name [string range $pin 0 [expr {$split - 1}]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
            error "$file: no instance for $pin"
        }
        lappend iterms [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    }
    return $iterms
}

# Where FIX_MARKER_NETS is set, the nets of the router's last markers lose their wires and are routed
# again. Repair of antennas by the tool reroutes the whole die here, so each input pin that still
# breaks a rule, or comes within the margin of it, gets a diode beside it, and its net is routed again.
# The kit's Metal2 rule is a cumulative area ratio that a diode does not relieve: on R28, nine diodes in
# three passes left bist_fail[15] at 258 against 200 at a delay cell's input. A pin that still breaks a
# rule after its diode gets a buffer halfway from the net's driver, so that each gate takes part of the
# wire.
set diode_pins {}
set antenna_buffers 0
set diode [[ord::get_db] findMaster $ANTENNA_CELL]
set diode_pin [lindex [lmap mterm [$diode getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
set diodes 0
set report $REPORTS/${from}_drc.rpt
set route_options [list -droute_end_iter $FIX_ITERATION -verbose 1]
for {set round 1} {$round <= $FIX_ROUNDS} {incr round} {
    set nets [expr {$FIX_MARKER_NETS ? [marker_nets $report] : {}}]
    set pins [antenna_pins $REPORTS/${to}_antenna_round_$round.txt]
    report_line $report_file [format "round %d: %d markers on %d signal nets, %d antenna pins" $round \
        [marker_count $report] [llength $nets] [llength $pins]]
    if {!$touched && ![llength $nets] && ![llength $pins]} break
    set locked [lock_placed]
    global_route -start_incremental
    foreach iterm $pins {
        set key [pin_name $iterm]
        set driver [[$iterm getNet] getFirstOutput]
        if {[dict exists $diode_pins $key] && $driver ne "NULL"} {
            lassign [iterm_centre $driver] driver_x driver_y
            lassign [iterm_centre $iterm] x y
            # the repair passes' diodes on the net leave with it, since they did not relieve the rule and
            # count as loads of the net's driver (R29: eight on bist_fail[15], fanout 9 at the tile pin)
            foreach load [[$iterm getNet] getITerms] {
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] getName] eq $ANTENNA_CELL && [string match *_antenna_* [$load_inst getName]]} {
                    $load disconnect
                    odb::dbInst_destroy $load_inst
                }
            }
            lappend nets [$iterm getNet]
            insert_buffer -buffer_cell $FIX_ANTENNA_BUFFER -load_pins [get_pins $key] \
                -location [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]] \
                -buffer_name ${to}_antenna_buffer -net_name ${to}_antenna_buffer_net
            lappend nets [$iterm getNet]
            report_line $report_file [format "round %d: %s gets a buffer halfway from its driver" $round $key]
            incr antenna_buffers
            continue
        }
        dict set diode_pins $key 1
        set inst [odb::dbInst_create $block $diode ${to}_antenna_$diodes]
        $inst setLocation {*}[[$iterm getInst] getLocation]
        $inst setPlacementStatus PLACED
        [$inst findITerm $diode_pin] connect [$iterm getNet]
        lappend nets [$iterm getNet]
        incr diodes
    }
    if {[llength $pins]} {
        detailed_placement
    }
    foreach {inst master} $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [sort_db_by_name $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect
    # A repair over many nets is routed again whole on the guides: R22's first pass left 1,919 nets to
    # the router, which took 110 minutes to come down to 15 markers and then stuck at 209 in the next
    # round, while the whole die had routed in 32 minutes.
    if {$touched > $FIX_REROUTE_NETS} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        report_line $report_file [format "round %d: %d touched nets over %d, every wire removed (%d nets) and the die routed again on its guides" \
            $round $touched $FIX_REROUTE_NETS $cleared]
    }
    set report $REPORTS/${to}_drc_$round.rpt
    detailed_route -output_drc $report {*}$route_options
    set touched 0
}

# The router's last report can read clean while drt::check_drc on the routed database finds markers: R56's
# first repair pass left two Metal2 spacing markers on one net at an sg13g2_a221oi_1's A2 pin after a clean
# third round, and routing the net again gave the same two, since they arise after the router's last check.
# The nets of such markers lose their wires and are routed again, up to FIX_CHECK_ROUNDS times; from the
# second round on, each standard cell with a pin of a marker's net within 1 um of the marker is also
# mirrored about its vertical axis in place (R0 and MY, MX and R180), which moves the pin against the
# routing tracks, and all of its nets are routed again. check_router_markers below still stops the stage
# on any marker left.
source flow/top/markers.tcl
proc marker_cells {report flipped} {
    set block [ord::get_db_block]
    set cells {}
    foreach marker [router_markers $report] {
        lassign $marker type layer x1 y1 x2 y2 sources
        set reach 1.0
        set units [$block getDbUnitsPerMicron]
        foreach source $sources {
            if {![regexp {^net:(.*)$} $source -> name]} continue
            set net [$block findNet [string map {\\ ""} $name]]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
                if {[dict exists $flipped [$inst getName]]} continue
                set box [$iterm getBBox]
                if {[$box xMax] / double($units) < $x1 - $reach || [$box xMin] / double($units) > $x2 + $reach
                    || [$box yMax] / double($units) < $y1 - $reach || [$box yMin] / double($units) > $y2 + $reach} continue
                dict set cells [$inst getName] $inst
            }
        }
    }
    return [dict values $cells]
}
set flipped {}
for {set pass 1} {$pass <= $FIX_CHECK_ROUNDS} {incr pass} {
    set check $REPORTS/${to}_check_$pass.rpt
    drt::check_drc -output_file $check
    set count [marker_count $check]
    if {!$count} break
    set nets [marker_nets $check]
    set cells [expr {$pass > 1 ? [marker_cells $check $flipped] : {}}]
    global_route -start_incremental
    foreach inst $cells {
        set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        report_line $report_file [format "check %d: %s (%s) mirrored from %s to %s" $pass [$inst getName] \
            [[$inst getMaster] getName] [$inst getOrient] $orient]
        set location [$inst getLocation]
        $inst setOrient $orient
        $inst setLocation {*}$location
        dict set flipped [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set nets [sort_db_by_name $nets]
    report_line $report_file [format "check %d: %d markers on %d signal nets, their wires removed and routed again" \
        $pass $count [llength $nets]]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    if {[llength $cells]} {
        global_connect
    }
    set report $REPORTS/${to}_drc_check_$pass.rpt
    detailed_route -output_drc $report {*}$route_options
}

check_antennas -report_file $REPORTS/${to}_antennas.txt -report_violating_nets
if {![design_is_routed]} {
    error "unrouted nets remain"
}
report_line $report_file [format "router markers %d, antenna nets %d, %d diodes and %d antenna buffers added" \
    [marker_count $report] [check_antennas] $diodes $antenna_buffers]
file copy -force $report $REPORTS/${to}_drc.rpt

# router markers on the result
file delete -force $BUILD_DIR/$to.odb
# a stage stopped by markers leaves its database beside the build for a look at them
if {[catch {check_router_markers $to} message]} {
    write_db $BUILD_DIR/${to}_failed.odb
    error $message
}

save_top $to.odb
