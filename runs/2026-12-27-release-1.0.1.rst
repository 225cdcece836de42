=================================================
Repeatable builds, router markers, release 1.0.1
=================================================

Release 1.0 (R33, R34) signed off both levels on one build, but a second
build of the same commit could not be expected to give the same layouts:
the tile's tree stage gave a new tree on every run, the top's repair passes
carried a router short to the GDS in R31, and every top build's global
placement diverged. This record covers the causes and fixes, two builds of
one commit side by side, and release 1.0.1 made from one of them. The RTL,
the constraints and every locked limit are those of release 1.0; only flow
scripts changed.

Repeatable stages
=================

Cause
-----

``clock_sinks`` and ``macro_captures`` in ``flow/lib/clock.tcl`` ended with
``lsort -unique`` on object handles, and ``sta::find_all_clk_nets`` returns a
set. Handle strings sort by memory address, so both orders could change
from run to run. The sink order decides how the skew trim
(``delay_early_sinks``, ``delay_early_captures``) pairs its buffers with
sinks and what they are named, and every repair after it went its own way.
Two unchanged runs of the tile's tree stage on R33's placement first
differed at ``capture_skew8178`` (1,241 DEF lines and 860 netlist lines
apart). The top's tree stage happened to repeat.

Fix
---

Sinks, macro captures and clock nets are taken in name order
(``sort_by_name``, ``sort_db_by_name``, ``clock_nets``), which covers the skew
trim, ``advance_late_sinks``, ``early_captures``, ``split_wide_clock_nets`` and
``reach_far_sinks``. The tile's hold-pad endpoints, the top's far-load and
slew rounds, the root pad target of the balance step (a mean over
``all_registers`` in tool order), the repair passes' marker nets and wire
removal, and the spine's strap set in ``flow/top/power.py`` (sorted on one
coordinate) were put in a fixed order too. Every other loop in ``flow/lib``,
``flow/tile`` and ``flow/top`` was read: the rest iterate in database order,
test membership only, or write reports.

Two runs of each stage, on one input database at the flow's thread count
(tile 4, top 8), side by side on separate cores, each database written out
as DEF and netlist after the stage:

.. list-table::
   :header-rows: 1

   * - stage
     - input
     - DEF and netlist
     - database bytes
   * - tile tree (4_1_cts, 4_2_shift)
     - R33 ``3_3_spares.odb``
     - equal
     - equal
   * - top tree (4_1_tree, 4_2_balance, 4_3_shift)
     - R34 ``3_2_place.odb``
     - equal
     - equal
   * - top repair pass 5_4 (extraction and ``route_fix.tcl``)
     - R34 ``5_3_fix.odb``
     - equal, SPEF equal but for its date
     - equal
   * - tile and top global placement and placement
     - R33, R34 ``2_floorplan.odb``
     - equal
     - equal
   * - top floorplan
     - R34 ``1_synth.v``
     - equal
     - equal

Router markers that stay
========================

Cause
-----

Each via stack from a spine rail up to a spine strap had 14 cuts a level and
was 5.6 um wide from Metal2 to Metal5, at every rail under every strap, with
its landings off the Metal2 track grid. Where a stack crosses a rail it
closed 13 Metal2 tracks, and no layer below Metal6 could cross the rail
within its width. R31's ``net5880`` has pins in the rows on both sides of the
rail under the stack at x = 1,898.48 um. The router saw the stacks as
obstructions, but a repair pass's marker round reroutes only the marker's
own net with its neighbours fixed, and the only way left was over the
stack's Metal3 landing, so the short stayed through every pass.

Fix
---

The stacks are kept to two cuts a level (``PDN_SPINE_VIA_COLUMNS``), with
their landings on the routing tracks of Metal2 to Metal5
(``PDN_SPINE_VIA_ONGRID``). A 0.7 um landing closes three Metal2 tracks of a
rail instead of thirteen. The stack's resistance rises from about 12 to
42 ohm, against some 8 uA a stack on average. On a copy of R31's ``5_4_eco``
with the new stacks, ``net5880`` rerouted alone, as a marker round does,
crossed the rail on Metal2 under the strap with 0 markers, where the old
stacks gave the same Metal3 short as R31.

Stop
----

Each repair pass, after its last routing, and the final stage, on its input,
run the router's own check over the whole die (``flow/top/markers.tcl``,
``drt::check_drc``) and stop with an error and a list of the markers (type,
layer, box, nets) if any is found; a pass then leaves no database under its
name. ``tests/route_short.py`` plants a Metal3 wire of a signal net over the
VSS via landing nearest the die's centre, and ``make top-marker-bad`` runs the
check on that database and on the routed one it came from. On R34's
``5_5_shift.odb`` it stopped on the planted database with
``Short on Metal3 at (1637.03, 1731.56) - (1642.65, 1731.76): net:net4616
net:VSS`` and passed the original (0 markers). ``flow/top/final.tcl`` on the
planted database stopped in the same way and removed the old result. On
R38's ``5_5_shift.odb`` (two-cut stacks) ``make top-marker-bad`` stopped on
``Short on Metal3 at (1639.3200, 1731.5600) - (1640.0400, 1731.7600):
net:_06708_ net:VSS`` and passed the original, in under two minutes.

Global placement at the top
===========================

Cause
-----

Every top build diverged near iteration 330 and went back to its snapshot
of iteration 329, at 17.4% overflow against a target of 10% (``GPL-0999``). Runs without the reserve stripes, without
``-timing_driven``, without the port buffers, without pin density
adjustment, with a centred initial placement, or at densities of 0.60 and
0.70 diverged alike, between iterations 324 and 340. The placer's bins are
6.4 x 6.6 um, sized from the mean cell, while 65% of the spine's movable
area is 4,606 scan flops (``sg13g2_sdfrbp_1``) 18.2 um wide. On R34's
snapshot every 100 um column of the spine is within its capacity, yet
overflow is 0.246 on single bins, 0.106 over 2 x 2 bins and 0.045 over
4 x 4: what remains are lumps one or two bins wide, which the density
penalty, growing up to 1.05 an iteration, pushes around faster than they
settle.

Attempts
--------

Two attempts were made from that cause; a third would have varied the same
two settings. Both converge. Figures in ``func``, from R34's floorplan, taken
to global route:

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - HPWL, global / legal (m)
     - displacement, mean / worst (um)
     - setup slow, hold fast after placement (ns)
     - global route wire (m), usage, overflow
     - setup slow, hold fast after global route (ns)
   * - R34 (default)
     - reverts to iteration 329, 17.4%
     - 1.002 / 1.727
     - 3.3 / 107.9
     - +0.057, +0.150
     - 2.794, 22.77%, 0
     - +0.107, +0.012
   * - 256 x 256 bins
     - 9.95% at iteration 316
     - 1.021 / 1.743
     - 4.2 / 107.9
     - +0.071, +0.150
     - 2.872, 23.18%, 0
     - +0.120, +0.019
   * - penalty growth 1.03 (taken)
     - 9.93% at iteration 646
     - 0.929 / 1.653
     - 2.9 / 107.9
     - +0.094, +0.151
     - 2.716, 22.05%, 0
     - +0.110, +0.002

The worst displacement is a scan port buffer moved in from the die edge, the
same in every run. ``PLACE_MAX_PHI_COEF`` = 1.03 is taken: it gives the best
placement setup, the shortest wire and the lowest usage on every layer, for
about 15 s more placement. After the tree its setup reads +0.326 against
+0.345 ns, and the global-route repair added 170 hold buffers against 1.
``-timing_driven`` was seen to change nothing in these runs; that was not
looked into further.

Flat timing against the top's sign-off
======================================

On R34 the flat timing check reads +0.177 ns of setup in ``func`` at slow
and the top's sign-off +0.283 ns, on the same path
(``u_weight.g_lane[0].octave_1[3]`` to ``u_weight.g_lane[0].high_2[5]/D``);
on ``u_weight.g_lane[2].octave_1[2]/D`` they read +0.209 and +0.398 ns. The
whole gap comes from the standard-cell Liberty. The flow and the flat check
read the kit's Liberty (revision 0.1.4), which gives every input pin a
capacitance range (``sg13g2_buf_1/A`` rises at 1.960 to 2.290 fF around
2.150 fF); sign-off reads its own copy of the kit's views (revision 0.1.3),
which repeats the nominal value. The timer takes the upper bound on late
paths and the lower on early ones, so every late load is 1 to 3% heavier.
Parasitics, derates (0.95/1.05) and uncertainty are the same in both.

.. list-table::
   :header-rows: 1

   * - term, func, slow (ns)
     - flat ``high_2[5]``
     - sign-off ``high_2[5]``
     - flat ``octave_1[2]``
     - sign-off ``octave_1[2]``
   * - launch clock
     - 2.7762
     - 2.7475
     - 2.8699
     - 2.8416
   * - data path (cells / nets)
     - 8.4089 (8.1863 / 0.2225)
     - 8.3374 (8.1167 / 0.2207)
     - 8.3273 (8.1587 / 0.1688)
     - 8.1822 (8.0168 / 0.1652)
   * - capture clock
     - 2.4748
     - 2.5100
     - 2.5529
     - 2.5865
   * - reconvergence pessimism removed
     - 0.1699
     - 0.1398
     - 0.0928
     - 0.0744
   * - slack
     - +0.1774
     - +0.2831
     - +0.2089
     - +0.3978

Cross-runs settle it: the flat session with sign-off's Liberty reads
+0.2831 and +0.3978 ns, the kit's Liberty with its ranges removed +0.2832
and +0.3976 ns, and sign-off's session with the kit's Liberty +0.1774 and
+0.2089 ns. Reading the tiles by their Liberty view or by their netlists
moves neither path; the tile's ``clk`` load is 85.5 fF in the view and about
84 fF flat, 4.5 ps apart at the trunk driver, which lies off both paths. At
hold the flat check reads +0.044 ns with the kit's Liberty and +0.069 ns
with sign-off's, on a tile SRAM path.

The repair passes open the design with the kit's Liberty (``open_top`` in
``flow/top/open.tcl``), so they already time the figure that flat timing
reads: R34's final database timed their way gives +0.1774 and +0.2089 ns.
Their margins (``FIX_SETUP_MARGIN`` 0.15 ns, ``FIX_HOLD_MARGIN`` 0.1 ns) are
kept against it, and sign-off reads 0.1 to 0.2 ns more on these paths. No
change was made. The other build of 1ce772c (flat +0.086 ns on
``octave_1[2]``, sign-off +0.229 ns) was not available to time again; its
gap of 0.143 ns lies between the two measured here. Only ``func`` was timed,
at slow for setup and at fast for hold.

Two builds of one commit (R35, R36 and R37, R38)
=================================================

Two fresh clones of the same commits, each with an empty build folder, were
built side by side on cores of their own at the pinned thread counts. In
each, ``make tile-signoff`` ran at ca68e4c (the tile's flow and its recorded
sign-off, tile runs R35 and R37 on three cores each); once the tile's GDS
was written, the clone was moved to bb3ad36, which changes only top scripts
and documents, and ``make top-gds`` then ``make signoff`` ran on seven cores
each (top runs R36 and R38). In both, ``make signoff`` found every tile
stamp equal and ran no tile stage again. A top stage took about 100 minutes
of flow with five cores for its first 35 minutes and seven after, and the
top's sign-off 35 minutes.

``scripts/compare_builds.py`` on the two build folders:

.. code-block:: text

   tvd_tile  every stage database, netlist, DEF, SPEF (date aside), view and GDS   equal
   tvd_tile  5_1_grt.odb   equal (DEF equal, database bytes differ)
   tvd_tile  figure rtl_simulation_s   not compared 4.289 4.432
   tvd_tile  verdict   PASS, PASS
   tvd_top   every stage database from 1_synth.v to 6_final.odb, netlist, DEF, SPEF, GDS   equal
   tvd_top   verdict   FAIL, FAIL
   FAIL compare_builds: 1 differences

The tile's ``5_1_grt.odb`` differs in bytes between the builds, while its
DEF, its routing guides and its log are equal and the next stage's database
is equal to the byte; what the database keeps beside the design there was
not found. The GDS of both levels is equal to the byte, since the stream is
now written without dates. Every sign-off figure of both levels is equal but
the simulation's wall time.

Both top runs fail sign-off on one item, IR drop: 1.3227% against 1.3%
(15.9 mV at ``antenna_u_tile_se_595``, on the spine's bottom rail at x =
1,757 um). Against R34:

.. list-table::
   :header-rows: 1

   * - figure
     - R33 / R34 (release 1.0)
     - R35 / R36 = R37 / R38
   * - tile setup, hold (ns)
     - +0.755, +0.069
     - +0.758, +0.069
   * - tile cells
     - 23,252
     - 23,247
   * - top setup func, shift at slow (ns)
     - +0.283, +0.623
     - +0.178, +0.899
   * - top hold at fast (ns)
     - +0.084
     - +0.112
   * - top cells, area (um2)
     - 31,635, 641,855
     - 31,393, 638,496
   * - top wire (m)
     - 2.230
     - 2.155
   * - power with the four tiles (mW)
     - 310.6
     - 311.0
   * - top IR drop
     - 1.202%
     - 1.323% (fail)
   * - verdict, tile / top
     - PASS / PASS
     - PASS / FAIL

The drop comes from the via stacks' two cuts a level. In R36's solution the
stack at x = 1,677.6 um that feeds the worst rail carries 86 uA through
about 42 ohm (20 ohm a cut on each of four via levels, halved), 3.6 mV,
where fourteen cuts gave about 12 ohm. The worst point lies on that rail
some 70 to 100 um from the stacks on either side. The first repair pass of
both builds also stopped its setup repair at once on ``RSZ-0074`` (no tree
from the global routes of ``u_weight.g_lane[1].octave[3]``, after
``GRT-0304`` on ``halo_x_in[39]``), at -0.689 ns; the second pass repaired
setup to +0.158 ns on the flow's Liberty, and sign-off read +0.178 ns.

No release was made from these builds. ``make release`` was started on R35
and R36 and stopped by hand once the top's sign-off had failed. Since
``make signoff`` stops at a failed sign-off, ``make own-checks`` was run by
hand on R37 and R38 and passed every check (R35 and R36, being equal, were
not checked again):

.. list-table::
   :header-rows: 1

   * - own check
     - R37 / R38
     - R33 / R34
   * - flat timing, setup func / shift at slow, hold at fast (ns)
     - +0.065 / +0.673, +0.044
     - +0.177 / +0.507, +0.044
   * - clock insertion, skew over both levels (ns)
     - 3.107, 0.525
     - 3.097, 0.536
   * - clock slew, worst at slow / typical / fast (ps)
     - 145.9 / 112.7 / 102.7
     - 143.4 / 110.3 / 95.8
   * - scan shift, scan capture, four-state, MBIST netlist, layout targets,
       TopMetal2 spacing, strict antenna at both levels, timing models
     - pass
     - pass

The hand-off that the timing-model check made names its runs as recorded,
for example ``tvd_top R38 (commit bb3ad361afc1, FAIL, report
6fa5b3e7fd31)``, where a plain ``make handoff`` wrote ``unnamed`` before.

Four-cut via stacks (R39)
=========================

Commit 2606240 gives the spine's via stacks four cuts a level. R39 is its
top, built by ``make top-gds`` and ``make top-signoff`` in a fresh clone
whose ``build/tvd_tile`` is a copy of R35's (every tile stamp matched, so
no tile stage ran). It is a single build, not yet a pair.

Global placement converged again, detailed routing left 0 markers and the
first repair pass repaired setup to +0.169 ns on the flow's Liberty, with
no ``RSZ-0074``. The second pass reached only +0.096 ns before its routes,
and the final extraction read -0.147 ns on one endpoint in ``func`` at slow
on the flow's Liberty, the next one at +0.09 ns.

The top's sign-off, read as far as it had run when this record was
written: IR drop passes, 14.5 mV or 1.212% at VDD and 1.198% at VSS from
its own solution files (R36 and R38: 1.323%, R34: 1.202%), and routing,
LVS, power, equivalence, gate simulation, electrical, clocks, mutants and
every other item read so far pass but one. DRC was still running (35
minutes in) when the session ended, so R39 has no whole verdict. Setup misses on one endpoint in ``func`` and
``tap`` at slow: -0.046 ns, ``u_weight.g_lane[2].octave_1[0]/Q`` to
``u_weight.g_lane[2].high_2[13]/D``, 1 of 9,916 endpoints. The last repair
pass works in shift mode, so nothing repaired ``func`` after the second
pass's routes. A scripted ECO stage on the routed database for such a last
miss is the next step; it was not written in this session.

R39's DRC was stopped with the session and not run again: R39 is followed
by the ECO stages below, whose GDS is a different one.

The kit's extra DRC rules on R36's GDS (two-cut stacks), started by
``make top-drc-extra`` on one core, finished after the session had ended:
DRC passes, 3 of 3 items, no marker, in 8,699 s.

Setup ECO stages (134e0bf)
==========================

Cause
-----

R39's path was read with ``report_checks`` on the extraction of each pass's
routes (the flow's Liberty, slow corner, ``func``):

.. list-table::
   :header-rows: 1

   * - stage of the path
     - after the first pass's routes
     - after the second pass's routes
   * - ``_28566_`` sg13g2_xnor2_1: load, delay
     - 0.057 pF, 0.865 ns
     - 0.071 pF, 1.016 ns
   * - ``fanout4143``: cell, delay
     - sg13g2_buf_2, 0.595 ns
     - sg13g2_buf_4, 0.597 ns
   * - ``fanout4142``: delay
     - 0.439 ns
     - 0.399 ns
   * - ``_28629_`` sg13g2_a221oi_1: load, transition, delay
     - 0.117 pF, 2.315 ns, 1.865 ns
     - 0.117 pF, 2.314 ns, 1.882 ns
   * - ``_28630_`` sg13g2_a21oi_2: load, delay
     - 0.162 pF, 1.298 ns
     - 0.162 pF, 1.297 ns
   * - slack at ``u_weight.g_lane[2].high_2[13]/D``
     - -0.008 ns
     - -0.147 ns

The second pass sized ``fanout4143`` up and the legalizer moved it 12.5 um.
Both its nets lost their wires and were routed again, and the xnor's net
came back 25% heavier. The pass judged its moves with the old parasitics on
untouched nets and read +0.096 ns; after its routes the path had lost
0.139 ns against the first pass's routes. The path's largest stage lay
untouched through every pass: ``_28629_``, an sg13g2_a221oi_1 at
x = 1,343.5 um, drives ``_28630_`` at x = 1,711.7 um over 368 um of wire,
2.3 ns of transition. The kit has no stronger a221oi, so only a buffer
helps there, and no pass had put one in.

Fix
---

Two ECO stages follow the shift-mode pass, ``5_6_setup`` and ``5_7_setup``
(``flow/top/setup_eco.tcl``, run by ``flow/top/route_fix.tcl`` with
``FIX_ECO=1``, each on its own extraction of the last routes, in ``func``).
Each takes the paths under ``FIX_ECO_SETUP_TARGET`` (0.05 ns at slow on the
flow's Liberty, which reads 0.1 to 0.2 ns lower than sign-off's), finds on
each the load pin with the slowest transition, and where that exceeds
``FIX_ECO_SLEW`` (0.5 ns) puts an ``FIX_ECO_BUFFER`` (sg13g2_buf_4) beside
the net's driver, carrying all the net's loads. New cells are legalized
with the placed ones locked, the touched nets are routed again, and the
pass's antenna rounds and marker stop apply as in the repair passes. A
stage with no path under the target, no antenna pin near its limit and
no router marker routes nothing. The second stage's
extraction is the check of the first's moves.

On R39's routes (a copy of its build at 134e0bf, by hand, each step the
make recipe's command):

- ``5_6_setup``: 1 endpoint under the target at -0.147 ns; net ``_05667_``
  (driven by ``_28629_``, 1 load, 2.315 ns at ``_28630_/B1``) got an
  sg13g2_buf_4; 2 nets routed again, 0 markers, 0 antenna nets.
- ``5_7_setup``: on the extraction of those routes the worst setup is
  +0.090 ns at slow (``u_weight.g_lane[0].high_2[6]/D``, untouched), hold
  +0.271 ns at slow and +0.100 ns at fast; no endpoint under the target, so
  nothing was done.
- ``6_final``: +0.090 ns setup and +0.27 ns hold at slow, +0.10 ns hold at
  fast, in ``func`` on the final extraction.

A sign-off run (R44, without ``--record``, by hand in that copy) on the
result, after ``7_gds``: every item passes but ``record``, which compared
R34's recorded figures (setup +0.203 ns in ``func`` at slow, +0.862 ns in
``shift``, hold +0.114 ns, IR drop 1.212%, DRC and LVS pass). The kit's
extra DRC rules on its GDS, by the commands of ``make top-drc-extra`` on
one shared core: DRC passes, 862 rules, no marker, in 11,600 s. That GDS
is equal to the byte to R42's and R43's below (SHA-256 6bc9a9f60983b69b...).

Two builds of 134e0bf (R40, R42 and R41, R43)
=============================================

Two fresh clones of ``main``, each with an empty build folder and the lock
beside it, were built side by side. ``make tile-signoff`` ran at 64210f6
on three cores each (tile runs R40 and R41). Once the tile's GDS was
written, each clone was moved to 134e0bf, which changes only top scripts
and ``scripts/compare_builds.py``, and ``make top-gds`` ran, then ``make
signoff`` (top runs R42 and R43), on three cores each while the tiles'
sign-off ran and on seven each after. ``make signoff`` found every tile
stamp equal and ran no tile stage and no tile sign-off again.

.. list-table::
   :header-rows: 1

   * - step
     - R40 / R42
     - R41 / R43
   * - tile flow to views, sum of stage times
     - 3,016 s
     - 2,999 s
   * - tile sign-off with ``--record``, to its end
     - 12:38
     - 12:35
   * - top flow to GDS, sum of stage times (detailed route 2,714 s)
     - 7,803 s
     - 7,787 s
   * - top sign-off with ``--record``
     - 14:11 to 14:46
     - 14:11 to 14:46

The detailed route took twice R39's 1,238 s, with fewer cores than threads
for the first part of the top's flow.

``scripts/compare_builds.py`` on the two build folders:

.. code-block:: text

   tvd_tile  every stage database (5_1_grt.odb too), netlist, DEF, SPEF (date aside), view and GDS   equal
   tvd_tile  figure rtl_simulation_s   not compared 4.491 5.295
   tvd_tile  verdict   PASS, PASS
   tvd_top   every stage database from 1_synth.v to 6_final.odb (5_6_setup, 5_7_setup too), netlist, DEF, SPEF, GDS   equal
   tvd_top   figure rtl_simulation_s   not compared 4.824 5.483
   tvd_top   verdict   PASS, PASS
   PASS compare_builds: 0 differences

The tile's GDS is also equal to the byte to R35's and R37's, and its
``5_1_grt.odb`` to R37's, so only R35's differed. That file was read
object by object against R37's: all 376 differing bytes lie in the
pin-access data of ``sg13g2_antennanp``. Its two access patterns (R0 and
MX) and their 16 access points are stored in swapped order, and the 29
diodes' instances and pins point at the swapped indices; every access
point's place and layer and every pin's chosen point are the same. The
diodes are inserted by ``repair_antennas`` after the stage's pin access,
and the router then builds their patterns itself, in an order that is not
fixed (a trial that adds new masters in both orientations this way gave
four of ten masters their patterns in opposite order in two equal
sessions). With the pin-access data removed from both files they are equal
to the byte. The detailed route computes pin access afresh, so no result
changes; the cost is a stage stamp that differs and a route stage that
runs again. The fix belongs in OpenROAD.

The top's ECO stages did in both builds what they did on R39's routes:
``5_6_setup`` buffered ``_05667_`` (-0.147 ns before), ``5_7_setup`` read
+0.090 ns at slow on the flow's Liberty and did nothing. The first repair
pass did not meet ``RSZ-0074`` (it repaired to +0.169 ns before its routes).

Figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - R33 / R34 (release 1.0)
     - R40 / R42 = R41 / R43
   * - tile setup, hold (ns)
     - +0.755, +0.069
     - +0.758, +0.069
   * - tile cells, IR drop
     - 23,252, 0.109%
     - 23,247, 0.109%
   * - top setup func, shift at slow (ns)
     - +0.283, +0.623
     - +0.203, +0.862
   * - top hold at fast (ns)
     - +0.084
     - +0.114
   * - top cells, area (um2)
     - 31,635, 641,855
     - 31,373, 638,097
   * - top wire (m)
     - 2.230
     - 2.155
   * - power with the four tiles (mW)
     - 310.6
     - 311.1
   * - top IR drop
     - 1.202%
     - 1.212%
   * - flat timing, setup func / shift at slow, hold at fast (ns)
     - +0.177 / +0.507, +0.044
     - +0.090 / +0.713, +0.044
   * - clock insertion, skew over both levels (ns)
     - 3.097, 0.536
     - 3.104, 0.440
   * - clock slew, worst at slow / typical / fast (ps)
     - 143.4 / 110.3 / 95.8
     - 143.5 / 105.7 / 92.4
   * - verdict, tile / top
     - PASS / PASS
     - PASS / PASS

Every own check passed in both builds: scan shift at both levels, scan
capture, four-state, flat timing, clock tree, clock slew, layout targets,
TopMetal2 spacing, MBIST on the netlists, the strict antenna deck at both
levels and the timing models.

``make top-marker-bad`` on R42's last ECO stage (``5_7_setup.odb``, now the
default input) stopped on the planted Metal3 short (``_06708_`` to VSS) and
passed the original.

Release 1.0.1 (01140e6)
=======================

The recorded runs rewrite ``runs/signoff.csv`` in the clone that ran them.
R40's and R42's rows (R41's and R43's are the same) were committed to
``main`` as 01140e6, which changes nothing else, and the first build's
clone was moved to it with its own copy of that file restored first, so the
checkout was clean. From it:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make -j2 release`` (14:47 to 15:11, beside the own checks)
     - tile SIGNOFF PASS (30 passed), top SIGNOFF PASS (31 passed, the
       recorded figures matched and the lock compared)
   * - ``make handoff``
     - views built; the manifest names commit 01140e6 on every file, and
       the runs ``tvd_top R42 (commit 134e0bf4ffae, PASS, report
       9c9b40f38262)`` and ``tvd_tile R40 (commit 134e0bf4ffae, PASS,
       report 701b32a5d33f)``
   * - ``make timing-model``
     - PASS, the models within 50 ps of flat timing at each corner

A run's commit is the clone's when its sign-off ended. R40's tile flow ran
at 64210f6, and its clone had moved to 134e0bf, which changes no tile
input, before the tile's sign-off ended, so R40 names 134e0bf.

``make signoff`` was then run again in both clones at 01140e6 (15:25 to
15:54): every stamp of both levels matched, so no flow stage and no
sign-off ran, and ``make own-checks`` passed every check in both. Both
checkouts were still clean after it.
