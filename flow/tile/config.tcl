source [file join [file dirname [file normalize [info script]]] .. lib kit.tcl]

# design
set DESIGN tvd_tile
set RTL_FILES {rtl/common/*.sv rtl/tile/*.sv}
set RTL_PARAMS {TILE_COLS 32}
set SDC constraints/tvd_tile.sdc
set SDC_MODE func
set MACROS {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set CORNERS {slow fast}
set CLOCK_PORT clk
set CLOCK_PERIOD 9.708
set THREADS 4

# synthesis
set SYNTH_ABC_DRIVER sg13g2_buf_4
set SYNTH_ABC_LOAD_FF 10.0

# floorplan
# The first synthesis gives 382,600 um2 of cells at the floorplan (scan flops and tie cells in, mapper
# buffers out). With 17.5% growth from the tree and repair and 792,500 um2 of macros, a core of 2.39 mm2
# is 52% full at the final layout. The core is 100 um wider than high, so that two tiles and the 220 um
# spine match two tiles and the 20 um channel in the square outline.
set FP_CORE_WIDTH 1596.96
set FP_CORE_HEIGHT 1496.88
set FP_CORE_MARGIN {10.08 11.34}
# the check accepts a placed tile before growth (45%) up to 3 points above the final target
set FP_UTIL_WINDOW {45.0 55.0}
set FP_MACRO_GAP 20.0
set FP_MACRO_HALO 10.0
set FP_MACRO_PIN_HALO 10.0
set FP_CHANNEL_MOUTH 20.0
set FP_MACROS {
    u_mem_u {south west MX}
    u_mem_p {south west MX}
    u_mem_f {north west R0}
}
set FP_SIGNAL_LAYERS {Metal1 Metal5}
set FP_ROUTING_LAYERS {Metal2 Metal5}
set FP_TRACK_PITCH {0.48 0.42}
set FP_PIN_SIDES {
    north Metal4 {ld_* ul_* ctl_* halo_y_* halo_x_* mirror_* rst_n clk}
    east Metal3 {bist_* scan_*}
}
set FP_PIN_CORNER_SPAN 120.0

# power grid
set PDN_RAIL_WIDTH 0.44
set PDN_STRAP_LAYER TopMetal1
set PDN_STRAP_WIDTH 2.2
set PDN_STRAP_PITCH 75.6
set PDN_STRAP_OFFSET 13.6
set PDN_MACRO_LAYER Metal5
set PDN_MACRO_WIDTH 2.0
set PDN_MACRO_PITCH 25.0
set PDN_MACRO_OFFSET 10.0

# scan
set SCAN_ENABLE scan_en
set SCAN_IN scan_in
set SCAN_OUT scan_out
set SCAN_CHAINS 4
set SCAN_NOT_LAST {*.stage1_q*}

# placement
set PLACE_DENSITY 0.60
set PLACE_TIMING_DRIVEN 1
set PLACE_ROUTABILITY_DRIVEN 1
set PLACE_SETUP_MARGIN 0.0
set PLACE_HOLD_MARGIN 0.05
# repair judges slew at the driver, so a wide margin keeps the macro pins under their 0.6 ns limit
set PLACE_SLEW_MARGIN 40
set PLACE_CAP_MARGIN 20
set PLACE_PORT_BUFFER sg13g2_buf_4
set PLACE_CASE_PORTS {scan_en scan_mode}
set PLACE_IMAGE_WIDTH 500
