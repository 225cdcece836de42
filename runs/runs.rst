====
Runs
====

One row a run that decided something. Timing is at the slow corner in
``func`` for setup (WNS, TNS) and at the fast corner for hold, with 5% OCV and
0.3 ns setup uncertainty. Area is standard-cell area without macros. Runs before
the clock tree use ideal clocks and estimated parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells / area (um2)
   * - R1 first synthesis (W = 32)
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,437 cells (14,698 without buffers), 3,552 flops
   * - R2 first synthesis
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,353 cells without buffers, 4,243 flops
   * - R3 tile placement (record ``2026-12-25-placement.rst``)
     - tile
     - placement
     - +0.139
     - 0
     - +0.050
     - 
     - 
     - 20,621 / 402,860
   * - R4 top placement (same record)
     - top
     - placement
     - -0.14
     - -0.14
     - +0.14
     - 
     - 
     - 25,841 / 499,786
   * - R5 top global route (record ``2026-12-25-top-weight.rst``)
     - top
     - global route
     - -1.178
     - -4.070
     - +0.006
     - 0
     - 
     - 
   * - R6 top placement after the weight-unit stage split
     - top
     - placement
     - +0.04
     - 0
     - +0.13
     - 
     - 
     - 21,567 cells at floorplan, 55.9% of the spine rows
   * - R7 tile sign-off, first whole run (record ``2026-12-25-tile-signoff.rst``)
     - tile
     - routed, GDS
     - +0.724
     - 0
     - -0.005
     - 0
     - 43 (fill spacing, TopMetal2 density)
     - 22,786 / 460,141
   * - R8 tile sign-off, second whole run (record ``2026-12-25-tile-signoff.rst``)
     - tile
     - routed, filled GDS
     - +0.710
     - 0
     - +0.009
     - 0
     - 1 (TopMetal2 density)
     - 22,991 / 463,781
   * - R9 tile sign-off, third whole run, after the reroute (SIGNOFF OPEN)
     - tile
     - routed, filled GDS, views
     - +0.721
     - 0
     - +0.035
     - 0
     - 1 (TopMetal2 density)
     - 23,123 / 465,610
   * - R10 tile sign-off, whole run with ``--record`` (figures in ``runs/signoff.csv``)
     - tile
     - routed, filled GDS, views
     - +0.721
     - 0
     - +0.035
     - 0
     - 1 (TopMetal2 density)
     - 23,123 / 465,610
   * - R11 top route, padded placement (record ``2026-12-25-top-route.rst``)
     - top
     - detailed route, stopped in pass 11 with 221 markers
     - -0.012 (global route)
     - -0.025
     - -0.163
     - 0
     - 
     - 
   * - R12 top sign-off, whole run on the previous flow's routes (record ``2026-12-25-top-route.rst``)
     - top
     - routed, fix stage, filled and merged GDS
     - +0.130 (func); -0.153 (shift recovery)
     - 
     - +0.070
     - 0
     - 45 (router spacing 6, TopMetal1 fill 32, density 7); 10 router shorts
     - 29,936 / 614,670
   * - R13 tile sign-off, frozen RTL, whole run with ``--record`` (record ``2026-12-25-frozen-rebuild.rst``)
     - tile
     - routed, filled GDS, views
     - +0.858
     - 0
     - +0.023
     - 0
     - 1 (TopMetal2 density); electrical 2 pins
     - 23,186 / 465,279
   * - R14 top, frozen RTL, route, fix stage and whole sign-off with ``--record`` (record ``2026-12-25-frozen-rebuild.rst``)
     - top
     - routed (411 markers), fix stage (1,793), filled and merged GDS
     - -0.210
     - -0.982
     - +0.072
     - 0
     - 169 (router spacing and width); 294 router shorts
     - 30,143 / 615,207
   * - R15 tile, fix stage on the extracted routes, whole sign-off with ``--record`` (record ``2026-12-26-clean-routes.rst``)
     - tile
     - routed, fix stage, filled GDS, views
     - +0.858
     - 0
     - +0.041
     - 0
     - 1 (TopMetal2 density)
     - 23,192 / 465,388
   * - R16 top, no non-default rule on the tree's roots, Metal2 adjustment 0.5; sign-off stopped after its timing checks (record ``2026-12-26-clean-routes.rst``)
     - top
     - routed (0 markers at pass 9), fix stage (2 markers, 2 antenna nets), filled and merged GDS
     - passes in sign-off (flow report -0.12)
     - 
     - passes in sign-off (flow report -0.01)
     - 0
     - not run
     - 
   * - R17 top, corner-scaled wire estimates, fix stage in three rounds; sign-off's timing, routing, antenna, electrical and clock checks only (record ``2026-12-26-clean-routes.rst``)
     - top
     - routed (0 markers at pass 12), fix stage (0 markers, 0 antenna nets), filled and merged GDS
     - -0.173
     - -0.173
     - passes in sign-off (flow report +0.08)
     - 0
     - not run
     - 
   * - R18 top, far clock pins buffered, second repair pass ``5_4_eco``; whole sign-off with ``--record`` (record ``2026-12-26-clean-routes.rst``)
     - top
     - routed (0 markers), two repair passes (0 markers, 0 antenna nets), filled and merged GDS
     - +0.161
     - 0
     - +0.118
     - 0
     - 0; 1 clock pin at 172.6 ps (typical)
     - 31,442 / 635,289
   * - R19 tile, far clock sinks moved or chained, macro lead 0.08 ns; whole sign-off with ``--record`` (record ``2026-12-26-closure.rst``)
     - tile
     - routed, fix stage, filled GDS, views
     - +0.748
     - 0
     - +0.072
     - 0
     - 0; SIGNOFF PASS; own spread over both levels 0.409 ns (under R18)
     - 23,264 / 466,557
   * - R20 top on R19, clock slew built in at the tree; stopped in its second repair pass by RSZ-0074 (same record)
     - top
     - routed (0 markers), first repair pass, second pass stopped
     - +0.044 (flow, after the first pass)
     - 
     - +0.090 (flow, fast)
     - 0
     - not run
     - 
   * - R21 tile, far sinks within two reaches keep their wire; whole sign-off with ``--record`` and a release run (same record)
     - tile
     - routed, fix stage, filled GDS, views
     - +0.747
     - 0
     - +0.073
     - 0
     - 0; SIGNOFF PASS, also with ``--release``
     - 23,266 / 466,415
   * - R22 top on R21, clock tree built to the slew limit at the slow corner; its first repair pass did not route, as an ECO (15, then 209 markers) nor as a whole-die route (222 after 11 passes) (same record)
     - top
     - routed (1 marker), first repair pass not routed
     - +0.104 (flow, repaired, old parasitics)
     - 
     - +0.100 (flow, fast)
     - 1 (detailed route)
     - not run
     - 
   * - R23 top on R21, stripes kept free at the spine's middle in global placement, shift-mode repair pass; whole sign-off with ``--record`` (same record)
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - +0.250 (func), +0.199 (shift)
     - 0
     - +0.118
     - 0
     - 0; SIGNOFF PASS; own checks: flat timing -0.624 ns (shift), 47 clock pins over 150 ps
     - 31,771 / 641,848
   * - R24 top, R23's routes with halfway clock buffers and the rst_n bound in the repair passes; whole sign-off with ``--record`` (same record)
     - top
     - routed, three repair passes, filled and merged GDS
     - +0.201 (func), +0.239 (shift); flow's own report -0.03 (func)
     - 0
     - +0.063
     - 0
     - 0; SIGNOFF PASS; own checks: flat timing pass, 10 clock pins over 150 ps, skew over both levels 0.953 ns (limit 0.7)
     - 32,054 / 649,143
   * - R25 top on R21, R23 with the rst_n bound in the shift-mode pass; whole sign-off with ``--record`` and a release run (same record)
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - +0.250 (func), +0.201 (shift)
     - 0
     - +0.118
     - 0
     - 0, also with the kit's extra rules; SIGNOFF PASS; own checks pass but clock slew (47 pins over 150 ps at slow)
     - 31,772 / 641,929
   * - R26 top on R22, the design of R25 by ``make signoff`` in a fresh clone with an empty build folder; whole sign-off with ``--record`` (record ``2026-12-26-release.rst``)
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - +0.099 (func), +0.406 (shift)
     - 0
     - +0.114
     - 0
     - 0; SIGNOFF PASS; own checks: flat timing -0.020 ns (func), 44 clock pins over 150 ps
     - 31,725 / 641,211
   * - R22 tile, the same build (same record)
     - tile
     - routed, fix stage, filled GDS, views
     - +0.750
     - 0
     - +0.070
     - 0
     - 0; SIGNOFF PASS
     - 23,262 / 466,388
   * - R27 top on R21 from R25's placement, clock slew repaired at the tree stage on fitted clock wires (target 0.13 ns); no sign-off run (same record)
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - +0.08 (flow)
     - 
     - +0.10 (flow, fast)
     - 0
     - not run; worst clock pin 144.8 ps at slow on the flow's extraction
     - 
   * - R23 tile, release build at commit 75589db by ``make signoff`` from an empty build folder; whole sign-off with ``--record`` and a release run (same record)
     - tile
     - routed, fix stage, filled GDS, views
     - +0.759
     - 0
     - +0.075
     - 0
     - 0; SIGNOFF PASS, also with ``--release``
     - 23,260 / 466,361
   * - R28 top on R23, the same build (target 0.12 ns); whole sign-off with ``--record`` (same record)
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - +0.217 (func), +0.390 (shift)
     - 0
     - +0.116
     - 0
     - 0; SIGNOFF FAIL: fanout (15 clock drivers over 8), one antenna net; own checks: clock slew, clock tree, flat timing pass
     - 31,631 / 641,459
   * - R29 top on R23, R28's build rerun from the tree stage with the fanout bound, and the antenna buffer in its shift-mode pass (same record)
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - +0.245 (func), +0.721 (shift)
     - 0
     - +0.114
     - 0
     - 0; SIGNOFF PASS; own checks: clock tree, flat timing pass, clock slew 2 pins at 151.2 ps
     - 31,583 / 640,901
   * - R30 tile, ``make signoff`` at 8d4f2af from an empty build folder; whole sign-off with ``--record`` (record ``2026-12-26-release-1.0.rst``)
     - tile
     - routed, repaired, filled and merged GDS, views
     - +0.746
     - 0
     - +0.075
     - 0
     - 0; SIGNOFF PASS
     - 23,266 / 466,404
   * - R31 top on R30, the same build; sign-off stopped after its routing, LVS and timing results (same record)
     - top
     - routed, three repair passes (3 markers left), filled and merged GDS
     - +0.10 (flow's final report)
     - not read
     - +0.10 (flow's final report)
     - 0
     - 1 short (VSS to net5880 on Metal3); SIGNOFF FAIL on routing and LVS
     - not read
   * - R32 top on R23, R29's shift-mode repair pass again with clock nets over 0.14 ns of extracted slew split; ``signoff run --only timing`` and three own checks (same record)
     - top
     - routed (0 markers), filled and merged GDS
     - +0.178 (func), +0.721 (shift)
     - 0
     - +0.084
     - 0
     - not run; own checks: clock slew (143.4 ps), clock tree, flat timing pass
     - not read
   * - R33 tile, release 1.0: ``make signoff`` at a652aca from an empty build folder; whole sign-off with ``--record`` and a release run (same record)
     - tile
     - routed, repaired, filled and merged GDS, views
     - +0.755
     - 0
     - +0.069
     - 0
     - 0; SIGNOFF PASS, also with ``--release``
     - 23,252 / 466,306
   * - R34 top on R33, release 1.0, the same build; whole sign-off with ``--record`` and a release run (same record)
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - +0.283 (func), +0.623 (shift)
     - 0
     - +0.084
     - 0
     - 0, also with the kit's extra rules; SIGNOFF PASS, also with ``--release``; every own check passes (the timing models at 1650180)
     - 31,635 / 641,855
   * - R35 tile: ``make tile-signoff`` at ca68e4c from an empty build folder (tree sinks in name order); whole sign-off with ``--record``
     - tile
     - routed, repaired, filled and merged GDS, views
     - +0.758
     - 0
     - +0.069
     - 0
     - 0; SIGNOFF PASS
     - 23,247 / 466,279
   * - R36 top on R35, the same clone moved to bb3ad36 (converging global placement, two-cut spine via stacks, marker stop); whole sign-off with ``--record``
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - +0.178 (func), +0.899 (shift)
     - 0
     - +0.112
     - 0
     - 0; SIGNOFF FAIL on IR drop, 1.323% against 1.3%
     - 31,393 / 638,496
   * - R37 tile, a second clone built side by side with R35
     - tile
     - as R35
     - +0.758
     - 0
     - +0.069
     - 0
     - 0; SIGNOFF PASS; every stage file and figure equal to R35's
     - 23,247 / 466,279
   * - R38 top on R37, side by side with R36
     - top
     - as R36
     - +0.178 (func), +0.899 (shift)
     - 0
     - +0.112
     - 0
     - 0; SIGNOFF FAIL on IR drop as R36; every stage file, the GDS and every figure equal to R36's
     - 31,393 / 638,496
   * - R39 top on R35's tile (a copy), at 2606240: four-cut spine via stacks; ``make top-gds`` and ``make top-signoff`` in a fresh clone; a single build
     - top
     - routed (0 markers), three repair passes, filled and merged GDS
     - -0.046 (func, one endpoint)
     - -0.046
     - see record
     - 0
     - 0; IR drop passes (1.212%); SIGNOFF FAIL on setup, one endpoint
     - see record
   * - R40 tile: ``make tile-signoff`` at 64210f6 in a fresh clone with an empty build folder; whole sign-off with ``--record``
     - tile
     - routed, repaired, filled and merged GDS, views
     - +0.758
     - 0
     - +0.069
     - 0
     - 0; SIGNOFF PASS, also with ``--release``; every stage file and figure equal to R35's
     - 23,247 / 466,279
   * - R41 tile, a second clone built side by side with R40
     - tile
     - as R40
     - +0.758
     - 0
     - +0.069
     - 0
     - 0; SIGNOFF PASS; every stage file and figure equal to R40's
     - 23,247 / 466,279
   * - R42 top on R40, the same clone moved to 134e0bf (setup ECO stages); ``make top-gds`` and ``make signoff``, whole sign-off with ``--record``
     - top
     - routed (0 markers), three repair passes, two setup ECO stages (one buffer), filled and merged GDS
     - +0.203 (func), +0.862 (shift)
     - 0
     - +0.114
     - 0
     - 0, also with the kit's extra rules (on R44's equal GDS); SIGNOFF PASS, also with ``--release``; every own check passes
     - 31,373 / 638,097
   * - R43 top on R41, side by side with R42
     - top
     - as R42
     - +0.203 (func), +0.862 (shift)
     - 0
     - +0.114
     - 0
     - 0; SIGNOFF PASS; every stage file, the GDS and every figure equal to R42's; every own check passes
     - 31,373 / 638,097
   * - R44 R39's build copied, its last routes taken through the ECO stages of 134e0bf by hand; sign-off without ``--record``, and the kit's extra DRC rules
     - top
     - as R42 (GDS equal to R42's)
     - +0.203 (func), +0.862 (shift)
     - 0
     - +0.114
     - 0
     - 0, also with the kit's extra rules; every item passes but ``record`` (against R34's figures)
     - 31,373 / 638,097
   * - R45 release 1.1's metal ECO on R42 (spare map, route with every other net held, final, GDS), ``make eco-signoff`` with ``--record`` of ``signoff/tvd_top_eco.toml``
     - top
     - ECO routed (0 markers, 0 antenna violations), fill redone around the new wires, merged GDS
     - +0.202 (func), +0.860 (shift)
     - 0
     - +0.114
     - 0
     - 0; SIGNOFF PASS; ``frozen``: cells added, moved, removed and resized 0, 46 nets rerouted; SIGNOFF PASS also with ``--release``; every own check passes (``make own-checks-eco``)
     - 31,373 / 638,097
   * - R46 ``make signoff`` in a fresh clone at 304ab3f with R42's and R40's build folders copied in
     - top
     - as R45 (map, route, final database, DEF and netlist equal to R45's)
     - +0.202 (func), +0.860 (shift)
     - 0
     - +0.114
     - 0
     - 0; SIGNOFF PASS at 68c4d99, every figure equal to R45's; every own check passes (``make own-checks``, ``make own-checks-eco``); hand-off of release 1.1 at cfa75a9
     - 31,373 / 638,097
   * - R47 release 2.0's first build: ``make signoff`` in a fresh clone with an empty build folder at 2b3fb3b, tile clock tree leaves on ``sg13g2_buf_4`` (record ``2026-12-27-release-2.0.rst``)
     - tile
     - signed off
     - +0.600
     - 0
     - +0.075
     - 0
     - 0; SIGNOFF PASS; power 69.24 mW (R40 75.47)
     - 23,141 / 451,288
   * - R48 top on R47, the same clone
     - top
     - signed off
     - +0.320 (func), +0.795 (shift)
     - 0
     - +0.080
     - 0
     - 0, also with the kit's extra rules; SIGNOFF PASS; power 285.98 mW (goal 290.0); own checks: capture rule -0.072 ns (36 registers), strict antenna deck 8 markers in the tile and 24 at the top, every other check passes, the abstract check with arrivals within 0.012 ns
     - 31,180 / 636,838
   * - R49 tile, a second fresh clone at 95da189
     - tile
     - signed off
     - +0.600
     - 0
     - +0.075
     - 0
     - 0; SIGNOFF PASS; every stage file and the GDS equal to R47's
     - 23,141 / 451,288
   * - R50 top on R49, the same clone
     - top
     - stopped in its setup ECO stage after R48's own checks failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - R51 tile at b1d7ba6 in the main checkout: R47's stages to the route, then the repair on the extracted routes with the capture buffers and the antenna margin diodes
     - tile
     - signed off
     - +0.717
     - 0
     - +0.073
     - 0
     - 0; SIGNOFF PASS; power 69.26 mW; capture registers at least +0.046 ns after their SRAM (tile alone); strict antenna deck 0 markers
     - 23,161 / 451,443
   * - R52 top on R51, the same checkout
     - top
     - signed off
     - +0.301 (func), +0.943 (shift)
     - 0
     - +0.116
     - 0
     - 0; SIGNOFF PASS; power 286.06 mW (goal 290.0); own checks pass but the strict antenna deck at the top (8 markers, a hold cell on a tile input pin); abstract check pass by hand; timing-model check not run
     - 31,178 / 636,735
   * - R53, R54 in a fresh clone at fb8ba73
     - tile, top
     - stopped after the tile's synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - R55 tile, fresh clone with an empty build folder, at fb8ba73 (release 2.0)
     - tile
     - signed off
     - +0.717
     - 0
     - +0.075
     - 0
     - 0; SIGNOFF PASS; power 69.26 mW; 153 input pin diodes; strict antenna deck 0 markers
     - 23,313 / 452,270
   * - R56 top on R55, the same clone, repair and later stages at 8966234 (release 2.0)
     - top
     - signed off
     - +0.301 (func), +0.734 (shift)
     - 0
     - +0.111
     - 0
     - 0; SIGNOFF PASS; power 286.14 mW (goal 290.0); first repair pass stopped at fb8ba73 and 74874da on two router markers, cleared at 8966234 by mirroring the cell; every own check passes; kit's extra DRC rules pass
     - 31,200 / 637,114
   * - R57 tile, second fresh clone with an empty build folder, at 74874da
     - tile
     - final and GDS; sign-off stopped
     - 
     - 
     - 
     - 
     - final database, DEF, netlist and GDS equal to R55's
     - 
   * - R58 top on R57
     - top
     - not started
     - 
     - 
     - 
     - 
     - 
     - 
   * - R59 tile, one ``make signoff`` in a fresh clone of 3ad7d73 with an empty build folder
     - tile
     - signed off
     - +0.717
     - 0
     - +0.075
     - 0
     - 0; SIGNOFF PASS; final database, DEF, netlist and GDS equal to R55's, every sign-off figure equal but the simulation's wall time
     - 23,313 / 452,270
   * - R60 top on R59, the same ``make signoff``
     - top
     - lost: the machine that ran it was replaced before it ended, and no result was kept
     - 
     - 
     - 
     - 
     - 
     - 
   * - R61 tile, ``make signoff`` in a fresh clone of 6120d6b (the RTL repairs) with an empty build folder
     - tile
     - signed off
     - +0.792
     - 0
     - +0.072
     - 0
     - 0; SIGNOFF PASS, 69.42 mW
     - 23,313 / 452,462
   * - R62 top on R61, the same ``make signoff``
     - top
     - signed off; own checks flat timing (shift, -0.726 ns) and clock slew (184.6 ps) failed
     - +0.293
     - 0
     - +0.107
     - 0
     - 0; SIGNOFF PASS, 286.88 mW
     - 31,933 / 647,325
   * - R63 tile, ``make signoff`` in a fresh clone of cd1f615 (repairs and their benches)
     - tile
     - signed off; final database, DEF, netlist and GDS equal to R61's
     - +0.792
     - 0
     - +0.072
     - 0
     - 0; SIGNOFF PASS with the new bench's fault caught
     - 23,313 / 452,462
   * - R64 top on R63, the same ``make signoff``
     - top
     - stopped in its third repair pass once R62's own checks had failed; the databases of its first two repair passes equal R62's
     - 
     - 
     - 
     - 
     - 
     - 
   * - R65 tile, ``make -j2 signoff`` in a fresh clone of 5090e48 (the tile's rst_n bound), moved to 1e8e6a1 at the detailed route
     - tile
     - signed off
     - +0.792 (shift +0.307, rst_n)
     - 0
     - +0.072
     - 0
     - 0; SIGNOFF PASS, 69.42 mW
     - 23,313 / 452,577
   * - R66 top on R65, the same ``make signoff``, with the buffer beside a clock driver (1e8e6a1, reverted in 9a116df)
     - top
     - sign-off failing, not finished when this row was written: port skew 1.291 ns against 1.2 ns (shift, slow); the repair passes left clock nets at up to 268.3 ps, and the first setup ECO stage began at -0.897 ns
     - -0.08 (flow)
     - -0.39 (flow)
     - 
     - 
     - 
     - 
   * - R67 tile, ``make -j2 signoff`` in a fresh clone of 0d419e7 (the top's clock cells held on their sites) with an empty build folder
     - tile
     - signed off; final files equal to R65's (GDS and slow view compared)
     - +0.792 (shift +0.307, rst_n recovery)
     - 0
     - +0.072
     - 0
     - 0; SIGNOFF PASS, 69.42 mW
     - 23,313 / 452,577
   * - R68 top on R67, the same ``make signoff``
     - top
     - signed off; every own check passes (flat timing shift +0.343 ns, clock slew 143.9 ps at a tile register, 0 pins over 150 ps)
     - +0.346
     - 0
     - +0.094
     - 0
     - 0; SIGNOFF PASS, 286.84 mW
     - 31,923 / 647,144
