# Clock-net edits in the database, shared by the tree stage (flow/top/cts.tcl) and the repair passes on
# the routed database (flow/top/route_fix.tcl). iterm_centre comes from flow/lib/clock.tcl.

# an instance placed with its centre at the given point (um), for the legalizer to settle
proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] \
        [expr {round($y * $dbu) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# a new buffer instance on the given input net, driving the given load pins on a new clock net
proc drive_loads {inst input name loads} {
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# a buffer of the given cell ahead of loads that share a net, all edits made in the database
set buffer_count 0
proc odb_buffer {master name loads x y} {
    set number [incr ::buffer_count]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_$number]
    drive_loads $inst [[lindex $loads 0] getNet] ${name}_net_$number $loads
    place_at $inst $x $y
}

# A buffer's loads split in two halves along the longer side of their box, the second half on a copy of
# the buffer beside it on the same input net, so that the node stays where the tree builder put it. The
# copies are named PREFIX_N and their nets PREFIX_net_N; returns the copy.
set clone_count 0
proc clone_split {driver loads {prefix clock_clone}} {
    set block [ord::get_db_block]
    set inst [$driver getInst]
    set points [lmap iterm $loads {iterm_centre $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
    set second [lmap index [lrange $order [expr {[llength $loads] / 2}] end] {lindex $loads $index}]
    set number [incr ::clone_count]
    set clone [odb::dbInst_create $block [$inst getMaster] ${prefix}_$number]
    drive_loads $clone [[$inst findITerm A] getNet] ${prefix}_net_$number $second
    lassign [iterm_centre [$inst findITerm X]] x y
    place_at $clone $x $y
    return $clone
}
