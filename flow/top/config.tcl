source [file join [file dirname [file normalize [info script]]] .. lib kit.tcl]

# design
set DESIGN tvd_top
set TILE tvd_tile
set BUILD_DIR build/tvd_top
set REPORTS $BUILD_DIR/reports
set SDC constraints/tvd_top.sdc
set SDC_MODE func
set CORNERS {slow fast}
set CLOCK_PERIOD 9.708
set THREADS 4

# tile views
set TILE_VIEWS build/tvd_tile/views
set TILE_LEF $TILE_VIEWS/tvd_tile.lef
proc tile_lib {corner} {
    return $::TILE_VIEWS/tvd_tile_$corner.lib
}

# synthesis, with the kit macros that the common wrappers name
set SYNTH_MACROS {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set SYNTH_ABC_DRIVER sg13g2_buf_4
set SYNTH_ABC_LOAD_FF 10.0

# floorplan
set FP_TILES {
    u_tile_sw R0
    u_tile_nw MX
    u_tile_se MY
    u_tile_ne R180
}
set FP_CHANNEL 20.0
# spine rows sized for the first synthesis at 55% cell area
set FP_SPINE 260.0
set FP_SPINE_UTIL_MAX 0.60
# the north and south margins hold two supply feed bars each, 1 + 18 + 2 + 18 + 2 um
set FP_MARGIN 41.0
set FP_ROW_HALO 4.0
set FP_SIGNAL_LAYERS {Metal1 Metal5}
set FP_TRACK_PITCH {0.48 0.42}
set FP_PIN_LAYERS {Metal3 Metal5}
set FP_PIN_PITCH 0.84
set FP_PIN_DEPTH 1.0
set FP_PIN_GROUPS {
    scan {scan_en scan_mode scan_in* scan_out*}
    input {s_axis_*}
    clock {clk rst_n tck trst_n}
    output {m_axis_*}
    tap {tms tdi tdo tdo_en}
}

# scan
set SCAN_ENABLE scan_en

# power grid
set PDN_TILE_LAYER TopMetal1
set PDN_RAIL_WIDTH 0.44
set PDN_SPINE_STRAP_WIDTH 6.0
set PDN_STRAP_LAYER TopMetal2
set PDN_STRAP_WIDTH 20.0
set PDN_WIDE_SPACING 5.0
set PDN_WIDE_RUN 50.0
set PDN_BAR_LAYER TopMetal1
set PDN_BAR_WIDTH 18.0
set PDN_BAR_GAP 2.0
set PDN_EDGE_GAP 1.0
set PDN_OUTER_NET VSS
set PDN_TAPS_PER_EDGE 3
set PDN_TAP_DEPTH 2.0

# placement
set PLACE_DENSITY 0.65
set PLACE_PORT_BUFFER sg13g2_buf_2
set PLACE_CASE_PORTS {scan_en scan_mode}
set PLACE_SLEW_MARGIN 20
set PLACE_CAP_MARGIN 20
set PLACE_SETUP_MARGIN 0.05
set PLACE_HOLD_MARGIN 0.02
set PLACE_SIGNAL_LAYER Metal3
set PLACE_CLOCK_LAYER Metal5
set PLACE_IMAGE_WIDTH 480
