===========================================================
Clock slew on the extracted routes, and the release build
===========================================================

This record covers the fourth attempt at the clock-slew own check (R32, an
experiment on R29's routes), the builds by ``make signoff`` in fresh clones
with empty build folders that followed it, and release 1.0 (commit 1650180,
whose layouts are those of R33 and R34). Earlier attempts and builds are in
``2026-12-26-release.rst``.

Fourth clock-slew attempt: split on the extracted slew (R32)
============================================================

Cause
-----

R29 signed off, but ``scripts/clock_slew.py`` read two pins over 150 ps at
the slow corner, both loads of ``clknet_0_u_weight.stage_2_clk`` (the root
net of a gated tree, one ``sg13g2_buf_16`` driving four ``sg13g2_buf_16``
over 711 um of half-perimeter): 151.2 ps at ``clock_clone_51/A`` and
151.0 ps at ``clkbuf_1_0_0_u_weight.stage_2_clk/A``.

The tree stage builds to a target of 0.12 ns on the placement estimate with
clock wires fitted to the extraction (0.75 ohm/um, 0.20 fF/um). Read again
on R29's final database with those wires, against R29's extracted routes at
the slow corner, the estimate has no bias (mean gap between -0.001 and
+0.015 ns in every band of half-perimeter from 0 to 800 um) but a spread:
single nets read up to 35 ps over it, and the largest gaps sit on long nets
with heavy loads. That net read 116 ps on the estimate and 151.2 ps
extracted; ``clknet_0_u_weight.stage_3_clk`` 114 and 145.2 ps. A target at
the tree stage can only leave a margin for that spread, and the 30 ps left by
0.12 ns is not enough for its tail; a lower target costs buffers and spread
on every net to catch a few.

Fix
---

The repair passes on the extracted routes (``flow/top/route_fix.tcl``) read
the slew of every clock-net load at every corner. A net driven by a buffer,
with two or more loads, none of them a tile pin, and a load over
``FIX_CLOCK_SLEW`` = 0.14 ns is split onto a copy of its buffer placed beside
it, with the half of its loads on the far side of the longer axis of their
box (the same split as at the tree stage, now in
``flow/top/clock_split.tcl``). A split that would put the buffer's input net
past the Liberty's fanout of 8 is left and reported. The 10 ps under the
limit are for the new routes of the split nets. The legalizer places the
copies, and the touched nets are routed again with the pass's other edits.

Experiment
----------

R32 reran R29's shift-mode repair pass (``5_5_shift``, from R29's
``5_4_eco`` and its extraction) with the split, then the final stage and the
GDS, ``signoff run --only timing`` and the own checks ``clock-slew``,
``clock-tree`` and ``flat-timing``. It is not a whole sign-off run. The pass
split four nets:

.. code-block:: text

   clknet_0_u_weight.stage_3_clk split onto 5_5_shift_clock_split_1, 145.2 ps at 4 loads
   clknet_0_u_weight.stage_2_clk split onto 5_5_shift_clock_split_2, 151.2 ps at 4 loads
   clknet_1_0_0_u_weight.stage_1_clk split onto 5_5_shift_clock_split_3, 143.6 ps at 4 loads
   clock_clone_net_52 split onto 5_5_shift_clock_split_4, 142.8 ps at 4 loads
   4 clock nets split over 0.140 ns of extracted slew
   router markers 0, antenna nets 0, 1 diodes and 1 antenna buffers added

.. list-table::
   :header-rows: 1

   * - figure
     - R29
     - R32
   * - clock slew, worst pin at slow / typical / fast (ps)
     - 151.2 / 118.0 / 103.5, 2 pins over
     - 143.4 / 112.7 / 99.4, no pin over (the worst at slow is the tile's
       ``u_tile_ne/p_a_data[11]/CLK``; the top's own worst is 136.7 ps at
       ``clkbuf_3_2_0_u_weight.stage_1_clk/A``)
   * - clock insertion, skew over both levels (ns)
     - 3.080, 0.522
     - 3.080, 0.522
   * - flat timing, ``func`` at slow: setup WNS (ns)
     - +0.033
     - +0.029
   * - sign-off timing: setup func, shift at slow; hold (ns)
     - +0.245, +0.721; +0.114
     - +0.178, +0.721; +0.084

The split nets' loads arrive earlier by the slew they no longer have; the
skew over both levels did not move at the reported precision. The fix landed
as commit a652aca, with the fanout bound on the buffer's input net added
after R32 (none of R32's four splits came near it).

A build of the commit before it (R31)
=====================================

R31 on R30 is ``make signoff`` at 8d4f2af (the design of R29) in a fresh
clone with an empty build folder, started before R32 as the fallback for the
release. The tile, R30, gave SIGNOFF PASS with ``--record`` (setup
+0.746 ns, hold +0.075 ns). The top's sign-off failed on two checks that
come from one fault:

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 456 s
           fail shorts: 1 shorts: VSS to net5880 on Metal3 at 1896.480 1731.660 um
   FAIL  lvs          9 of 10 items passed, 811 s
           fail shorts: 1 shorts: VSS [_18356_/VSS (1052.40, 1805.37)] with net5880 [_28002_/B2 (1899.84, 1725.99)]

The short is on the Metal3 landing of a VSS via stack (6 um wide) that
joins a spine strap to a row rail at x = 1,898.48 um. The first repair pass
rerouted the die on its guides, and its router left net5880 across that
landing. Each later round and pass routed the net again and left the same
short one track to the side, and each pass reported it (``router markers
3``), but a pass does not stop on markers, so the build went on to the GDS
and sign-off. The run was stopped after its sign-off's routing, LVS and
timing results, without its DRC and own checks. R34's router left no marker
in any round. The passes' handling of a marker that stays is listed as
open.

Release build (R33 and R34)
===========================

R33 and R34 are ``make signoff`` at a652aca in a fresh clone with an empty
build folder, on seven cores (``TOP_CPUS=0-6``, four threads in the tile's
stages). The tile's stages took 26 minutes, the top's 67; the whole build
with both sign-off runs and the own checks took about 2 h 40 min.

The top's repair passes split five clock nets over 0.14 ns of extracted
slew: three in the first pass (``clknet_0_u_weight.stage_3_clk`` 146.2 ps,
``clknet_0_u_weight.stage_2_clk`` 151.2 ps,
``clknet_1_0_0_u_weight.stage_1_clk`` 140.1 ps), ``clock_clone_net_52``
(141.9 ps) in the second and one half of the first pass's split of
``stage_2`` (142.4 ps, three loads) in the shift-mode pass. The router left
0 markers in every round, and the antenna repair placed 31 diodes.

.. list-table::
   :header-rows: 1

   * - check
     - tile R33
     - top R34 on R33
   * - ``signoff run --record``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at slow: func, shift (ns)
     - +0.755, +4.437
     - +0.283, +0.623
   * - hold at fast (ns)
     - +0.069
     - +0.084
   * - power, IR drop
     - 75.46 mW, 0.109%
     - 310.62 mW with the four tiles, 1.202%
   * - placed cells, cell area
     - 23,252, 466,306 um2
     - 31,635, 641,855 um2
   * - own check flat timing: setup at slow (func, shift), hold at fast
     -
     - +0.177, +0.507; +0.044 ns
   * - own check clock tree: insertion, skew over both levels
     -
     - 3.097 ns, 0.536 ns
   * - own check clock slew: worst at slow, typical, fast
     -
     - 143.4 ps (a tile register; the top's own pins 137.7 ps), 110.3 ps,
       95.8 ps; no pin over 150 ps
   * - other own checks (scan shift and capture, four-state, MBIST on the
       final netlists, layout targets, TopMetal2 spacing, strict antenna
       deck, timing models)
     - pass
     - pass; the timing models only at 1650180 (below), worst difference
       from flat timing 23 ps against 50
   * - ``signoff run --release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - extra-rules DRC (``make top-drc-extra``)
     - in the tile's own sign-off
     - pass, no marker (2,047 s)

The recorded runs were made without a lock beside the clone, and marked the
lock check not applicable. The lock was then linked beside the clone, and
the release runs compared it (the tile's ``lock`` 2 of 2 items passed). The
tile's first release run, made before the link, also passed; it was made
again so that the release compares the lock.

Hand-off timing model
=====================

``make handoff`` at a652aca stopped in the slow corner's model session, on
the model script's check that the ``clk`` pin's clock tree path states the
earliest and latest arrival at the top's sinks (its registers and the tile
clock pins):

.. code-block:: text

   Error: model.tcl, 247 clk: sinks 0.993 to 2.704 ns, model's clock tree path 2.283 to 1.010 ns

OpenSTA's ``write_timing_model`` had written a min clock tree path of
2.283 ns and a max of 1.010 ns, the min over the max, and neither is the
earliest or latest sink. The typical and fast models had the same fault
(1.445 to 0.652 ns and 0.979 to 0.456 ns). For R25 the same writer had given
the sinks' figures (1.026 to 3.148 ns at slow). The ``tck`` pin's paths
matched. The timing-model own check, which runs ``make handoff`` first,
failed with it, and so did ``make signoff``'s own checks.

The cause inside the writer was not looked into. Commit 1650180 makes the
model script write a clock tree path that misses the sinks by more than
2 ps from the sinks' earliest and latest arrival, on both edges' tables, and
then checks the model again:

.. code-block:: text

   clk: the model's clock tree path 2.283 to 1.010 ns replaced by the sinks' 0.993 to 2.704 ns
   clk: the model's clock tree path 1.445 to 0.652 ns replaced by the sinks' 0.638 to 1.726 ns
   clk: the model's clock tree path 0.979 to 0.456 ns replaced by the sinks' 0.443 to 1.185 ns

``make handoff`` and ``make timing-model`` then ran at 1650180 in the same
clone and build folder. Only the hand-off targets were made again, since
every other stage's content stamp matched. The timing-model check passes at
every corner: the largest difference between a model and flat timing over
both levels is 23 ps (``m_axis_tdata`` max delay at slow) against a
tolerance of 50 ps.

Figures of the hand-off
=======================

Clock arrival from the ``clk`` pin without derates (``clock_insertion.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - port registers, mean (earliest to latest)
     - all top sinks, earliest to latest
   * - slow
     - 2.549 (2.394 to 2.684) ns
     - 0.993 to 2.704 ns
   * - typical
     - 1.619 (1.515 to 1.714) ns
     - 0.638 to 1.726 ns
   * - fast
     - 1.103 (1.027 to 1.171) ns
     - 0.443 to 1.185 ns

The tile's tree stage
=====================

R21, R22, R23, R30 and R33 came from placement databases with equal content
and gave different tree databases. The tile's tree stage
(``flow/tile/cts.tcl``) was run twice on R33's ``3_3_spares.odb`` at four
threads, with the database written after each step. Both runs were equal
after the tree builder and after its legalization, and first differed after
the skew trim. There the two runs paired the trim's buffers with their
sinks differently: the delay buffers of ``delay_early_sinks``
(``clock_pad*`` on the ``capture_clk`` leaves) and those of
``delay_early_captures`` (``capture_skew8203`` drove ``u_a_data[24]`` in one
run and ``u_b_data[24]`` in the other), 276 nets in all, because the sinks
come from the tree and the macros' fan-out in an order that is not fixed. The
setup and hold repair that follow then differ too. Sorting the sinks by name
before they are buffered is the likely cure. It was not made, since it
changes the tile's stages after release 1.0.
