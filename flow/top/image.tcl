source flow/top/config.tcl
read_db $BUILD_DIR/$::env(IMAGE_STAGE).odb

# tiles under the supply straps, feed bars, taps and the spine, without names
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width $PLACE_IMAGE_WIDTH -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} -display_option {Nets/Signal false} \
    $REPORTS/$::env(IMAGE_STAGE).png
