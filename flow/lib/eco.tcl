# Procedures of the post-route fix stages of both levels, run on the routed database with the extracted
# parasitics read.

# Placed cells are locked, so that the legalizer moves only new and resized cells; returns each locked
# instance and its master, to release them after legalization.
proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst [[$inst getMaster] getName]
        }
    }
    return $locked
}

# worst setup and hold slack at every corner, after a label
proc slack_line {label} {
    set line $label
    foreach corner $::CORNERS {
        append line [format ", %s setup %.3f hold %.3f ns" $corner [sta::worst_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
    return $line
}

# every net's pins with their places, to find the nets that a repair touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# pins whose slew or capacitance comes within the margin of its limit, in percent
proc tight_pins {check margin} {
    sta::redirect_string_begin
    report_check_types $check -max_count 100 -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach {line pin limit value} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((?:VIOLATED|MET)\)$} $text] {
        if {$value > $limit * (1.0 - $margin / 100.0)} {
            lappend pins $pin
        }
    }
    return $pins
}

# the next drive strength of a cell that is not in the don't-use list, or nothing
proc stronger_cell {master} {
    if {![regexp {^(.+)_([0-9]+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    foreach name [lsort -unique [lmap cell [get_lib_cells */${family}_*] {get_name $cell}]] {
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && $size > $drive && $name ni $::DONT_USE
            && ($best eq "" || $size < [lindex $best 1])} {
            set best [list $name $size]
        }
    }
    return [lindex $best 0]
}

# Repair judges slew and capacitance on its own wire estimate, which the extracted routes can exceed, so
# the driver of each pin still within the margin of a limit is sized up until the extracted wires meet
# it or no stronger cell is left. Each sizing is passed to the command prefix log; returns the count.
proc size_tight_drivers {slew_margin cap_margin log} {
    set sized 0
    while {1} {
        set drivers {}
        foreach pin [concat [tight_pins -max_slew $slew_margin] [tight_pins -max_capacitance $cap_margin]] {
            set object [get_pins -quiet $pin]
            if {![llength $object]} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object] -filter "direction == output"] {
                lappend drivers [get_full_name [get_cells -of_objects $driver]]
            }
        }
        set count $sized
        foreach inst [lsort -unique $drivers] {
            set master [get_property [get_cells $inst] ref_name]
            set cell [stronger_cell $master]
            if {$cell ne ""} {
                {*}$log "$inst sized up from $master to $cell"
                replace_cell $inst $cell
                incr sized
            }
        }
        if {$sized == $count} break
    }
    return $sized
}
