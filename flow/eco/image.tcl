source flow/top/config.tcl
set BUILD_DIR $::env(ECO_TOP_BUILD)
set REPORTS $BUILD_DIR/reports
read_db $BUILD_DIR/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# used spares in yellow (highlight group 1) and the ECO's nets in red (group 4)
set handle [open $REPORTS/spare_functions.txt]
set spares [lmap line [split [string trim [read $handle]] \n] {lindex $line 0}]
close $handle
set handle [open $REPORTS/eco_nets.txt]
set nets [split [string trim [read $handle]] \n]
close $handle
set box {}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no spare $name"
    }
    gui::highlight_inst $name 1
    set bbox [$inst getBBox]
    set box [expr {$box eq "" ? [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] \
        : [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
            [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]}]
}
foreach name $nets {
    if {[$block findNet $name] ne "NULL" && ![string match spare_*_low_* $name]} {
        gui::highlight_net $name 4
    }
}
foreach group [lsort -unique [lmap name $spares {lindex [split $name _] 1}]] {
    set members [lsearch -all -inline $spares spare_${group}_*]
    set bbox [[$block findInst [lindex $members 0]] getBBox]
    add_label -position [list [expr {[$bbox xMin] / double($units)}] [expr {[$bbox yMax] / double($units) + 8}]] \
        -anchor "bottom center" -color yellow -size 14 "spare group $group"
}

# cells as outlines, routing and cut layers shown only in the close view
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}
set margin [expr {60 * $units}]
set close [lmap value [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]] {expr {double($value) / $units}}]
set image $REPORTS/tvd_top_eco_spares.png
file delete $image
save_image -area $close -width $IMAGE_WIDTH {*}$hidden -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Blockages/Placement false} -display_option {Misc/Instances/Pins false} $image
if {![file exists $image]} {
    error "no picture written to $image"
}
