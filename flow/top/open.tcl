source flow/top/config.tcl
set_thread_count $THREADS
file mkdir $REPORTS

proc open_top {database} {
    read_db $::BUILD_DIR/$database
    define_corners {*}$::CORNERS
    foreach corner $::CORNERS {
        read_liberty -corner $corner $::CELL_LIB($corner)
        read_liberty -corner $corner [tile_lib $corner]
    }
    if {![info exists ::env(SIGNOFF_MODE)]} {
        set ::env(SIGNOFF_MODE) $::SDC_MODE
    }
    read_sdc $::SDC
    corner_wire_rc
    set_dont_use $::DONT_USE
    set_routing_layers -signal $::ROUTE_SIGNAL_LAYERS -clock $::ROUTE_CLOCK_LAYERS
    set_placement_padding -global -left $::PLACE_PADDING -right $::PLACE_PADDING
}

# The kit's wire RC, with each corner's capacitance scaled as the extraction scales it, since estimates at
# the nominal value left the slow corner's weight unit 1.87 ns short once extracted (R16's routes).
proc corner_wire_rc {} {
    source $::KIT_RC
    set handle [open $::KIT_RC]
    set text [read $handle]
    close $handle
    set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text]
    if {![llength $layers]} {
        error "$::KIT_RC: no layer RC read"
    }
    foreach corner $::CORNERS {
        set scale [dict get $::PLACE_CAPACITANCE_SCALE $corner]
        foreach {line layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -layer $::PLACE_SIGNAL_LAYER
        set_wire_rc -corner $corner -clock -layer $::PLACE_CLOCK_LAYER
    }
}

proc save_top {database} {
    write_db $::BUILD_DIR/$database.tmp
    file rename -force $::BUILD_DIR/$database.tmp $::BUILD_DIR/$database
}

# the tile's clock-to-register latency, as min and max clock tree paths on its clock pin
proc tile_clock_latency {corner} {
    set handle [open [tile_lib $corner]]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$::CTS_TILE_PIN\")" $text]
    if {$start < 0} {
        error "[tile_lib $corner]: no pin $::CTS_TILE_PIN"
    }
    set text [string range $text $start end]
    set latency {}
    set pattern {timing_type : KIND_clock_tree_path;[^\}]*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            error "[tile_lib $corner]: no ${kind}_clock_tree_path on $::CTS_TILE_PIN"
        }
        lappend latency $value
    }
    return $latency
}

proc tile_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst findITerm $::CTS_TILE_PIN]
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late rising arrival at a clock pin in ns, derates included, at the slowest corner loaded
proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_clock_pins {clock} {
    set names {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        # the tiles' timing views have setup arcs, so their clock pins count as registers here
        if {[get_property [$pin instance] ref_name] ne $::TILE} {
            lappend names [get_full_name $pin]
        }
    }
    return $names
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Setup repair can string many buffers one behind the other on one net, which legalizing then pulls
# apart. Such chains are removed, and the repair runs again without inserting buffers.
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -repair_tns 100
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]
                    && [llength [$input getITerms]] == 2} {
                lappend chained [$inst getName]
            }
        }
    }
    puts "repair_setup: [llength $chained] chained buffers removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
    }
}
