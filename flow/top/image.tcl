source flow/top/config.tcl
read_db $BUILD_DIR/$::env(IMAGE_STAGE).odb
set name $::env(IMAGE_STAGE)
if {[info exists ::env(IMAGE_NAME)]} {
    set name $::env(IMAGE_NAME)
}

# tiles under the supply straps, feed bars, taps and the spine, without names; signal wires once routed
set ::env(QT_QPA_PLATFORM) offscreen
set routed [expr {[regexp {^[56]_} $::env(IMAGE_STAGE)] ? "true" : "false"}]
save_image -width [expr {$routed ? $IMAGE_WIDTH : $PLACE_IMAGE_WIDTH}] -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} -display_option [list Nets/Signal $routed] \
    $REPORTS/$name.png
