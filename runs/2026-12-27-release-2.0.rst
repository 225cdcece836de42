==========================================
Release 2.0, power recovery at 103 MHz
==========================================

Release 2.0 takes power out of release 1.1 at the same clock, function and
abstract, so that the chip top can take it in place of 1.1. The goal is
``power_mw`` of at most 290.0 mW for the top with its four tiles on the
sign-off's workload window (release 1.1: 311.1 mW, run R45), and 70.2 mW for
the tile alone (release 1.1: 75.5 mW, run R40). Every other target of release
1.1 stands.

Sources
=======

Release 1.1's patches (``eco/10-rtl.patch``, ``20-model.patch``,
``30-tb.patch`` at cfa75a9) are applied to ``rtl/``, ``model/``, ``tests/``
and ``tb/`` in commit 3e16447. The testbench and the cases then equal the
locked copies, and the address error flag and IDCODE 32'h2007_0001 are
synthesized from the RTL. The top's configuration carries the flag's crossing
(``u_cfg_decoder.address_error`` through ``u_mbist_ctrl.u_sync_status``).
The metal ECO's map, configuration, constraint file and make rules are
retired; the scripts in ``flow/eco/`` stay for a later metal ECO. The four-state
check's default IDCODE is now 0x2007_0001, and the hand-off and the own checks
read the base top.

Release 1.1 is rebuilt at cfa75a9 with ``make signoff``. Its lock check fails
there, because the testbench and the cases were locked after cfa75a9 with
release 1.1's patches applied, while cfa75a9 holds them unpatched.

Where the power goes
====================

``scripts/power_breakdown.py`` splits the sign-off's own per-instance power
(``power/instances.tsv`` of a sign-off run, on the workload window's activity
at the typical corner) into groups, and each total equals the run's
``power_mw``. The clock network is traced from the clock ports through the
final database and agrees cell for cell with the sign-off's own clock group.
Release 1.1, tile run R40 and top run R45 (mW):

.. list-table::
   :header-rows: 1

   * - group
     - tile R40
     - top R45, own cells
   * - SRAM macros (3 a tile)
     - 27.053
     -
   * - four tiles at 75.469 mW
     -
     - 301.874
   * - clock network (buffers and gates)
     - 16.918 (1,037 cells)
     - 4.848 (1,679 cells)
   * - registers
     - 26.092 (3,549)
     - 3.563 (4,609)
   * - combinational logic
     - 3.401
     - 0.004
   * - hold buffers
     - 0.913 (1,538)
     - 0.771 (2,035)
   * - repair buffers
     - 0.916 (1,924)
     - 0.001
   * - spare cells
     - 0.172
     - 0.000
   * - tie and physical cells, leakage
     - 0.003
     - 0.001
   * - total
     - 75.469
     - 311.063

The SRAMs split by port (mW of internal power; a port's rate follows from its
enables' activity):

.. list-table::
   :header-rows: 1

   * - macro
     - A read
     - B read
     - B write
     - idle and clock
     - accesses a microsecond
   * - ``u_mem_f``
     - 0.603
     - 4.971
     -
     - 0.142
     - A read 12.5, B read 103.0
   * - ``u_mem_p``
     - 4.366
     -
     - 6.069
     - 0.114
     - A read 90.5, B write 103.0
   * - ``u_mem_u``
     - 4.369
     -
     - 6.053
     - 0.114
     - A read 90.5, B write 102.7

Where power is spent without need:

- The tile's clock tree is 805 ``sg13g2_buf_16`` and 227 smaller buffers,
  16.9 mW, a fifth of the tile. 480 of the ``sg13g2_buf_16`` are leaves, each
  driving at most eight flop clock pins within a 60 um cluster (7.0 on
  average), a load that ``sg13g2_buf_4`` drives well inside the slew limit.
  A ``sg13g2_buf_16`` leaf draws about 18 uW at 103 MHz, a ``sg13g2_buf_4``
  about 4.5 uW, and the smaller input also unloads the branch above.
- The SRAM accesses (27.1 mW a tile, 108 mW of the block) are the function's:
  port B of each macro is busy every cycle of an iteration pass, and the idle
  and clock share is 0.37 mW a tile.
- The registers' 26.1 mW is almost all clock-pin energy of flops that take a
  pixel every cycle. The load, unload and BIST gates are already closed in
  iteration passes; 217 flops (40 spares and 177 idle working flops) draw
  0.98 mW, which a new gate could at most take back in part.
- Hold and repair buffers draw 1.8 mW a tile. Fewer of them would mean less
  hold margin on the SRAM inputs, which need 0.3 ns.
- The top's own cells draw 9.2 mW, of which 4.8 mW is its clock network.
  Most of the top's leaves sit behind clock gates that are closed in
  iteration passes, so smaller leaves there would save 0.6 to 1.6 mW (an
  OpenSTA estimate on R45 with the leaves resized in place), and the top's
  tree sets the port registers' arrival, which must stay within 0.1 ns.

The plan therefore changes the tile's clock tree leaves and leaves the top's
tree, the RTL and the repair settings as they are. Expected gain, from the
tree-stage trials below: 6.2 mW a tile, 24.8 mW over four tiles, for a block
of about 286 mW.

The breakdown also shows that the sign-off's power adds, for each flop, the
clock pin's internal power group without a condition to the conditional
group that matches: an idle spare flop reads 4.284 uW, which is 2.059 uW from
the one and 2.226 uW from the other. Its figure is taken as it stands; this
was not looked into further.

Tree-stage trials
=================

Each trial rebuilt the tile's clock tree stage (``flow/tile/cts.tcl``) on
R40's placement (``3_3_spares.odb``) with other buffers, and its power was
estimated on the placement's parasitics with the activity of R40's sign-off
(``activity/activity.tcl``) at the typical corner. The same estimate gives
76.5 mW on R40's own tree against the sign-off's 75.5 mW. Insertion and spread
are the stage report's, at the slow corner with the late derate; the clock
pins over 150 ps are counted at the slow corner on the placement's
parasitics, which read about twice the routed wire capacitance.

.. list-table::
   :header-rows: 1

   * - trial
     - root, branches, leaves
     - clock buffers (mW)
     - tile (mW)
     - insertion (ns)
     - spread (ns)
     - setup WNS (ns)
     - pins over 150 ps
   * - R40's settings
     - buf_16, buf_16, buf_16
     - 16.85
     - 76.51
     - 2.291
     - 0.309
     - +0.066
     - 9
   * - A
     - buf_16, buf_8, buf_4
     - 9.99
     - 69.46
     - 2.422
     - 0.301
     - +0.060
     - 11
   * - B
     - buf_8, buf_4, buf_2
     - 7.01
     - 66.54
     - 2.744
     - 0.338
     - +0.135
     - 136
   * - C
     - buf_16, buf_4, buf_4
     - 9.73
     - 69.41
     - 2.825
     - 0.307
     - +0.142
     - 90
   * - D (taken)
     - buf_16, buf_16, buf_4
     - 10.83
     - 70.32
     - 2.333
     - 0.258
     - +0.059
     - 9
   * - E
     - buf_16, buf_16, buf_2
     - 10.00
     - 69.37
     - 2.348
     - 0.264
     - +0.070
     - 66
   * - G
     - buf_16, buf_8, buf_8
     - 12.09
     - 71.75
     - 2.386
     - 0.302
     - +0.064
     - 4

The top's clock balance waits for the tile pins plus the tile's latency, and
in R42 that sum set the top registers' arrival (2 delay cells at the root, none
on the tile trunk). A tile clocked later moves the port registers, which the
chip's DMA is balanced to, by the same amount. Trial A saves 0.9 mW more than
D but is 0.13 ns later, and B, C and E either move the insertion further or
put many clock pins over the slew limit. D keeps the insertion within
0.04 ns, narrows the spread and leaves the slew as it was, so the tile takes
``CTS_SINK_BUFFER sg13g2_buf_4`` with the root and branches on
``sg13g2_buf_16``.

First build: R47 and R48
========================

``make signoff`` in a fresh clone with an empty build folder at 2b3fb3b
(the fold, the leaf change and the power goals) built the tile (R47) and the
top (R48) and signed both off with ``--record``. A second fresh clone at
95da189 (the decoder hold bench added) gave a tile, R49, equal to R47 in every
stage file and the GDS, and its top, R50, was stopped in its setup ECO stage
once R48's own checks had failed (below).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R40, R45)
     - R47, R48
   * - tile power (sign-off, typical, workload window)
     - 75.47 mW
     - 69.24 mW
   * - tile clock network (breakdown)
     - 16.92 mW
     - 10.89 mW (sign-off's clock group)
   * - block power
     - 311.06 mW
     - 285.98 mW (goal 290.0)
   * - top's own cells
     - 9.19 mW
     - 9.03 mW
   * - tile setup, slow, flow / sign-off
     - +0.734 / +0.758 ns
     - +0.580 / +0.600 ns
   * - top setup, sign-off, ``func`` / ``shift``
     - +0.202 / +0.860 ns
     - +0.320 / +0.795 ns
   * - flat setup ``func`` slow, hold fast
     - +0.089 / +0.044 ns
     - +0.150 / +0.056 ns
   * - hold, sign-off, fast
     - +0.114 ns
     - +0.080 ns
   * - static IR drop, top / tile
     - 1.212% / 0.109%
     - 1.175% / 0.084%
   * - mean ``clk`` arrival at the 227 port registers, slow / typical / fast
     - 2.704 / 1.721 / 1.172 ns
     - 2.715 / 1.727 / 1.174 ns
   * - mean ``tck`` arrival at the 24 TAP port registers, slow / typical / fast
     - 1.526 / 0.968 / 0.656 ns
     - 1.515 / 0.962 / 0.653 ns
   * - insertion over both levels (late derate), skew
     - 3.103 ns, 0.439 ns
     - 3.127 ns, 0.480 ns
   * - tile part, its spread
     - 1.838 ns, 0.263 ns
     - 1.890 ns, 0.270 ns
   * - clock slew, worst pin, slow
     - 143.5 ps
     - 148.3 ps (``clock_drive_24/A``, a top buffer)
   * - SRAM capture registers against their SRAM
     - +0.042 ns
     - -0.072 ns, 36 of 768 registers early (fails)
   * - tile utilization (plan 52%), placed cells, cell area
     - 52.7%, 23,247, 466,279 um2
     - 52.0%, 23,141, 451,288 um2
   * - strict antenna deck, tile / top
     - 0 / 0 markers
     - 8 / 24 markers (fails)

For the chip's supply plan, R48's 285.98 mW is 238 mA a rail at 1.20 V, and
357.5 mW or 298 mA a rail at 1.25 times the power (computed; release 1.1:
388.8 mW, 324 mA). The integration notes take these figures once release 2.0
is made.

Both levels gave SIGNOFF PASS, the kit's extra DRC rules read no marker on
R48's GDS (862 rules, 27 minutes), and every own check passed but three:
``clock-tree`` on the capture rule and ``antenna-strict`` at both levels. The
abstract check passed with every pin in place and the port arrivals within
0.012 ns of release 1.1's.

The early capture registers take their SRAM's read data through a repair
buffer on a long wire (``wire7159`` ahead of ``u_b_data[4]``, for example).
The tree stage's trim (``macro_captures`` in ``flow/lib/clock.tcl``) looks
only at registers on an SRAM output net, so it never saw them. In release
1.1 they happened to sit 0.044 ns after their SRAM. With ``sg13g2_buf_4``
leaves the SRAM's own leaf is slower, and nine registers a tile came out
early. Two trials that kept the routes' causes in place did not help:

.. list-table::
   :header-rows: 1

   * - trial (on R47's placement, routed)
     - tile spread (flow, slow)
     - worst capture margin
   * - T1: SRAM leaves put back on ``sg13g2_buf_16`` after the tree
     - 0.309 ns
     - -0.105 ns
   * - T2: T1 and the tree stage's capture lead 0.08 raised to 0.16 ns
     - 0.396 ns
     - -0.107 ns

The fix is in the repair on the extracted routes (``flow/tile/route_fix.tcl``):
every capture register, found through buffers, that is clocked less than
0.02 ns after its SRAM gets a ``sg13g2_buf_4`` ahead of it. On R47's routes
that gave 5 buffers for 9 registers and a worst margin of +0.046 ns
(``scripts/clock_tree.py``'s rule, measured on the tile alone).

The antenna markers are one gate in the tile, the input of the hold cell
``hold9105``, on a net that the router's check reads at 198 of the
cumulative limit of 200 and the kit's deck at 202. At the top the same gate
fails in ``u_tile_nw`` and ``u_tile_se`` at 204 and 234, where the merged
layout reads more Metal4 on the net (ratio 156 and 185) than the tile's own
layout (3). The net has no tile pin, and where that Metal4 comes from in the
merged layout was not looked into. The repair on the extracted routes now gives a
diode to every gate within 10% of a cumulative limit (14 on R47's routes) and
repairs any antenna that the new routes break, as after the first route. The
strict deck then read 0 markers on the tile.

Second build: R51 and R52
=========================

R51 is the tile at b1d7ba6, built in the main checkout from R47's stages: the
content stamps matched up to the route, the tree stage ran again with an equal
result, and the repair on the extracted routes ran with the two fixes.

.. list-table::
   :header-rows: 1

   * - figure
     - R47
     - R51
   * - repair on the extracted routes
     - 13 cells added
     - 5 capture buffers for 9 registers (least margin -0.082 ns before them),
       14 margin diodes, then the same repair
   * - worst SRAM capture margin, tile alone, slow
     - -0.076 ns
     - +0.046 ns
   * - strict antenna deck, tile
     - 8 markers at 2 places
     - 0 markers
   * - setup (flow, sign-off), hold (sign-off), slow / fast
     - +0.580, +0.600, +0.075 ns
     - +0.689, +0.717, +0.073 ns
   * - tile spread (flow, slow, late derate)
     - 0.283 ns
     - 0.280 ns
   * - power (sign-off)
     - 69.24 mW
     - 69.26 mW
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (``runs/signoff.csv`` holds its figures)

R52 is the top on R51 in the same checkout, with ``--record``: SIGNOFF PASS,
31 checks, the decoder hold fault caught in ``faults``.

.. list-table::
   :header-rows: 1

   * - figure
     - R48
     - R52
   * - block power
     - 285.98 mW
     - 286.06 mW (goal 290.0)
   * - setup, sign-off, ``func`` / ``shift``, slow
     - +0.320 / +0.795 ns
     - +0.301 / +0.943 ns
   * - hold, sign-off, fast
     - +0.080 ns
     - +0.116 ns
   * - static IR drop
     - 1.175%
     - 1.178%
   * - mean ``clk`` arrival at the port registers, slow / typical / fast
     - 2.715 / 1.727 / 1.174 ns
     - 2.678 / 1.705 / 1.160 ns (release 1.1: 2.704 / 1.721 / 1.172)
   * - mean ``tck`` arrival at the TAP port registers, slow
     - 1.515 ns
     - 1.525 ns (release 1.1: 1.526)

The own checks of ``make signoff`` on R52 and R51 (at b1d7ba6):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (both levels), scan capture, four-state, MBIST on the final
       netlists, layout targets, TopMetal2 spacing
     - pass
   * - flat timing
     - pass: setup +0.163 ns (``func``) and +0.716 ns (``shift``) at slow,
       hold +0.056 ns at fast
   * - clock tree over both levels
     - pass: insertion 3.121 ns, skew 0.524 ns, tile spread 0.267 ns, SRAM
       capture +0.046 ns with 0 of 768 registers early
   * - clock slew
     - pass: 142.9 ps at slow (``u_tile_ne/p_a_data[11]/CLK``)
   * - strict antenna deck, tile
     - pass, 0 markers
   * - strict antenna deck, top
     - fail: 8 markers at one gate, the hold cell ``hold9172`` on the tile
       input ``scan_in[0]`` of ``u_tile_nw``, at 252 of 200 summed to Metal4,
       where the top's route to the pin adds 202 on Metal4
   * - abstract check
     - pass, run by hand on a LEF written by ``flow/handoff/abstract.tcl``
       from R52's database: every pin in place, ``clk`` arrivals 0.025,
       0.016 and 0.012 ns earlier than release 1.1's, ``tck`` within
       0.002 ns
   * - timing-model check
     - not run: ``make`` stopped it, since the hand-off would have rebuilt
       the tile after the next commit's change

The tile's own check cannot see the top's wires to its pins, and the
router's check at the top does not see gates inside the tile. Commit 191033f
gives each tile input pin's net but the clock's a diode at the pin in the
repair on the extracted routes: on R51's routes 153 diodes within 65 um of
their pins, routed with 0 markers and 0 antenna nets and the same slack.
It has not been taken to GDS, nor through the top.

Release build: R55 and R56
==========================

``make signoff TILE_RUN_NAME=R55 TOP_RUN_NAME=R56`` ran in a fresh clone with
an empty build folder at fb8ba73 (191033f's pin diodes and the README). The
tile, R55, gave SIGNOFF PASS with ``--record``. The top stopped in its repair
on the extracted routes (``5_3_fix``): the router's third round read no
marker, but ``drt::check_drc`` on the routed database read two Metal2 spacing
markers on ``net5043`` at the A2 pin of ``_24598_`` (``sg13g2_a221oi_1``).
Commit 74874da routes the nets of such markers again, which gave the same two
markers three times, since the router's own last check does not see them.
Commit 8966234 mirrors each cell with a pin of a marker's net within 1 um of
the marker in place from the second round on (R0 to MY here), which moves the
pin against the tracks, and routes all its nets again: the second round then
left no marker. ``make signoff`` was started again in the same clone at each
commit. The content stamps kept every tile stage and the top's stages up to
the detailed route, so R55 stands as signed off at fb8ba73, and R56 was
built from the repair on and signed off at 8966234. The two commits differ
only in ``flow/top/route_fix.tcl`` and ``flow/top/config.tcl``, which the
tile does not read. A second fresh clone with an empty build folder at
74874da built the tile again (R57): its final database, DEF, netlist and GDS
equal R55's byte for byte, and its SPEF differs only in the date line. R57's
sign-off was stopped to free the cores for R56's, and its top (R58) was not
started. A clone that ran one ``make signoff`` at 8966234 from an empty build
folder was not made.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R40, R45)
     - release 2.0 (R55, R56)
   * - tile power (sign-off, typical, workload window)
     - 75.47 mW
     - 69.26 mW (goal 70.2)
   * - block power
     - 311.06 mW
     - 286.14 mW (goal 290.0)
   * - top's own cells
     - 9.19 mW
     - 9.09 mW
   * - tile setup, slow, flow / sign-off
     - +0.734 / +0.758 ns
     - +0.689 / +0.717 ns
   * - top setup, sign-off, ``func`` / ``shift``
     - +0.202 / +0.860 ns
     - +0.301 / +0.734 ns
   * - flat setup ``func`` slow, hold fast
     - +0.089 / +0.044 ns
     - +0.113 / +0.056 ns
   * - hold, sign-off, fast, tile / top
     - +0.069 / +0.114 ns
     - +0.075 / +0.111 ns
   * - static IR drop, top / tile
     - 1.212% / 0.109%
     - 1.169% / 0.084%
   * - mean ``clk`` arrival at the 227 port registers, slow / typical / fast
     - 2.704 / 1.721 / 1.172 ns
     - 2.724 / 1.732 / 1.178 ns
   * - mean ``tck`` arrival at the TAP port registers, slow / typical / fast
     - 1.526 / 0.968 / 0.656 ns
     - 1.522 / 0.966 / 0.655 ns
   * - insertion over both levels (late derate), skew
     - 3.103 ns, 0.439 ns
     - 3.147 ns, 0.493 ns
   * - tile part, its spread; top part, match of the four
     - 1.838 ns, 0.263 ns; 1.072 ns, 0.003 ns
     - 1.892 ns, 0.267 ns; 1.106 ns, 0.005 ns
   * - clock slew, worst pin, slow
     - 143.5 ps
     - 142.9 ps (``u_tile_ne/p_a_data[11]/CLK``)
   * - SRAM capture registers against their SRAM
     - +0.042 ns
     - +0.045 ns, 0 of 768 registers earlier
   * - tile utilization (plan 52%), placed cells, cell area
     - 52.7%, 23,247, 466,279 um2
     - 52.1%, 23,313, 452,270 um2
   * - top placed cells, cell area
     - 31,373
     - 31,200, 637,114 um2
   * - decap, tile / top
     - 5.00% / 5.27%
     - 5.01% / 5.21%
   * - spare cells, tile / top, farthest cell
     - 1.38% / 2.38%, 120.6 / 114.6 um
     - 1.37% / 2.42%, 120.6 / 114.6 um
   * - strict antenna deck, tile / top
     - 0 / 0 markers
     - 0 / 0 markers
   * - kit's extra DRC rules on the top's GDS
     - 0 markers (R45)
     - 0 markers (``make top-drc-extra``, 27 minutes)

The own checks of ``make signoff`` on R56 and R55, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (20 top chains, the tile's four), scan capture, four-state,
       MBIST on the final netlists, TopMetal2 spacing
     - pass
   * - flat timing
     - setup +0.113 ns (``func``) and +0.544 ns (``shift``) at slow, hold
       +0.056 ns at fast
   * - clock tree over both levels
     - the figures in the table above
   * - clock slew
     - 142.9 ps at slow, 104.2 ps at typical, 89.3 ps at fast
   * - layout targets
     - the figures in the table above, channels 20.16 um with no cells
   * - strict antenna deck, tile / top
     - 0 markers (4.3 and 11.1 minutes)
   * - timing-model check
     - every stream and TAP port within 23 ps of flat timing (50 ps allowed)
   * - abstract check
     - every one of the 188 pins in place, ``clk`` arrivals +0.020, +0.011
       and +0.006 ns, ``tck`` -0.004, -0.002 and -0.001 ns against release
       1.1 at slow, typical and fast (0.1 ns allowed)

The hand-off that the timing-model and abstract checks read was made in the
same clone after 3ad7d73 (below) was committed there.

The power by group after the change (``make power-breakdown`` on R55 and
R56), beside release 1.1's (mW):

.. list-table::
   :header-rows: 1

   * - group
     - tile R40
     - tile R55
     - top R45, own cells
     - top R56, own cells
   * - SRAM macros (3 a tile)
     - 27.053
     - 27.053
     -
     -
   * - clock network (buffers and gates)
     - 16.918 (1,037 cells)
     - 10.918 (981)
     - 4.848 (1,679)
     - 4.594 (1,694)
   * - registers
     - 26.092
     - 25.984
     - 3.563
     - 3.636
   * - combinational logic
     - 3.401
     - 3.399
     - 0.004
     - 0.004
   * - hold buffers
     - 0.913 (1,538)
     - 0.834 (1,505)
     - 0.771 (2,035)
     - 0.850 (2,019)
   * - repair buffers
     - 0.916 (1,924)
     - 0.901 (1,922)
     - 0.001
     - 0.001
   * - spare cells, tie and physical cells, leakage
     - 0.175
     - 0.174
     - 0.001
     - 0.001
   * - total
     - 75.469
     - 69.264
     - 9.189
     - 9.086

The tile's clock network gives 6.0 mW of the 6.2 mW a tile: 512
``sg13g2_buf_4`` leaves draw 4.2 mW, and the 358 ``sg13g2_buf_16`` left in
the root and branches 6.5 mW. Over four tiles the block drops 24.9 mW, which
is 8.0% under release 1.1. The SRAMs' 108.2 mW stay as they were.

For the chip's supply plan, R56's 286.14 mW is 238 mA a rail at 1.20 V, and
357.7 mW or 298 mA a rail at 1.25 times the power (computed; release 1.1:
388.8 mW, 324 mA).

Commit 3ad7d73 records R55's and R56's figures in ``runs/signoff.csv`` and
changes nothing else. At 3ad7d73, in the same clone, ``make -j2 release``
gave SIGNOFF PASS at both levels with the lock compared and the recorded
figures matched, and ``make handoff`` and ``make timing-model`` built the
views with a manifest that names 3ad7d73, not dirty, and the runs R56 and
R55. The hand-off LEF equals release 1.1's byte for byte. Release 2.0 is
made.
