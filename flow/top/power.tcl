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
                    lappend found $name [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000}]
                }
            }
        }
    }
    return $found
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
add_pdn_connect -grid spine -layers [list Metal1 $PDN_TILE_LAYER]

# the drawn straps and bars join the spine straps, the tiles' supply pins and the bars along every overlap
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers [list $PDN_BAR_LAYER $PDN_STRAP_LAYER]

pdngen

file delete $REPORTS/power_grid.txt
foreach net {VDD VSS} {
    tee -append -file $REPORTS/power_grid.txt "check_power_grid -net $net -floorplanning"
}
write_db $BUILD_DIR/2_4_pdn.odb
