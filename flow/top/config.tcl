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
set THREADS 8

# tile views
set TILE_VIEWS build/tvd_tile/views
set TILE_LEF $TILE_VIEWS/tvd_tile.lef
set TILE_GDS build/tvd_tile/6_final.gds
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
# The spine rows hold the synthesis at about 46% cell area. The tree, repair, hold buffers and tile-edge
# diodes add some 15 points, and every TopMetal1 spine strap blocks a 6 um column of Metal2 to Metal5
# with its via stacks: a 260 um spine, 62% full at the floorplan, still had 22,700 detailed-routing
# violations after three passes.
set FP_SPINE 340.0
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
set SCAN_IN scan_in
set SCAN_OUT scan_out
set SCAN_CLK_CHAINS {16 17 18}
set SCAN_TCK_CHAINS {19}
set SCAN_NOT_LAST {*.stage1_q*}
set SCAN_BAND_ROWS 4

# spare cells
# Two lines of 13 groups left a cell 152.7 um from the nearest group centre (R14), since a 250 um pitch
# and two lines over the 329 um high spine reach 149.6 um on paper. Three lines of 14 groups reach
# 128.5 um on paper.
set SPARE_GROUPS_X 14
set SPARE_GROUPS_Y 3
set SPARE_CELLS {
    sg13g2_sdfrbp_1 1
    sg13g2_inv_2 2
    sg13g2_buf_2 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_xor2_1 1
    sg13g2_mux2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
}
set SPARE_TIE sg13g2_tielo
set SPARE_TIE_FANOUT 8
set SPARE_DISTANCE 150.0
set SPARE_SHARE 1.0

# power grid
set PDN_TILE_LAYER TopMetal1
set PDN_RAIL_WIDTH 0.44
set PDN_SPINE_STRAP_WIDTH 6.0
# Via stacks as wide as the spine straps closed a 6 um column of Metal2 to Metal5 at every rail, and with
# a strap under every TopMetal2 strap 15% of the spine's width was closed. The rails' own drop between
# straps 151 um apart is a few microvolts, so the spine takes every second pair.
set PDN_SPINE_STRAP_STEP 2
# Four cuts a level, on the routing tracks, close about five Metal2 tracks of a rail against thirteen for
# stacks as wide as the strap. Two cuts (R36) put 3.6 mV across the stack that fed the worst rail, 86 uA
# through about 42 ohm, and the top's drop read 1.323% against its 1.3% limit.
set PDN_SPINE_VIA_COLUMNS 4
set PDN_SPINE_VIA_ONGRID {Metal2 Metal3 Metal4 Metal5}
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
# The density penalty grows more slowly than the placer's default (1.05 an iteration), since the scan
# flops, 18.2 um wide against 6.4 um bins, left lumps of overflow that diverged near 13% at any density
# from 0.60 to 0.70. At 1.03 the placer reaches its 10% target in about 650 iterations.
set PLACE_MAX_PHI_COEF 1.03
# One free site beside every cell (R11) left more detailed-routing markers than none, since it packed
# the spine's middle closer to the density limit.
set PLACE_PADDING 0
# a share of the rows near the die's centre kept free in global placement for the clock trees' buffers:
# stripes of the first width (um) at the second pitch, within the half width of the centre line
set PLACE_RESERVE_HALF_WIDTH 200.0
set PLACE_RESERVE_STRIPE {3.0 10.0}
set PLACE_PORT_BUFFER sg13g2_buf_2
set PLACE_CASE_PORTS {scan_en scan_mode}
set PLACE_SLEW_MARGIN 20
set PLACE_CAP_MARGIN 20
set PLACE_SETUP_MARGIN 0.05
set PLACE_HOLD_MARGIN 0.02
set PLACE_SIGNAL_LAYER Metal3
set PLACE_CLOCK_LAYER Metal5
# wire capacitance of the estimates at each corner against the kit's nominal, as RCX_CAPACITANCE_SCALE
set PLACE_CAPACITANCE_SCALE {slow 1.12 typ 1.0 fast 0.88}
set PLACE_IMAGE_WIDTH 480

# clock tree
set CTS_TILE_PIN clk
set CTS_PORT_BUFFER sg13g2_buf_16
set CTS_ROOT_BUFFER sg13g2_buf_16
set CTS_BUFFERS {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_BUFFER_DISTANCE 400
# R18's one clock pin over the slew limit shared a net with a register 1,000 um from the driver
set CTS_SINK_REACH 300.0
set CTS_REACH_BUFFER sg13g2_buf_8
# sign-off limits clock slew to 150 ps at the typical corner, and the tree is built to meet it at slow. The
# estimate below read up to 27 ps under R25's extracted slew on its clock pins above 0.1 ns, and on a
# target of 0.13 ns R27's worst extracted pin read 144.8 ps, so the target leaves 30 ps. A target of
# 0.115 ns needed 55 halfway buffers against 33 and widened the spread inside u_weight's trees.
set CTS_SLEW_TARGET 0.12
# Clock wire resistance (kohm/um) and capacitance (pF/um, scaled at each corner as PLACE_CAPACITANCE_SCALE)
# of the tree stages' estimates. The kit's Metal5 figures read 0.76 of R25's extracted slew on average at
# the slow corner over its 762 clock-tree buffer pins above 0.1 ns (RMS gap 32 ps), so that the tree
# stage saw 1 pin over 0.15 ns where the extraction found 44; these figures read 0.97 (RMS gap 8 ps).
set CTS_CLOCK_WIRE_RC {7.5e-4 2.0e-4}
# rounds of the tree stage's slew repair, each on the estimates that the one before left
set CTS_SLEW_ROUNDS 10
# rows above and below its place where a clock cell may take a site ahead of the logic (flow/lib/clock.tcl)
set CTS_HOLD_ROWS 20
set CTS_TRUNK_BUFFER sg13g2_buf_16
set CTS_TRUNK_STEP 400.0
set CTS_PIN_BUFFER_OFFSET 4.0
set CTS_PAD_CELLS {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set CTS_BALANCE_TOLERANCE 0.05
set CTS_BRANCH_TOLERANCE 0.1
set CTS_TILE_PIN_LIMIT 1.7
# the tile's budget and planned mean sink latency, used while its view comes from a database without a tree
set CTS_TILE_LATENCY_LIMIT 3.1
set CTS_TILE_LATENCY_PLAN 2.95
set CTS_SETUP_MARGIN 0.05
set CTS_HOLD_MARGIN 0.05
# rst_n reaches every flop within 5 ns in shift mode, and the routed wires read 0.15 ns later than the
# placement's estimate (R12), so that tree is repaired with room to spare
set CTS_SHIFT_SETUP_MARGIN 0.3

# routing
set ROUTE_SIGNAL_LAYERS Metal2-Metal5
set ROUTE_CLOCK_LAYERS Metal2-Metal5
set ANTENNA_CELL sg13g2_antennanp
set DECAP_CELLS {sg13g2_decap_8 sg13g2_decap_4}
set DECAP_SHARE 5.0
# A Metal2 adjustment of 0.5 left 318 router markers at the tenth pass against 571 with 0.3 (trial on R14's
# placement), while 0.65 on Metal2 and 0.5 on Metal3 kept global route from converging.
set GRT_ADJUSTMENTS {Metal2 0.5 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set GRT_CHANNEL_SLACK 20.0
# the extracted routes came out 1.87 ns slower than the global route's estimate in the weight unit (R16),
# so the repair after global route keeps a margin
set GRT_SETUP_MARGIN 0.2
set GRT_HOLD_MARGIN 0.05
set GRT_ANTENNA_MARGIN 30
# Without the non-default rule on the clock roots the router reached 0 markers at its ninth pass (R16)
# and at its twelfth (R17), at about 2 minutes a pass; the fix stage routes again whatever is left.
set DRT_END_ITERATION 12

# fix stage on the routed database
# The repaired and the antenna nets are routed again with passes enough to clear what the router left,
# since one pass over 361 repaired nets raised 411 markers to 1,793 (R14). Without the non-default rule
# on the clock roots the router's passes over the die's middle take about 2 minutes, not 20 to 40. A
# second and a third round give a diode to each input pin that the new routes bring within the antenna
# margin, and route again the nets of any marker left, since R14's and R16's hold buffers on s_axis_tdata
# were routed after the last antenna check, and R16's one short stayed through 17 passes.
set FIX_ROUNDS 3
set FIX_ITERATION 20
set FIX_MARKER_NETS 1
# rounds of rerouting the nets of markers that drt::check_drc finds after the router's clean report
set FIX_CHECK_ROUNDS 3
# over this many touched nets the pass routes the whole die again on its guides, not as an ECO
set FIX_REROUTE_NETS 500
# the new routes took 0.064 ns of R16's 0.05 ns hold margin at an input register
set FIX_HOLD_MARGIN 0.1
# the repaired nets' new routes cost R14 0.215 ns against the repair's estimate
set FIX_SETUP_MARGIN 0.15
# Margins, in percent, under which a driver is sized up on the extracted wires. With 5% the new routes
# took three pins 1.2% past their slew limit (R16).
set FIX_SLEW_MARGIN 10
set FIX_CAP_MARGIN 10
# a register clock pin farther than this (um) from its net's driver gets a buffer beside it
set FIX_CLOCK_REACH 300.0
set FIX_CLOCK_BUFFER sg13g2_buf_8
# A clock net with a load over this extracted slew (ns, worst corner) is split onto a copy of its buffer.
# Sign-off holds clock pins to 150 ps at the typical corner and the own check at every corner; the 10 ps
# left are for the new routes of the split nets.
set FIX_CLOCK_SLEW 0.14
# Bounds in shift mode on a port's path to tile pins (port, pins, ns at the slow corner). rst_n has 5.0 ns
# to every flop (interface); R23's flat timing read the tile's part from the top's last driver to the
# farthest tile flop at 3.547 ns against a required 4.652 ns (recovery 0.348 ns), which leaves the top
# 1.105 ns to the tile pins.
set FIX_SHIFT_PIN_BUDGETS {rst_n u_tile_*/rst_n 1.1}
set FIX_SHIFT_BUFFER sg13g2_buf_16
# the kit's stricter antenna deck read two gates at 203.5 against 200 that the router's check had passed (R12)
set FIX_ANTENNA_MARGIN 10
# the buffer that splits a wire whose antenna rule a diode did not relieve (gate area 0.315 um2, three times
# a delay cell's)
set FIX_ANTENNA_BUFFER sg13g2_buf_4
# The setup ECO stages after the passes (flow/top/setup_eco.tcl), in the flow's mode: paths under the
# target (ns, slow corner, the flow's own Liberty, which reads lower than sign-off's) get a buffer on
# their slowest net, where its transition at the path's load exceeds FIX_ECO_SLEW (ns).
set FIX_ECO_SETUP_TARGET 0.05
set FIX_ECO_PATHS 20
set FIX_ECO_SLEW 0.5
set FIX_ECO_BUFFER sg13g2_buf_4

# final
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set RCX_RULES $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# the kit's rules are nominal, so the slow corner takes 12% more capacitance and the fast one 12% less
set RCX_CAPACITANCE_SCALE {slow 1.12 typ 1.0 fast 0.88}
set IMAGE_WIDTH 1200

# stream-out fill, outside the tiles, which carry their own: TRANS keep-out, die edge keep-out and the
# cells skipped; Activ square size, pitch and keep-out; then for each metal its name, GDS layer, square
# size, pitch, keep-out from drawn metal, whether the tiles are skipped and the gap fill between the
# squares (min width, max length and space, or a dash for none), all in um
set METAL_FILL {
    5.0 1.0 tvd_tile
    4.6 5.2 1.6
    Metal1 8 2.0 2.5 0.45 1 -
    Metal2 10 2.0 2.6 0.5 1 1.0/5.0/0.42
    Metal3 30 2.0 2.6 0.5 1 1.0/5.0/0.42
    Metal4 50 2.0 2.6 0.5 1 -
    Metal5 67 3.0 4.5 0.6 1 -
    TopMetal1 126 6.0 9.5 3.5 1 -
}
