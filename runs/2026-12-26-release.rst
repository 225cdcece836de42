=================================================================
Clock slew at the tree stage, and builds from empty build folders
=================================================================

This record covers the third attempt at the clock-slew own check (R27), the
build of the R25 design from an empty build folder (R26 on R22), the build
meant for release 1.0 at commit 75589db (R28 on R23), and the fixes after
it (R29). R26 and R28 are ``make signoff`` in a fresh clone of the checkout
with an empty build folder. R27 and R29 reran the top from its tree stage
in a copy of an earlier build (R25's and R28's).

Why the tree stage's estimate missed
------------------------------------

R25's 47 pins over 150 ps at the slow corner were tree buffer inputs of
three kinds: the root wires of the ``tck`` and ``clk`` trees (956 and
867 um from the last repair buffer to the tree's root buffer, 207.6 and
183.1 ps), upper-level nets of the tree builder's H-trees driving six to
eight ``sg13g2_buf_16`` over 650 to 820 um (``u_axis_in.skid_clk``,
``u_halo.halo_clk``, the level-3 nets of ``u_weight.stage_4_clk``, up to
192.2 ps), and wires where the tree stage's halfway buffer drove a far
leaf buffer. The tree stage had read every one of them under 0.13 ns.

Its estimate priced clock wires with the kit's Metal5 figures (0.68 ohm/um,
0.086 fF/um before the corner's scale). Against R25's extraction at the slow
corner, over the 762 buffer and delay-cell pins that read over 0.1 ns:

.. list-table::
   :header-rows: 1

   * - clock wire R, C in the estimate
     - estimate / extraction, mean
     - RMS gap
     - pins over 0.15 ns, estimate (extraction: 44)
   * - Metal5, 0.68 ohm/um, 0.086 fF/um (R25)
     - 0.76
     - 32 ps
     - 1
   * - Metal4, 0.63 ohm/um, 0.166 fF/um
     - 0.90
     - 15 ps
     - 7
   * - 0.75 ohm/um, 0.18 fF/um
     - 0.94
     - 11 ps
     - 25
   * - 0.75 ohm/um, 0.20 fF/um (kept)
     - 0.97
     - 8 ps
     - 39

The capacitance of the routed clock wires, with neighbours and detours, is
about twice the Metal5 figure. With the kept figures the estimate still
read up to 27 ps under the extraction on single pins (21 of 762 over 20 ps,
none over 30). The tree stages (``cts.tcl`` after the tree builder,
``cts_balance.tcl``, ``cts_shift.tcl``) now use them
(``CTS_CLOCK_WIRE_RC``); the tree builder itself still lays out its tree on
the Metal5 figures, which spread its nodes as the sinks lie.

What the repair does now
------------------------

On the calibrated estimate, in rounds until no clock net reads over the
target:

- loads that the tree builder hung far from their driver (over 150 um) move
  to the nearest driver at the same level of the same tree when that one is
  at most half as far, before the rounds (R25's ``clkbuf_leaf_19`` of
  ``u_weight.stage_4_clk`` hung 1,250 um from its level-3 buffer, about
  220 um from two others, with a halfway buffer on the wire that made its
  registers the tree's latest);
- a clock gate's net gets a buffer beside the gate, as before;
- a buffer's net of three or more loads is split in two halves along the
  longer side of its loads' box, the second half on a copy of the buffer
  placed beside it on the same input net, and so is every net of three or
  more loads at the same level of the same tree, so that sinks keep their
  number of levels;
- a buffer's net of one or two loads gets a buffer halfway to each load over
  150 um away (the root wires).

Variants were judged on R25's placement at the tree stage, by the spread of
register arrivals inside each gated tree (calibrated estimate, slow corner,
before balancing, whose delay cells ahead of a gated tree move all of its
registers alike); R25's balanced tree reads 0.556 ns in
``u_weight.stage_4_clk``, 0.294 ns in ``stage_2`` and 0.104 ns in ``stage_3``
on that estimate:

.. list-table::
   :header-rows: 1

   * - variant (target)
     - gate buffers, splits, halfway buffers
     - spread: ``stage_4``, ``stage_2``, ``stage_3``
   * - split copies moved to their halves' centres, halfway buffers on any net (0.13 ns)
     - 101, 28, 30
     - 0.611 ns in ``stage_4`` after balancing, with its root buffer moved to its west half; 232 delay cells on branches after balancing (R25: 42); dropped
   * - split in place by level, halfway buffers on any net (0.13 ns)
     - 101, 51, 24
     - 0.638, 0.297, 0.190 ns
   * - and far loads moved first (0.13 ns; 102 loads moved)
     - 101, 50, 20
     - 0.350, 0.299, 0.184 ns
   * - the same at 0.12 ns
     - 102, 57, 33
     - 0.352, 0.299, 0.210 ns
   * - the same at 0.115 ns
     - 102, 103, 55
     - 0.503, 0.354, 0.291 ns

The last four converged in five rounds (ten allowed), the first in eight.

R27: the repair on R25's placement
----------------------------------

R27 is the third variant at a 0.13 ns target, run from R25's placement
(tile R21) through detailed route, the three repair passes, fill and GDS,
without a sign-off run. Its tree stage balanced the top's registers at 2.648
to 3.014 ns with the tile pins at 1.177 ns (57 delay cells on branches, 1 at
the root). Detailed route: 0 violations in 821 s. The first repair pass
touched 1,680 nets and rerouted the die on its guides with 0 markers. The
flow's final reports read +0.08 ns (func, slow), +0.44 ns (shift, slow) and
+0.10 ns (hold, fast), and its final clock report at the slow corner put the
top's registers at 2.604 to 3.001 ns and the tile pins at 1.175 to
1.178 ns, which with the tile view's 1.537 to 1.817 ns spans about 0.40 ns
over both levels (R25's own check: 0.548 ns).

On the flow's extracted wires at the slow corner, no clock pin of the top
read over 150 ps (R25: 44 by the same reading of the flow's extraction). The
worst was 144.8 ps at ``clock_clone_44/A`` on ``clknet_0_u_weight.stage_2_clk``
(four loads, 711 um), a net the tree stage had read under 0.13 ns. So the
target went to 0.12 ns, which leaves the 27 ps of the estimate's worst gap
and, on R25's placement, keeps the spreads of the 0.13 ns target.

R26: the R25 design from an empty build folder
----------------------------------------------

R26 (top) on R22 (tile) is ``make signoff`` in a fresh clone at commit
"README: the release section says what the release runs compared", the
design of R25, with an empty build folder and nothing copied in. Both whole
sign-off runs with ``--record`` gave SIGNOFF PASS: the tile at +0.750 ns
setup and +0.070 ns hold, the top at +0.099 ns (func) and +0.406 ns (shift)
setup at the slow corner and +0.114 ns hold, 310.6 mW and 1.202% IR drop.

Two own checks failed. Clock slew: 44 pins over 150 ps at slow (worst
198.3 ps at ``clkbuf_0_tck/A``), 5 at typical, none at fast. Flat timing:
-0.020 ns in ``func`` at the slow corner, from
``u_weight.g_lane[0].octave_1[2]`` (clock arrival 3.193 ns) to
``u_weight.g_lane[0].high_2[6]`` (2.745 ns), across two of ``u_weight``'s
gated trees; the flow's own final report read the same -0.02 ns, while the
sign-off's timing of the top read +0.099 ns. The clock tree over both levels
passed (insertion 3.438 ns, skew 0.560 ns, tile spread 0.261 ns, top part
1.166 to 1.168 ns). R26 stopped after its own checks; its hand-off and
release runs were not made.

R22's tile came out of the same placement database as R21's (same
SHA-256 of ``3_2_place.odb``) but with a different tree database
(``4_cts.odb``), and R23's differs from both, at the tile's fixed count of
four threads. The tile's tree stage does not repeat; the cause was not
looked into. Each build is judged on its own.

R28: the release build at commit 75589db
----------------------------------------

R28 (top) on R23 (tile) is ``make signoff`` in a fresh clone at commit "Top
clock trees: slew repair at the tree stage on clock wires fitted to the
extraction, ..." (``CTS_SLEW_TARGET`` 0.12 ns), with an empty build folder.

The tile, R23, gave SIGNOFF PASS in its whole run with ``--record`` (setup
+0.759 ns, hold +0.075 ns, scan shift +4.411 ns, 75.5 mW, IR drop 0.109%) and
in its ``--release`` run.

The top's tree stage moved 102 far loads, put 102 buffers beside clock gates,
split 57 nets and put 33 halfway buffers, in five rounds. Detailed route: 0
violations. The first repair pass touched 1,686 nets and rerouted the die
with 0 markers. The flow's final reports read +0.10 ns (func, slow), +0.38 ns
(shift, slow) and +0.10 ns hold. The whole sign-off run with ``--record``
gave SIGNOFF FAIL on two checks, the other 27 passing (setup +0.217 ns func
and +0.390 ns shift at slow, hold +0.116 ns, 310.7 mW, IR drop 1.202%, DRC 0,
LVS pass)::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: bist_fail[15] on Metal2
                       at hold8358/A (ratio 258.08, at most 200.00)
    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 15 pins over; worst
                       clkbuf_leaf_14_u_weight.stage_4_clk/X 11 (at most 8),
                       clkbuf_leaf_22_u_weight.stage_3_clk/X 10 (at most 8)

Fanout: the timer's report lists 15 clock drivers at 9 to 11 loads against
the Liberty's 8, all leaf-level buffers of the top's trees but one delay
buffer of the tree builder, and the tile pin ``u_tile_sw/bist_fail[3]`` at 11,
the antenna net below. In the tree stage, the far-load move had no fanout
bound; besides the splits' copies, which add one load to their input net, it
is the one step that adds loads to a clock net.

Antenna: ``bist_fail[15]`` runs about 140 um on Metal2 from the tile pin
``u_tile_sw/bist_fail[3]`` to ``hold8358/A``, a hold repair's
``sg13g2_dlygate4sd3_1`` with 0.109 um2 of gate. The repair passes gave the
pin a diode in each round in which it broke the rule, nine in three passes,
but the kit's Metal2 rule is a cumulative area ratio without a diode term,
and the ratio stayed at 258. The diodes raised the tile pin's fanout to 11.

The own checks run on R28 after its sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - R25 (commit "Top repair passes: the halfway clock buffers leave again")
     - R28
   * - clock slew, worst pin and pins over 150 ps: slow, typical, fast
     - 207.6 ps and 47, 169.7 ps and 6, 143.8 ps and 0
     - 144.5 ps and 0, 115.5 ps and 0, 99.9 ps and 0; pass
   * - clock tree: insertion, skew over both levels, tile spread, top part
     - 3.386, 0.548, 0.257, 1.131 ns
     - 3.098, 0.553, 0.255, 1.114 ns; pass
   * - SRAM capture register after its SRAM
     - +0.041 ns
     - +0.043 ns
   * - flat timing: setup func, setup shift, hold (slow; fast)
     - +0.108, +0.179, +0.047 ns
     - +0.008, +0.335, +0.051 ns; pass

The worst clock pin is now ``clkbuf_3_0_0_u_weight.stage_1_clk/A`` on a
four-load level-1 net of 516 um. The skew's earliest sink is now a top
register (``u_weight.g_lane[1].low_4[4]``) and its latest a tile register,
where in R25 they were a tile SRAM clock and a top register. The other own
checks were not run on R28, nor its hand-off views or its top release run,
since its sign-off failed.

Fixes after R28
---------------

- Commit "Top tree stage: far clock loads move only to a driver under the
  fanout limit, ...": a far load moves only to a driver under
  ``CTS_CLUSTER_SIZE`` (8) loads, and a buffer-driven clock net over the
  limit is split in the next round. On R28's placement the stage moved 87
  loads in place of 102, and no net was over the limit in any round.
- Commit "Top repair passes: a pin that still breaks an antenna rule after
  its diode gets a buffer halfway from its net's driver": in a later round
  such a pin gets an ``sg13g2_buf_4`` (0.315 um2 of gate) halfway between the
  net's driver and the pin, and both nets are routed again. The same calls,
  run by a separate script on R28's last routed database (``5_5_shift``),
  left 0 antenna nets and 0 router markers. That code path has not run
  inside a repair pass of a build.

R29: the fanout bound and the antenna buffer on R28's placement
---------------------------------------------------------------

R29 reran the top from its tree stage in a copy of R28's build (tile R23).
Its tree stage and first two repair passes ran at commit "Top tree stage:
far clock loads move only to a driver under the fanout limit, ...", its
shift-mode pass, final database and GDS at commit "Top repair passes: a wire
that gets an antenna buffer loses the passes' diodes on its net, ...". The
final stage and GDS were run by their commands rather than by ``make``,
whose stamps would have rebuilt the first two passes for the changed
``route_fix.tcl``. It is an experiment, not a build at one commit.

- Tree stage: 87 far loads moved, 102 buffers beside clock gates, 57 nets
  split, 33 halfway buffers, in five rounds, no net over the fanout limit
  in any round.
- First pass: 1,514 nets touched, the die rerouted on its guides, 0
  markers, one antenna net left (43 diodes). Second pass: 175 nets, 0
  markers, the same antenna net left (3 more diodes on it).
- Shift-mode pass, with the antenna buffer: round 1 gave ``hold8358/A`` one
  more diode, round 2 its ``sg13g2_buf_4`` halfway from the tile pin
  ``u_tile_sw/bist_fail[3]``, round 3 found 0 antenna pins; 0 markers. A
  first run of this pass without the diode removal left eight diodes on
  ``bist_fail[15]`` (fanout 9 at the tile pin), which led to the removal;
  with it, the net holds the buffer and the global route's tile-edge diode.

The whole sign-off run with ``--record`` gave SIGNOFF PASS: setup +0.245 ns
(func) and +0.721 ns (shift) at the slow corner, hold +0.114 ns, 310.7 mW,
IR drop 1.202%, DRC 0, LVS pass, antenna and electrical checks pass. Own
checks run on it: clock tree pass (insertion 3.080 ns, skew over both levels
0.522 ns), flat timing pass (+0.033 ns func, +0.566 ns shift, hold
+0.051 ns), clock slew FAIL: 2 pins at 151.2 ps at the slow corner,
``clock_clone_51/A`` and ``clkbuf_1_0_0_u_weight.stage_2_clk/A`` (151.0 ps), both on ``clknet_0_u_weight.stage_2_clk``
(four loads over 711 um, the net that read 144.8 ps in R27 and that the
tree stage read under its target), none at typical (118.0 ps) or fast
(103.5 ps). The other own checks, the hand-off views and the release runs
were not made on R29.

