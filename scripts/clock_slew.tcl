source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# clock network of each clock port
# get_fanout stops at the clock pins of registers and does not pass constants, so the walk follows this
# mode's case analysis through the muxes and clock gates
proc network {port} {
    set found {}
    foreach pin [get_fanout -flat -from [get_ports $port]] {
        if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} continue
        lappend found $pin
    }
    return $found
}

proc kind {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
        return sram
    }
    if {[get_property $pin is_register_clock]} {
        return register
    }
    if {[string match *lgcp* $cell]} {
        return gate
    }
    if {[string match *mux* $cell]} {
        return mux
    }
    if {[regexp {_(buf|inv|dlygate)} $cell]} {
        return buffer
    }
    return other
}

# slews in ns, after a full update so that every pin carries its propagated slew
sta::worst_slack_cmd max
set seen {}
foreach port {clk tck} {
    set pins [network $port]
    puts "SLEW root $port [llength $pins]"
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        puts "SLEW pin [kind $pin] $name $rise $fall"
    }
}
puts "SLEW end"
