source [file join [file dirname [info script]] open.tcl]
set work $::env(HANDOFF_WORK)

# write_timing_model would count the SDC's driving cell into every arc, clock port included, so the
# model is written from a copy of the constraints without set_driving_cell
set handle [open $SDC]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set model_sdc $work/${DESIGN}_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set model $::env(HANDOFF_LIB)
set written $work/${DESIGN}_${corner}_written.lib
write_timing_model -library_name ${DESIGN}_$corner -cell_name $DESIGN $written

proc clock_port {clock} {
    return [get_full_name [lindex [get_property $clock sources] 0]]
}

# The worst figure of each input by capture clock, capture edge and data transition: the setup or hold
# time that the port needs against the clock edge at the clock port, as the model states it.
proc input_figures {} {
    set figures {}
    foreach port [all_inputs -no_clocks] {
        foreach side {max min} {
            foreach transition {rise fall} {
                set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1]
                foreach end $ends {
                    if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
                        continue
                    }
                    set travel [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    if {$side eq "max"} {
                        set figure [expr {$travel + [$end margin] - [$end target_clk_delay]}]
                    } else {
                        set figure [expr {[$end target_clk_delay] + [$end margin] - $travel}]
                    }
                    set edge [expr {[[$end target_clk_edge] transition] in {"^" rise} ? "rise" : "fall"}]
                    set key [list [get_full_name $port] [clock_port [$end target_clk]] $edge $side $transition]
                    if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
                        dict set figures $key $figure
                    }
                }
            }
        }
    }
    return $figures
}

# latest and earliest arrival at each output from the launching edge at the clock port
proc output_figures {} {
    set figures {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach clock [all_clocks] {
            foreach edge {rise fall} {
                foreach side {max min} {
                    foreach transition {rise fall} {
                        set ends [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay $side \
                            -group_path_count 1]
                        set key [list $name [clock_port $clock] $edge $side $transition]
                        foreach end $ends {
                            if {[$end is_unconstrained]} {
                                continue
                            }
                            set figure [expr {[$end data_arrival_time] - [$clock time $edge]}]
                            if {[dict exists $figures $key]} {
                                set figure [tcl::mathfunc::$side $figure [lindex [dict get $figures $key] 0]]
                            }
                            set load [[get_nets $name] capacitance [sta::cmd_scene] $side]
                            dict set figures $key [list $figure $load]
                        }
                    }
                }
            }
        }
    }
    return $figures
}

# Guard bands against the SDC's derates, which write_timing_model leaves out. The chip's analysis
# derates the model's delay arcs as it does the layout's, but not its setup and hold arcs, so each
# input arc takes the figure that the derates add in the layout and each output arc keeps its delay.
set derated [input_figures]
unset_timing_derate
set plain [input_figures]
set outputs [output_figures]

set figures $work/${DESIGN}_model_figures_$corner.tsv
set handle [open $figures w]
puts $handle "port\tclock_port\tedge\tside\ttransition\tderated_ns\tplain_ns\tload_pf"
dict for {key figure} $plain {
    if {![dict exists $derated $key]} {
        error "[join $key { }]: timed without the derates only"
    }
    set derated_figure [expr {[dict get $derated $key] * 1e9}]
    puts $handle [format "%s\t%.5f\t%.5f\t-" [join $key "\t"] $derated_figure [expr {$figure * 1e9}]]
}
dict for {key figure} $outputs {
    lassign $figure arrival load
    puts $handle [format "%s\t-\t%.5f\t%.5f" [join $key "\t"] [expr {$arrival * 1e9}] [expr {$load * 1e12}]]
}
close $handle

# each output's min delay is carried by the table of its earlier edge, as OpenSTA drops a second timing group of an arc
exec python3 [file join [file dirname [info script]] model_guard.py] --figures $figures \
    --report $work/${DESIGN}_model_guards_$corner.tsv --out $model.tmp $written >@ stdout 2>@ stderr
file rename -force $model.tmp $model

# the clock tree path on a clock pin of a timing view, least min and greatest max of a rise at the sinks
proc tree_path {lib_file pin} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$lib_file: no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern {timing_type : KIND_clock_tree_path;[^\}]*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}
    set path {}
    foreach kind {min max} {
        set values {}
        foreach {match value} [regexp -all -inline [string map [list KIND $kind] $pattern] $text] {
            lappend values $value
        }
        if {![llength $values]} {
            error "$lib_file: no ${kind}_clock_tree_path on $pin"
        }
        lappend path [tcl::mathfunc::$kind {*}$values]
    }
    return $path
}

# both edges' values of the min and max clock tree path on a clock pin of a timing view
proc set_tree_path {lib_file pin min max} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$lib_file: no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set block [string range $text $start [expr {$end - 1}]]
    foreach {kind value} [list min $min max $max] {
        set pattern {(timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.eE]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.eE]+(")}
        set pattern [string map [list KIND $kind] $pattern]
        set figure [format %.5f $value]
        if {![regsub -all $pattern $block "\\1$figure\\2$figure\\3" block]} {
            error "$lib_file: no ${kind}_clock_tree_path with rise and fall values on $pin"
        }
    }
    set handle [open $lib_file.tmp w]
    puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$block[string range $text $end end]"
    close $handle
    file rename -force $lib_file.tmp $lib_file
}

proc block_lib {master} {
    foreach lib $::env(HANDOFF_LIBS) {
        if {[string match "*/${master}_*.lib" $lib]} {
            return $lib
        }
    }
    error "no timing view of $master among $::env(HANDOFF_LIBS)"
}

# Every register here takes the rising transition at its clock pin, since the kit's flip-flops and the
# tiles' models are all rising-edge cells. A register of the falling clock edge sees that edge half a
# period late, because the SDC's clocks keep the default waveform.
proc sink_arrivals {clock} {
    set half [expr {[get_property $clock period] / 2.0}]
    set arrivals {}
    foreach {edge offset} [list rise 0.0 fall $half] {
        foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
            set name [get_full_name $pin]
            if {[dict exists $arrivals $name]} {
                error "$name is clocked by both edges of [get_name $clock]"
            }
            set early [expr {[get_property $pin arrival_min_rise] - $offset}]
            set late [expr {[get_property $pin arrival_max_rise] - $offset}]
            set instance [get_full_name [$pin instance]]
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            dict set arrivals $name [list $early $late $instance [$master isBlock] [$master getName] [get_name $pin]]
        }
    }
    return $arrivals
}

proc summary {arrivals} {
    set middles {}
    set earliest {}
    set latest {}
    foreach {early late} $arrivals {
        lappend middles [expr {($early + $late) / 2.0}]
        lappend earliest $early
        lappend latest $late
    }
    if {![llength $middles]} {
        error "no sinks"
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    return [list [llength $middles] $mean [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
}

proc port_instances {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only -flat -only_cells]
        } else {
            set found [get_fanin -to $port -startpoints_only -flat -only_cells]
        }
        foreach instance $found {
            lappend names [get_full_name $instance]
        }
    }
    return [lsort -unique $names]
}

# Insertion at the port registers, at the leaves of the top's tree (its registers and the tiles' clock
# pins), and at the tiles' registers through the clock tree path of their models. The figures leave out
# the SDC's derates, unset above, as the model's clock tree path does, so that the chip applies its own.
set rows {}
foreach {clock_name patterns} $::env(HANDOFF_CLOCK_PORTS) {
    set clock [get_clocks $clock_name]
    set arrivals [sink_arrivals $clock]
    set ports [port_instances $patterns]
    set port_sinks {}
    set all_sinks {}
    set tile_sinks {}
    dict for {name sink} $arrivals {
        lassign $sink early late instance is_block master pin
        lappend all_sinks $early $late
        if {$instance in $ports && !$is_block} {
            lappend port_sinks $early $late
        }
        if {$is_block} {
            lassign [tree_path [block_lib $master] $pin] tree_min tree_max
            lappend tile_sinks [expr {$early + $tree_min}] [expr {$late + $tree_max}]
        }
    }
    lappend rows [list $clock_name port_registers {*}[summary $port_sinks]]
    lappend rows [list $clock_name all_sinks {*}[summary $all_sinks]]
    if {[llength $tile_sinks]} {
        lappend rows [list $clock_name tile_registers {*}[summary $tile_sinks]]
    }

    # The model must state the leaves' spread on the clock pin. write_timing_model gave R25 the leaves'
    # earliest and latest arrival, but R34 a min path of 2.283 ns over a max of 1.010 ns at the slow corner
    # against leaves from 0.993 to 2.704 ns, so a path that misses the leaves is replaced by their figures.
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lassign [tree_path $model $port] model_min model_max
    lassign [summary $all_sinks] count mean earliest latest
    if {abs($earliest - $model_min) > 0.002 || abs($latest - $model_max) > 0.002} {
        puts [format "%s: the model's clock tree path %.3f to %.3f ns replaced by the sinks' %.3f to %.3f ns" \
            $clock_name $model_min $model_max $earliest $latest]
        set_tree_path $model $port $earliest $latest
        lassign [tree_path $model $port] model_min model_max
    }
    if {abs($earliest - $model_min) > 0.002 || abs($latest - $model_max) > 0.002} {
        error [format "%s: sinks %.3f to %.3f ns, model's clock tree path %.3f to %.3f ns" \
            $clock_name $earliest $latest $model_min $model_max]
    }
}

set handle [open $::env(HANDOFF_INSERTION) w]
foreach row $rows {
    lassign $row clock_name sinks count mean earliest latest
    puts $handle [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $corner $clock_name $sinks $count $mean $earliest $latest]
}
close $handle
puts "clock insertion at the $corner corner, count, mean, earliest, latest (ns):"
puts [join $rows "\n"]
