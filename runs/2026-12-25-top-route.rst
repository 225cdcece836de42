==========================
Routing the top (R11, R12)
==========================

Two routes of the top decided what follows. R11 is the flow of this commit
(eight threads, one free site beside every cell, the tile views of R9). R12 is
the route of the previous flow (four threads, no padding, the tile views of
R8), taken on through the new fix stage, fill, GDS and a whole sign-off run.
The tile's abstract is the same in both views (265 pins, 6 obstructions, the
same outline, compared shape by shape), so R12's database fits the R9 tile's
GDS. R12 can't be rebuilt by ``make`` from this commit, which would place and
route the top again, and its figures stand for the top only until the top is
rebuilt.

R11: global route and detailed route
------------------------------------

The placed and balanced top met timing with estimated parasitics (slow setup
+0.02 ns, fast hold +0.05 ns after the tree). Global route then did not
converge: it disabled the non-default rule of one clock net after another,
each after 50 extra passes. A short global route with the overflow allowed
showed where::

    violation type: Horizontal congestion
      comment: capacity:26 usage:30 overflow:4
      bbox = (1670.4000, 1562.4000) - (1677.6000, 1569.6000) on Layer -

All 94 overflows lay in one column at x = 1,670 to 1,685 um, just west of the
channel, over the spine's whole height. Every horizontal route between the
spine's halves crosses that column, where the via stacks of a TopMetal1 strap
take tracks. Adjustments of 0.15 on Metal3 and 0.05 on Metal5 (from 0.25 and
0.1) left 9 overflows after 5 passes and none after the full run, in 29 s.

Detailed routing did not converge in time. Its markers by pass, against the
previous flow's route:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 9
     - 10
     - 12
   * - R11
     - 25,205
     - 11,945
     - 10,933
     - 2,127
     - 884
     - 603
     - 380
     - 221
     - (stopped)
   * - previous flow
     - 20,771
     - 9,554
     - 9,070
     - 1,598
     - 630
     - 353
     - 123
     - 85
     - 62

The passes grew from 6 to 13 minutes, and the eleventh had run 18 minutes
when the run was stopped, without a database. The tighter global route on
Metal3 and Metal5 left the router less room in the spine's middle than
before, and the padding did not make up for it. The next route keeps the old
adjustments and relieves the column by other means (the column's straps, or
a wider spine at the channel).

Extracted timing against the global-route estimate
--------------------------------------------------

On R12's routes, extracted by the kit's rules, the slow corner read setup
-1.579 ns, against -0.045 ns at global route::

    u_weight.g_lane[0].octave_1[0]/Q   0.271 pF
    _30877_/Y (sg13g2_a22oi_1)         0.182 pF   slew 2.336   delay 1.853
    u_weight.g_lane[0].high_2[0]/D                                 -1.579 slack

The weight unit's lookup runs from the lane registers at x = 740 um to the
table registers near the die's centre and back to x = 1,321 um, on wires of
700 um. The flow's wire model gives Metal5 0.086 fF/um, while the extraction
averages 0.169 fF/um over nets longer than 200 um, so the long Metal5 routes
were timed far too fast before routing. The fix stage repairs this on the
extracted routes by sizing and pin swapping: 56 cells sized up and 11 pin
swaps took the slow setup to +0.042 ns, and 77 hold buffers the fast hold
from -0.068 ns to +0.050 ns, with 296 nets routed again.

Fix stage
---------

``flow/top/route_fix.tcl`` reads the routes' parasitics from an extraction in
a session of its own, repairs hold and then setup with the placed cells
locked, routes the touched nets again, and clears the router's markers and the
antenna nets in rounds. The tool's own antenna repair after detailed routing
(``repair_antennas``) was tried first and rerouted the whole die (18,213
markers at 90% of the first pass, against 2,059 at the end of that pass
without it), so each input pin that still breaks a rule gets its own diode
beside it instead.

R12: fix stage, fill, GDS and the whole sign-off run
----------------------------------------------------

The fix stage ran on R12's routes with 14 threads, two rounds of 8 passes.
Extraction in a session of its own read slow setup -1.579 ns and fast hold
-0.068 ns; after the repair the figures with the new nets' estimates were
+0.042 ns and +0.050 ns, with 296 nets to route again. The first round went
from 62 markers and 11 antenna pins to 64 markers; the second, which took
the wires off the markers' 21 nets and gave 6 more pins a diode, went to 491
markers in its first pass and ended at 103, with no antenna net and 17 diodes
added in all. The flow now routes once, with more passes.

``signoff run signoff/tvd_top.toml -j 12`` on the final database and the GDS
merged with the R9 tile (fill on Activ and Metal1 to TopMetal1 outside the
tiles, the kit's extra rules left out). Passed: lock, design, bench, coverage,
mutants, size, equiv, rtl, structure, placement, macros, grid, antenna,
power, ir (0.09% on each rail), parasitics, corners, sdc, constrained,
exceptions, goals. The verdict was SIGNOFF FAIL, in 48 minutes (DRC took 48 of
them). Failed:

.. list-table::
   :header-rows: 1

   * - check
     - the tool's line
     - cause and next step
   * - routing, lvs
     - ``10 shorts: VSS to clknet_1_0_0_u_weight.stage_1_clk on Metal2 at
       959.760 1701.420 um, VDD to _07438_ ...``
     - markers the fix stage left; the top is routed again with this
       commit's flow
   * - lvs
     - ``inside/tvd_tile: ... XCELL<31>/R5 is an ideal element or a
       directive, which no layout can match``
     - the command flattens the tile with the kit's SRAM netlist, whose
       ``lvsres`` net breakers it can't match; pending with a ``tool:``
       reason, the tile's own LVS stands in
   * - slack
     - ``recovery/shift/slow_1p08V_125C: -0.15314 ns ... rst_n to
       u_cfg_decoder.g_node[2].node[8]/RESET_B; 32 of 856 endpoints miss``
     - ``rst_n`` reaches the decoder's flops through six ``buf_1`` in shift;
       repair in shift mode after routing
   * - electrical
     - ``fanout ... clkbuf_0_u_axis_in.main_clk/X 16 (at most 8)``, slew on
       16 pins, capacitance on 4 output buffers
     - the top's tree leaves 16 loads on the roots of gated clocks, as the
       tile's did in R7; the west-edge output buffers drive 600 um
   * - clocks
     - ``slew/func/typ_1p20V_25C: 209.62 ps (at most 150),
       u_weight.g_lane[1].low_4[8]/CLK``
     - one leaf net after the fix stage's legalization
   * - crossings
     - ``30 crossings with no [[crossing]] entry: u_cfg_decoder.framing_error
       (clk) to u_mbist_ctrl.u_sync_status.stage1_q[2] (tck) ...``;
       ``rst_n reaches u_tile_ne.rst_n, which is no flip-flop``
     - the configuration had no entries for the clk and tck crossings, and
       the status synchronizer sampled logic (fixed in the frozen RTL);
       entries written for the frozen RTL, not yet judged
   * - gatesim
     - ``synth/test=mbist: fails from seed2: ... MBIST_STATUS 0003f01,
       expected done, not busy, fail flags 000000``
     - the tiles run as RTL in this check; from seed2 the NE tile's
       synchronized reset starts low and never falls, its MBIST clock gate
       stays shut, and the March starts at element 2, index 193, reading
       words it never wrote. The frozen RTL opens the tile's clock gates in
       reset; a synthesis of it passed all 48 gatesim runs
   * - drc
     - ``rule/TM1Fil.c: 32 of '5.23. TM1Fil.c : Min. TopMetal1:filler space to
       TopMetal1 is 3.0 um'``; ``rule/M2Fil.h: 6 of ... coverage ratio for any
       800.0 x 800.0 µm2 chip area [%]: 25.00``; ``rule/M2.b: 5``
     - TopMetal1 fill meets TopMetal1 corner to corner at the tiles' north
       and south edges; the windows at the die's centre, over the spine and
       the tiles' inner corners, lack Metal2 and Metal3; the spacing markers
       are the router's
   * - record
     - ``runs/signoff.csv has no row for tvd_top``
     - R12 is not recorded, since this commit's flow doesn't rebuild it
