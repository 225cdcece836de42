source flow/top/config.tcl
set_thread_count $THREADS
read_db $BUILD_DIR/2_3_straps.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# spine straps under every strap that crosses the rows
proc spine_straps {} {
    set block [ord::get_db_block]
    set bottom [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
    set top [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMax}]] end]
    set found {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne $::PDN_STRAP_LAYER} continue
                if {[$box yMin] < $bottom && [$box yMax] > $top} {
                    lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000}] $name]
                }
            }
        }
    }

    # one pair of straps in PDN_SPINE_STRAP_STEP, since each strap's via stacks close a column to the router
    set kept {}
    set index 0
    foreach strap [lsort -real -index 0 $found] {
        if {($index / 2) % $::PDN_SPINE_STRAP_STEP == 0} {
            lappend kept [lindex $strap 1] [lindex $strap 0]
        }
        incr index
    }
    return $kept
}

# rails and spine straps
define_pdn_grid -name spine -voltage_domains Core
add_pdn_stripe -grid spine -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / 1000.0}]
foreach {net centre} [spine_straps] {
    add_pdn_stripe -grid spine -layer $PDN_TILE_LAYER -width $PDN_SPINE_STRAP_WIDTH -nets $net \
        -offset [expr {$centre - $core_left}] -pitch $core_width -number_of_straps 1
}
# The stacks from the rails to the spine straps are kept to PDN_SPINE_VIA_COLUMNS cuts and their landings
# put on the routing tracks. Stacks as wide as the strap closed a 5.6 um column of Metal2 to Metal5 across
# every rail, so a net with pins in rows on both sides of a rail under a strap had no crossing there, and
# R31's net5880 kept a Metal3 short on a VSS landing through every repair pass.
add_pdn_connect -grid spine -layers [list Metal1 $PDN_TILE_LAYER] -max_columns $PDN_SPINE_VIA_COLUMNS \
    -ongrid $PDN_SPINE_VIA_ONGRID

# the drawn straps and bars join the spine straps, the tiles' supply pins and the bars along every overlap
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers [list $PDN_BAR_LAYER $PDN_STRAP_LAYER]

pdngen

# The spine straps cover the core's height, and pdngen leaves 8 um pieces of them over the tiles' outer
# edges, where the tiles' own TopMetal1 stops. They carry no current and come within 2 um of the tiles'
# fill, so they are removed with their vias.
set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tile_boxes [$inst getBBox]
    }
}
proc over_tile {sbox} {
    foreach tile $::tile_boxes {
        if {[$sbox xMin] < [$tile xMax] && [$sbox xMax] > [$tile xMin] &&
            [$sbox yMin] < [$tile yMax] && [$sbox yMax] > [$tile yMin]} {
            return 1
        }
    }
    return 0
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set pieces {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $PDN_TILE_LAYER
                && [$sbox getDX] == round($PDN_SPINE_STRAP_WIDTH * 1000) && [over_tile $sbox]} {
                lappend pieces [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        foreach sbox [$swire getWires] {
            if {[list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] in $pieces} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "spine strap pieces over the tiles removed: $removed shapes"

file delete $REPORTS/power_grid.txt
foreach net {VDD VSS} {
    tee -append -file $REPORTS/power_grid.txt "check_power_grid -net $net -floorplanning"
}
write_db $BUILD_DIR/2_4_pdn.odb
