# Object handles sort by their address in memory, and the clock net finder returns a set in that order,
# which can change from run to run. A list whose order decides which cells are added, and under which
# names, is put in name order first.
proc sort_by_name {objects} {
    return [lmap pair [lsort -unique -index 0 [lmap object $objects {list [get_full_name $object] $object}]] {lindex $pair 1}]
}

proc sort_db_by_name {objects} {
    return [lmap pair [lsort -unique -index 0 [lmap object $objects {list [$object getName] $object}]] {lindex $pair 1}]
}

proc clock_nets {} {
    return [sort_db_by_name [sta::find_all_clk_nets]]
}

# clock sinks: register clock pins and the macros' clock pins
proc clock_sinks {} {
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        # clock gates pass the clock on, so they are branches of the tree and no sinks
        set gate 0
        foreach output [get_pins -of_objects [$pin instance] -filter "direction==output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend sinks $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[string match $::CTS_MACRO_CLOCK_PINS $name] && [$iterm getNet] ne "NULL"} {
                lappend sinks [get_pins [$inst getName]/$name]
            }
        }
    }
    return [sort_by_name $sinks]
}

# {pin {early late object}}: rising clock arrival at each sink at one corner, derates included
proc clock_arrivals {corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [clock_sinks] {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            set found {}
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> scene clock]} continue
                if {$scene ne $corner} continue
                lappend found [$path arrival]
            }
            $paths finish
            if {![llength $found]} break
            lappend times [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
        }
        if {[llength $times] == 2} {
            dict set arrivals [get_full_name $pin] [list {*}$times $pin]
        }
    }
    return $arrivals
}

# insertion and spread of the late arrivals, worst sinks listed
proc report_clock_insertion {file corner} {
    set arrivals [clock_arrivals $corner]
    set rows {}
    dict for {pin times} $arrivals {
        lappend rows [list $pin {*}[lrange $times 0 1]]
    }
    set rows [lsort -real -index 2 $rows]
    set latest [lindex $rows end]
    set earliest [lindex $rows 0]
    set early [lindex [lsort -real -index 1 $rows] 0]
    report_line $file [format "clock sinks %d at %s, late derate included" [llength $rows] $corner]
    report_line $file [format "insertion %.3f ns at %s" [lindex $latest 2] [lindex $latest 0]]
    report_line $file [format "earliest late arrival %.3f ns at %s" [lindex $earliest 2] [lindex $earliest 0]]
    report_line $file [format "spread %.3f ns" [expr {[lindex $latest 2] - [lindex $earliest 2]}]]
    report_line $file [format "earliest early arrival %.3f ns at %s" [lindex $early 1] [lindex $early 0]]
    foreach row [lrange [lreverse $rows] 0 4] {
        report_line $file [format "  late %.3f early %.3f %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
    }
    return $arrivals
}

# {macro {{clock pins} {capture clock pins}}}: registers that a macro's outputs load directly
proc macro_captures {{through_buffers 0}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [get_cells [$inst getName]]
        set clocks {}
        foreach pin [get_pins -of_objects $macro -filter "lib_pin_name=~$::CTS_MACRO_CLOCK_PINS"] {
            lappend clocks $pin
        }
        set captures {}
        set nets {}
        foreach pin [get_pins -of_objects $macro -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend nets $net
            }
        }
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                set cell [[$load instance] liberty_cell]
                if {$through_buffers && $cell ne "NULL" && [$cell is_buffer]} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects [$load instance] -filter "direction==output"]]
                    continue
                }
                set clock [get_pins -quiet -of_objects [$load instance] -filter "lib_pin_name==$::SPARE_CLOCK_PIN"]
                if {$clock ne ""} {
                    lappend captures $clock
                }
            }
        }
        dict set found [$inst getName] [list $clocks [sort_by_name $captures]]
    }
    return $found
}

# capture registers whose clock arrives less than the lead after their macro's, and the worst margin
proc early_captures {corner {lead 0.0} {through_buffers 0}} {
    set arrivals [clock_arrivals $corner]
    set early {}
    set worst 1e9
    dict for {macro pins} [macro_captures $through_buffers] {
        lassign $pins clocks captures
        set macro_late 0.0
        foreach pin $clocks {
            set macro_late [expr {max($macro_late, [lindex [dict get $arrivals [get_full_name $pin]] 1])}]
        }
        foreach pin $captures {
            set margin [expr {[lindex [dict get $arrivals [get_full_name $pin]] 1] - $macro_late}]
            set worst [expr {min($worst, $margin)}]
            if {$margin < $lead} {
                lappend early $pin
            }
        }
    }
    return [list $early $worst]
}

# useful skew: a buffer ahead of the capture registers that are still clocked before their macro
proc delay_early_captures {corner lead cell rounds} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [early_captures $corner $lead] early worst
        if {![llength $early]} break
        incr added [buffer_loads $early $cell capture_skew]
        estimate_parasitics -placement
    }
    return $added
}

# sinks below a clock buffer, through the buffers of its branch
proc branch_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {![[$next getMaster] isBlock] && [[lindex [get_lib_cells [[$next getMaster] getName]] 0] is_buffer]} {
                lappend sinks {*}[branch_sinks $next]
            } else {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# the first of the tree builder's delay buffers above a sink whose whole branch passes the test
proc delay_buffer_above {iterm test} {
    while {[$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || ![[lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} break
        if {[string match $::CTS_DELAY_BUFFERS [$inst getName]] && [{*}$test [branch_sinks $inst]]} {
            return [$inst getName]
        }
        set iterm [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    }
    return ""
}

proc on_macros {sinks} {
    foreach iterm $sinks {
        if {![[$iterm getInst] isBlock]} {
            return 0
        }
    }
    return 1
}

proc all_late {late sinks} {
    foreach iterm $sinks {
        if {![dict exists $late $iterm]} {
            return 0
        }
    }
    return 1
}

# The tree builder balances branches with chains of delay buffers. Where a macro's clock comes later than
# its capture registers by more than the limit, a delay buffer that clocks nothing but macros is taken out.
proc advance_macros {corner limit rounds} {
    set removed {}
    for {set round 0} {$round < $rounds} {incr round} {
        set arrivals [clock_arrivals $corner]
        set chosen {}
        dict for {macro pins} [macro_captures] {
            lassign $pins clocks captures
            if {![llength $captures]} continue
            set macro_late 0.0
            foreach pin $clocks {
                set macro_late [expr {max($macro_late, [lindex [dict get $arrivals [get_full_name $pin]] 1])}]
            }
            set capture_late 1e9
            foreach pin $captures {
                set capture_late [expr {min($capture_late, [lindex [dict get $arrivals [get_full_name $pin]] 1])}]
            }
            # a small lag is cheaper to mend with buffers ahead of the few registers concerned
            if {$macro_late - $capture_late <= $limit} continue
            set name [delay_buffer_above [sta::sta_to_db_pin [lindex $clocks 0]] on_macros]
            if {$name ne ""} {
                lappend chosen $name
            }
        }
        set chosen [lsort -unique $chosen]
        if {![llength $chosen]} break
        remove_buffers {*}$chosen
        lappend removed {*}$chosen
        estimate_parasitics -placement
    }
    return $removed
}

# register sinks more than the window behind the median lose a delay buffer above them
proc advance_late_sinks {corner window rounds} {
    set removed {}
    for {set round 0} {$round < $rounds} {incr round} {
        set arrivals [clock_arrivals $corner]
        set lates [lsort -real [lmap times [dict values $arrivals] {lindex $times 1}]]
        set median [lindex $lates [expr {[llength $lates] / 2}]]
        # a branch qualifies when all of its sinks are behind the median, so that none ends up far ahead
        set late {}
        set behind {}
        dict for {pin times} $arrivals {
            set iterm [sta::sta_to_db_pin [lindex $times 2]]
            if {[lindex $times 1] > $median + $window} {
                dict set late $iterm 1
            }
            if {[lindex $times 1] > $median} {
                dict set behind $iterm 1
            }
        }
        set chosen {}
        set seen {}
        foreach iterm [dict keys $late] {
            if {[[$iterm getInst] isBlock]} continue
            set net [$iterm getNet]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set name [delay_buffer_above $iterm [list all_late $behind]]
            if {$name ne ""} {
                lappend chosen $name
            }
        }
        set chosen [lsort -unique $chosen]
        if {![llength $chosen]} break
        remove_buffers {*}$chosen
        lappend removed {*}$chosen
        estimate_parasitics -placement
    }
    return $removed
}

# register sinks more than the window ahead of the median get a buffer on their leaf net
proc delay_early_sinks {corner window cell rounds} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set arrivals [clock_arrivals $corner]
        set lates [lsort -real [lmap times [dict values $arrivals] {lindex $times 1}]]
        set median [lindex $lates [expr {[llength $lates] / 2}]]
        set early {}
        dict for {pin times} $arrivals {
            # macros may lead, since their capture registers must not be clocked before them
            if {[[[sta::sta_to_db_pin [lindex $times 2]] getInst] isBlock]} continue
            if {[lindex $times 1] < $median - $window} {
                lappend early [lindex $times 2]
            }
        }
        if {![llength $early]} break
        # one buffer for each sink, since sinks that share a net can lie far apart
        foreach pin $early {
            incr added [buffer_loads [list $pin] $cell clock_pad]
        }
        estimate_parasitics -placement
    }
    return $added
}

# one buffer ahead of the given load pins on each of their nets, at the loads' centre
proc buffer_loads {pins cell name} {
    set by_net {}
    foreach pin $pins {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net loads} $by_net {
        set x 0.0
        set y 0.0
        foreach pin $loads {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [llength $loads]
        set location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
        set net_option [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
        insert_buffer -buffer_cell $cell {*}$net_option -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net
    }
    return [dict size $by_net]
}

# The tree builder can leave a branch with more loads than the kit's fanout limit, so such a net is split
# into groups of neighbouring loads, each behind a buffer of its own.
proc split_wide_clock_nets {size cell} {
    set added 0
    foreach net [clock_nets] {
        set loads [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"]
        if {[llength $loads] <= $size} continue
        set placed {}
        foreach pin $loads {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            lappend placed [list $x $y $pin]
        }
        set placed [lsort -integer -index 0 $placed]
        set groups [expr {int(ceil([llength $placed] / double($size)))}]
        set step [expr {int(ceil([llength $placed] / double($groups)))}]
        for {set start 0} {$start < [llength $placed]} {incr start $step} {
            incr added [buffer_loads [lmap item [lrange $placed $start [expr {$start + $step - 1}]] {lindex $item 2}] \
                $cell clock_split]
        }
    }
    return $added
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_buffer_inst {inst} {
    return [expr {![$inst isBlock] && [[lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]}]
}

# the net above a clock net's chain of buffers: a clock gate's output or the clock port
proc clock_domain_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer_inst [$driver getInst]]} {
            return $net
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# The tree builder hangs a few sinks hundreds of microns from their driver on a net shared with near
# loads, and that wire sets the slew of every pin on the net. Each such sink moves to the nearest leaf of
# its own clock domain that has room under the fanout limit, or else, beyond two reaches, gets a chain of
# buffers from the driver, one for each reach of wire. Tree buffers are left where the builder put them.
proc reach_far_sinks {reach size cell} {
    set leaves {}
    foreach net [clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer_inst [$driver getInst]]} continue
        set sinks 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {![is_buffer_inst [$iterm getInst]]} {
                incr sinks
            }
        }
        if {$sinks} {
            dict set leaves $net [list [clock_domain_net $net] {*}[iterm_centre $driver] $loads]
        }
    }

    set moved 0
    set added 0
    foreach net [clock_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [iterm_centre $driver] driver_x driver_y
        set far {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[is_buffer_inst [$iterm getInst]]} continue
            lassign [iterm_centre $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue

            # nearest leaf of the same domain with room
            set domain [clock_domain_net $net]
            set best ""
            set best_distance $reach
            dict for {leaf facts} $leaves {
                lassign $facts leaf_domain leaf_x leaf_y loads
                if {$leaf eq $net || $leaf_domain ne $domain || $loads >= $size} continue
                set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
                incr moved
            } else {
                lappend far [list $x $y $pin]
            }
        }

        # the rest in groups within half a reach of the group's first member
        set groups {}
        foreach sink $far {
            lassign $sink x y
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] seed_x seed_y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2.0} {
                    lset groups $index [concat [lindex $groups $index] [list $sink]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $sink]
            }
        }

        # A group within two reaches keeps its wire, since a chain from a level of the tree above the
        # leaves clocked R19's reset synchronizer 0.15 ns after the latest leaf.
        foreach group $groups {
            set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
            set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
            if {$distance <= 2.0 * $reach} continue
            set steps [expr {int(ceil($distance / $reach))}]
            set pins [lmap sink $group {lindex $sink 2}]
            for {set step $steps} {$step >= 1} {incr step -1} {
                set x [expr {$driver_x + ($centre_x - $driver_x) * $step / $steps}]
                set y [expr {$driver_y + ($centre_y - $driver_y) * $step / $steps}]
                set net_option [expr {[llength $pins] > 1 ? [list -net [$net getName]] : {}}]
                insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins -location [list $x $y] \
                    -buffer_name clock_reach -net_name clock_reach_net
                set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
                set pins [get_pins [$buffer getName]/A]
                incr added
            }
        }
    }
    return [list $moved $added]
}
