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

# spare cells
# Grid cells of at most 200 x 190 um keep all of their logic within 150 um of the group near their centre.
set SPARE_PREFIX spare_
set SPARE_RADIUS 150.0
set SPARE_PITCH {200.0 190.0}
set SPARE_GROUP {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_sdfrbp_1}
set SPARE_EXTRA {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1}
# the tree, repair and port buffers still add cells, so the spares are sized above the 1% floor
set SPARE_SHARE 1.25
set SPARE_CLOCK_PIN CLK

# clock tree
set CTS_ROOT_BUFFER sg13g2_buf_16
set CTS_BUFFERS {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_TREE_BUFFER sg13g2_buf_16
# A leaf drives at most eight flop clock pins within 60 um, which sg13g2_buf_4 does within the slew limit.
# With sg13g2_buf_16 leaves the tree drew 16.2 mW of the tile's 75.5 mW (R40); sg13g2_buf_4 leaves took
# 6.2 mW off the tree stage's estimate, with insertion 0.04 ns later and spread 0.05 ns narrower.
set CTS_SINK_BUFFER sg13g2_buf_4
# the kit's fanout limit of 8 binds the tree too
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
# one leaf for the four clock pins of each macro
set CTS_MACRO_CLUSTER_SIZE 4
set CTS_BUFFER_DISTANCE 300
set CTS_LAYERS {Metal2 Metal5}
set CTS_MACRO_CLOCK_PINS *CLK
set CTS_SKEW_BUFFER sg13g2_buf_4
set CTS_SINK_REACH 300.0
set CTS_REACH_BUFFER sg13g2_buf_8
set CTS_PAD_BUFFER sg13g2_buf_1
# A macro's branch loses a delay buffer (about 0.1 ns) while the macro is clocked more than the lag after
# its earliest capture register, and the capture registers still less than the lead behind it then get a
# buffer. The lead covers the 0.011 to 0.034 ns by which capture registers came closer to their macro
# from these estimates to flat timing over both levels (R15 under R18). R15 needed 0.14 ns for one
# register that the tree builder hung 350 um from its leaf driver, which the far-sink buffers now serve.
set CTS_MACRO_LEAD 0.08
set CTS_MACRO_LAG 0.05
set CTS_DELAY_BUFFERS delaybuf_*
# Register branches more than this behind the median lose a delay buffer. It is tighter than the early
# window, since the tree builder's delay chains carry little wire and keep their delay after extraction,
# while the wired branches come out about 0.1 ns faster.
set CTS_LATE_WINDOW 0.05
# sinks more than this ahead of the median get a buffer, since a sink hung one level up the tree arrives
# about 0.1 ns early and widens the spread
set CTS_EARLY_WINDOW 0.06
set CTS_SETUP_MARGIN 0.05
set CTS_HOLD_MARGIN 0.1
set CTS_HOLD_PAD_MARGIN 0.35
set CTS_HOLD_PAD_CELL sg13g2_dlygate4sd1_1

# global routing
set GRT_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set GRT_CONGESTION_ITERATIONS 50
set GRT_SETUP_MARGIN 0.0
# extraction reads up to 0.26 ns less hold slack than the global routes, at SRAM inputs above all
set GRT_HOLD_MARGIN 0.15
set GRT_ANTENNA_DIODE sg13g2_antennanp
set GRT_ANTENNA_ITERATIONS 5
set GRT_ANTENNA_MARGIN 10

# decap, inserted before detailed routing so that the router sees it
set DECAP_CELLS {sg13g2_decap_8 sg13g2_decap_4}
set DECAP_SHARE 5.0
set DECAP_SHARE_FLOOR 4.0
set DECAP_SUPPLY 1.08

# detailed routing
set DRT_END_ITERATION 64
set DRT_ANTENNA_ROUNDS 3

# repair on the extracted routes
# the touched nets are routed again after the repair, so slew and capacitance keep a margin
set ECO_SLEW_MARGIN 10
set ECO_CAP_MARGIN 10
set ECO_HOLD_MARGIN 0.05
# SRAM capture registers clocked less than this after their macro on the extracted routes get a buffer
set ECO_CAPTURE_LEAD 0.02
# rst_n's bound in shift mode, which the func-mode repairs do not time: the buffers on the worst path are
# sized to this cell until the slow corner has this margin (ns) on the extracted routes
set ECO_RESET_BUFFER sg13g2_buf_8
set ECO_RESET_MARGIN 0.3
set ECO_RESET_ROUNDS 6

# final
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set RCX_RULES $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# the kit's extraction rules are nominal, so the slow corner takes 12% more capacitance and the fast one 12% less
set RCX_CAPACITANCE_SCALE {slow 1.12 typ 1.0 fast 0.88}
set FINAL_IMAGE_WIDTH 360
set FINAL_IMAGE_HIDDEN {Metal1 Via1 Metal2 Via2}

# fill in the stream-out: TRANS keep-out, die edge keep-out and the macro cells; Activ square size, pitch
# and keep-out (it stays off every cell outline); then for each metal its name, GDS layer, square size,
# pitch, keep-out from drawn metal, whether macros are skipped and the gap fill (all in um). Metal1 follows
# the rows (pitch across, row height, offset up), so that a square fits between the rails of every empty row.
# The gap fill (min width, max length and space, or a dash for none) fills what the squares leave between
# the routes, since squares alone bring Metal2 and Metal3 to only about 20% where the routing is dense.
# TopMetal2 is left empty, since the top runs its 20 um straps over every TopMetal1 strap of the tile.
set METAL_FILL {
    5.0 1.0 RM_IHPSG13_.*
    4.6 5.1 1.45
    Metal1 8 2.0 2.5/3.78/0.89 0.45 1 -
    Metal2 10 2.0 2.5 0.45 1 1.0/5.0/0.42
    Metal3 30 2.0 2.6 0.5 1 1.0/5.0/0.42
    Metal4 50 2.0 2.6 0.5 1 -
    Metal5 67 3.0 4.5 0.6 0 -
    TopMetal1 126 6.0 9.5 3.5 0 -
}
