# The clock wires' resistance and capacitance at the tree stages, fitted to extracted clock nets (see
# CTS_CLOCK_WIRE_RC), in place of the placement estimate's layer for clock nets.
proc cts_wire_rc {} {
    lassign $::CTS_CLOCK_WIRE_RC resistance capacitance
    foreach corner $::CORNERS {
        set scale [dict get $::PLACE_CAPACITANCE_SCALE $corner]
        set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}
