# The top's clock cells held on their sites while the legalizer settles the logic around them, used by
# flow/top/cts_balance.tcl and flow/top/cts_shift.tcl. clock_nets and sort_db_by_name come from
# flow/lib/clock.tcl.

# The clock tree's own cells (every standard cell that drives a clock net: buffers, clock gates, delay
# cells), placed on legal sites ahead of the logic and held FIRM while the legalizer moves the logic out
# of their way; release_clock_cells makes them PLACED again. In R62 the legalizer took the tree's new
# cells with all the others in the spine's full rows and put collection slot gates' buffers 57 to 75 um
# from their gates, the gate (one weak drive strength) then reading 184.6 ps of slew at the slow corner.
# Cells already on a free legal site stay; each other cell, in name order, takes the free site nearest
# to where the tree put it, among rows within CTS_HOLD_ROWS of it. Returns the cells held.
proc clock_cells {} {
    set cells {}
    foreach net [clock_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
            lappend cells $inst
        }
    }
    return [sort_db_by_name $cells]
}

proc hold_clock_cells {} {
    set block [ord::get_db_block]
    set cells [clock_cells]
    # rows by their y: x range, site width, orientation, and the taken spans
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set taken [dict create]
    foreach y $row_ys {
        dict set taken $y {}
    }
    # fixed cells and blockages take every row they cover
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lappend spans [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            } else {
                lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach span $spans {
        lassign $span x0 y0 x1 y1
        foreach y $row_ys {
            if {$y >= $y1 || [lindex [dict get $rows $y] 4] <= $y0} continue
            dict lappend taken $y [list $x0 $x1]
        }
    }
    # first the cells that sit legally and alone, then the rest at the nearest free site
    set moved {}
    set kept 0
    set pending {}
    foreach inst $cells {
        set box [$inst getBBox]
        set y [$box yMin]
        set fits 0
        if {[dict exists $rows $y]} {
            lassign [dict get $rows $y] row_x0 row_x1 site orient
            if {([$box xMin] - $row_x0) % $site == 0 && [$box xMin] >= $row_x0 && [$box xMax] <= $row_x1
                    && [$inst getOrient] eq $orient && [span_free [dict get $taken $y] [$box xMin] [$box xMax]]} {
                set fits 1
            }
        }
        if {$fits} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
            incr kept
        } else {
            lappend pending $inst
        }
    }
    set reach [expr {$::CTS_HOLD_ROWS * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set worst 0.0
    foreach inst $pending {
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set want_x [$box xMin]
        set want_y [$box yMin]
        set best ""
        set best_cost ""
        foreach y $row_ys {
            set dy [expr {abs($y - $want_y)}]
            if {$dy > $reach} continue
            if {$best_cost ne "" && $dy >= $best_cost} continue
            lassign [dict get $rows $y] row_x0 row_x1 site orient
            set x [free_site [dict get $taken $y] $row_x0 $row_x1 $site $width $want_x]
            if {$x eq ""} continue
            set cost [expr {abs($x - $want_x) + $dy}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $x $y $orient]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "hold_clock_cells: no free site within $::CTS_HOLD_ROWS rows of [$inst getName]"
        }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend moved $inst
        set worst [expr {max($worst, [ord::dbu_to_microns $best_cost])}]
    }
    foreach inst $cells {
        $inst setPlacementStatus FIRM
    }
    puts [format "clock cells held: %d, %d of them on their own sites, %d moved at most %.2f um" \
        [llength $cells] $kept [llength $moved] $worst]
    return $cells
}

proc span_free {spans x0 x1} {
    foreach span $spans {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 0
        }
    }
    return 1
}

# the free site of a row nearest to x for a cell of the given width, or "" where the row is full
proc free_site {spans row_x0 row_x1 site width x} {
    set spans [lsort -integer -index 0 $spans]
    set best ""
    set start $row_x0
    foreach span [list {*}$spans [list $row_x1 $row_x1]] {
        lassign $span span_x0 span_x1
        # the gap from start to span_x0, on the site grid
        set lo [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
        set hi [expr {$row_x0 + (($span_x0 - $width - $row_x0) / $site) * $site}]
        if {$span_x0 - $width - $row_x0 < 0} {
            set hi [expr {$lo - 1}]
        }
        if {$hi >= $lo} {
            set want [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
            set here [expr {min(max($want, $lo), $hi)}]
            if {$best eq "" || abs($here - $x) < abs($best - $x)} {
                set best $here
            }
        }
        set start [expr {max($start, $span_x1)}]
    }
    return $best
}

proc release_clock_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}
