source flow/top/config.tcl
source flow/top/markers.tcl

# inputs, outputs and the stage's own folder beside the result
set db_in [file normalize $::env(ECO_DB_IN)]
set nets_file [file normalize $::env(ECO_NETS)]
set db_out [file normalize $::env(ECO_DB_OUT)]
set def_out [file rootname $db_out].def
set work [file rootname $db_out]_route
set REPORTS $work
file delete -force $work $db_out $def_out
file mkdir $work
set ::env(ECO_WORK) $work
set ::env(ECO_THREADS) 4
set_thread_count $::env(ECO_THREADS)

proc run_step {name args} {
    set log $::work/$name.log
    set start [clock seconds]
    if {[catch {exec {*}$args > $log 2>@1}]} {
        puts [exec tail -n 20 $log]
        error "eco route: $name failed, see $log"
    }
    puts "eco route: $name done in [expr {[clock seconds] - $start}] s"
}

# Every other net is held as special wires in a DEF of its own, the listed nets are routed in a scratch
# session read from that DEF, and their wires are spliced into the edited database, where no other net
# is touched. The scratch session reads a DEF, since the router crashed at the end of its passes on the
# edited database itself with the held nets made special.
run_step hold openroad -python -exit flow/eco/wires.py hold $db_in $nets_file $work/held.def
run_step scratch openroad -no_init -no_splash -exit flow/eco/scratch.tcl
run_step splice openroad -python -exit flow/eco/wires.py splice $db_in $nets_file $work/routed.odb $work/spliced.odb

read_db $work/spliced.odb
set block [ord::get_db_block]
if {![$block designIsRouted 1]} {
    error "eco route: nets with pins left unrouted"
}

# router markers over the whole die
check_router_markers eco_route

# listed nets
set handle [open $nets_file]
set nets {}
foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    lappend nets $net
}
close $handle

# A diode cannot be added in a metal-only change, so a listed net that breaks an antenna rule stops the
# stage. The unused spare buffers nearest each pin that the check names are listed, since one of them,
# wired in by the netlist edit, can take part of the wire.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_*_buf_* [$inst getName]] && [[$inst findITerm X] getNet] eq "NULL"} {
        lappend spares $inst
    }
}
set antenna_report $work/eco_route_antennas.txt
set handle [open $antenna_report w]
set broken 0
foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    set file $work/antenna_[$net getId].txt
    if {![check_antennas -net [$net getName] -report_file $file]} continue
    incr broken
    puts $handle "[$net getName] breaks an antenna rule, see $file"
    set report [open $file]
    set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $report]]
    close $report
    foreach {line pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        set nearest {}
        foreach spare $spares {
            lassign [$spare getLocation] spare_x spare_y
            lappend nearest [list [ord::dbu_to_microns [expr {abs($spare_x - $x) + abs($spare_y - $y)}]] [$spare getName]]
        }
        foreach spare [lrange [lsort -real -index 0 $nearest] 0 2] {
            puts $handle [format "  %s: unused spare %s at %.1f um" $pin [lindex $spare 1] [lindex $spare 0]]
        }
    }
}
puts $handle "antenna nets $broken of [llength $nets] listed"
close $handle
puts [exec cat $antenna_report]
if {$broken} {
    error "eco route: $broken listed nets break an antenna rule, listed in $antenna_report"
}

# the result, with its DEF beside it
file copy $work/spliced.odb $db_out
write_def $def_out
puts "eco route: [llength $nets] nets routed, $db_out and $def_out written"
