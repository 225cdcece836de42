source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# latest arrival of the rising clk edge at a pin, since every clk register and SRAM captures on it
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
            if {$clock ne "clk" || $mark ne "^"} continue
            set time [expr {([$path arrival] - [[sta::find_clock clk] time rise]) * 1e9}]
            if {$found eq "" || $time > $found} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

# sinks: register clock pins and the SRAMs' four clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
    lappend sinks $pin register
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        lappend sinks [get_pins [get_full_name $sram]/$name] sram
    }
}

# a tile's clock pin is read at the first cells that its clk net reaches inside the tile
proc tile_entry {tile} {
    set net [get_nets $tile/clk]
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# every SRAM output port and the registers that capture it
proc captures {sram} {
    set found {}
    foreach port {A B} {
        foreach end [get_fanout -from [get_pins $sram/${port}_DOUT*] -endpoints_only -flat] {
            set register [get_cells -of_objects $end]
            lappend found $port [get_full_name $register]
        }
    }
    return $found
}

foreach derate {1.05 1.0} {
    set_timing_derate -late $derate -cell_delay
    set_timing_derate -late $derate -net_delay
    sta::worst_slack_cmd max
    foreach {pin kind} $sinks {
        set time [latency $pin]
        if {$time ne ""} {
            puts [format "CLOCK sink %s %s %s %.4f" $derate $kind [get_full_name $pin] $time]
        }
    }
    foreach tile $::env(FLAT_TILES) {
        foreach pin [tile_entry $tile] {
            set time [latency $pin]
            if {$time ne ""} {
                puts [format "CLOCK entry %s %s %s %.4f" $derate $tile [get_full_name $pin] $time]
            }
        }
    }
}

foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach {port register} [captures [get_full_name $sram]] {
        puts "CLOCK capture [get_full_name $sram] $port $register"
    }
}
puts "CLOCK end"
