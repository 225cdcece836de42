if {[info exists ::env(MODEL_LIB)]} {
    # the timing model in a wrapper with the block's own port names
    read_liberty $::env(FLAT_CELL_LIB)
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(MODEL_NETLIST)
    link_design $::env(MODEL_TOP)
    read_sdc $::env(MODEL_SDC)
} else {
    source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
    set written $::env(MODEL_SDC_DIR)/[file rootname [file tail $::env(FLAT_CELL_LIB)]].sdc
    write_sdc -no_timestamp $written
    puts "CHECK sdc $written"
}

# clock, edge and time of the edge that launches a path, from the path's tag
proc launch {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark]} {
        return {}
    }
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        return {}
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    return [list $name $edge [$clock time $edge]]
}

# The figure of an input is the setup or hold time that it needs at the port against the clock edge at
# the clock port, and that of an output its delay from that edge.
foreach port [get_ports $::env(MODEL_PORTS)] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    puts "CHECK port $name $direction"
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        set worst ""
        foreach end $ends {
            if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            puts "CHECK none $name $side"
            continue
        }

        set path [$worst path]
        if {$direction eq "input"} {
            set travel [expr {[$worst data_arrival_time] - [[$path start_path] arrival]}]
            if {$side eq "max"} {
                set figure [expr {$travel + [$worst margin] - [$worst target_clk_delay]}]
            } else {
                set figure [expr {[$worst target_clk_delay] + [$worst margin] - $travel}]
            }
            set clock [get_name [$worst target_clk]]
            set edge [expr {[[$worst target_clk_edge] transition] in {"^" rise} ? "rise" : "fall"}]
        } else {
            set start [launch $path]
            if {![llength $start]} {
                puts "CHECK unread $name $side"
                continue
            }
            lassign $start clock edge time
            set figure [expr {[$worst data_arrival_time] - $time}]
        }
        puts [format "CHECK path %s %s %.4f %.4f %s %s" $name $side [expr {[$worst slack] * 1e9}] \
            [expr {$figure * 1e9}] $clock $edge]
    }
}
puts "CHECK end"
