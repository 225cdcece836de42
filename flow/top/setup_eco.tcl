# Setup ECO on a routed database whose extracted parasitics are read, in the flow's mode.
#
# The repair passes judge their moves with the old parasitics on untouched nets, and the nets that a move
# touches are routed again after it, so a pass can end short of what it saw: R39's second pass read
# +0.096 ns before its routes and -0.147 ns after them at the slow corner, on one path whose
# sg13g2_a221oi_1 (no stronger cell in the kit) drove 368 um of wire at 2.3 ns of transition. Each
# ECO stage takes the paths that still miss FIX_ECO_SETUP_TARGET on the extracted routes, and on each
# gives the net with the slowest transition at a load of the path, where it exceeds FIX_ECO_SLEW, a
# buffer beside its driver that carries every load of the net. The next stage's extraction judges the
# moves; a stage with nothing to do leaves the database as it is.

# the worst transition at a pin, over both edges, in ns
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# the driver of the net that a path's load pin is on, as an instance pin, if it is a placed core cell
proc eco_driver {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
        return ""
    }
    return $driver
}

# Buffers the slowest net of each missing path; returns the number of buffers. log is a command prefix
# that takes a line of the report.
proc setup_eco {stage log} {
    set target $::FIX_ECO_SETUP_TARGET
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $::FIX_ECO_PATHS \
        -endpoint_path_count 1 -slack_max $target -sort_by_slack]
    {*}$log [format "%d endpoints under %.3f ns at the slow corner (at most %d taken)" [llength $paths] $target \
        $::FIX_ECO_PATHS]
    set buffered {}
    set added 0
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        # the load pin of the path with the slowest transition, the path's first pin (its startpoint) aside
        set worst ""
        set worst_slew 0.0
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            set slew [pin_slew $pin]
            if {$slew > $worst_slew} {
                set worst $pin
                set worst_slew $slew
            }
        }
        if {$worst eq "" || $worst_slew <= $::FIX_ECO_SLEW} {
            {*}$log [format "%s at %.3f ns: no load of the path above %.3f ns of transition, left" $endpoint $slack \
                $::FIX_ECO_SLEW]
            continue
        }
        set driver [eco_driver $worst]
        if {$driver eq ""} {
            {*}$log [format "%s at %.3f ns: %s at %.3f ns has no core cell driving it, left" $endpoint $slack \
                [get_full_name $worst] $worst_slew]
            continue
        }
        set net [[$driver getNet] getName]
        if {$net in $buffered} {
            {*}$log [format "%s at %.3f ns: %s already buffered" $endpoint $slack $net]
            continue
        }
        lappend buffered $net
        lassign [iterm_centre $driver] x y
        set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
        insert_buffer -buffer_cell $::FIX_ECO_BUFFER -net [get_nets $net] -location [list $x $y] \
            -buffer_name ${stage}_setup -net_name ${stage}_setup_net
        {*}$log [format "%s at %.3f ns: %s (%s, %d loads, %.3f ns at %s) gets a %s beside its driver" $endpoint \
            $slack $net [[[$driver getInst] getMaster] getName] $loads $worst_slew [get_full_name $worst] \
            $::FIX_ECO_BUFFER]
        incr added
    }
    return $added
}
