source flow/top/open.tcl
set corner $::env(REPORT_CORNER)
set ::clock_tree_built 1
read_db $BUILD_DIR/6_final.odb
read_liberty $CELL_LIB($corner)
read_liberty [tile_lib $corner]
set ::env(SIGNOFF_MODE) $SDC_MODE
read_sdc $SDC
read_spef $BUILD_DIR/6_final_$corner.spef

# one corner per session, as sign-off times it
set report $REPORTS/clock_final_$corner.txt
set handle [open $report w]
puts $handle "6_final, corner $corner, extracted parasitics, late rising arrivals with derates"
lassign [tile_clock_latency $corner] tile_min tile_max
puts $handle [format "tile view clock-to-register latency %.3f to %.3f ns" $tile_min $tile_max]
set pins {}
foreach iterm [tile_clock_pins] {
    lappend pins [clock_arrival [pin_name $iterm]]
    puts $handle [format "tile pin %-16s %.3f ns" [pin_name $iterm] [lindex $pins end]]
}
set low [tcl::mathfunc::min {*}$pins]
set high [tcl::mathfunc::max {*}$pins]
puts $handle [format "tile pins %.3f to %.3f ns, matched within %.3f ns" $low $high [expr {$high - $low}]]
foreach clock {clk tck} {
    set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
    set arrivals [lmap pin [register_clock_pins $clock] {
        set value [clock_arrival $pin]
        expr {$value < $half ? $value : [continue]}
    }]
    puts $handle [format "%s rising-edge registers %d, %.3f to %.3f ns, mean %.3f ns" $clock [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}
puts $handle [format "clk registers against the tile pins plus the view's mean latency: %.3f ns" \
    [expr {[mean [lmap pin [register_clock_pins clk] {clock_arrival $pin}]] - [mean $pins] - ($tile_min + $tile_max) / 2.0}]]
close $handle
