=============================================================
Routes without markers (R15 tile, R16 to R18 top)
=============================================================

R14's top route ended with 411 router markers at the die's centre, on the
roots of gated clocks, and its sign-off failed on routing, DRC, LVS shorts,
setup, antennas, capacitance and clock slew. This record covers the changes
that R14 and the runs after it called for, run by run. Every run was built by
``make`` (THREADS 4 for the tile, 8 for the top). R17 was built in a copy of
the checkout with the flow files of commit "Top's wire estimates take each
corner's capacitance scale" and its build folder was then taken over, since
the stages' stamps read file contents and settings only; ``make top-gds``
then found every stage up to date.

R15: tile with a fix stage after detailed routing
-------------------------------------------------

New stage ``5_3_fix`` (``flow/tile/route_extract.tcl``,
``flow/tile/route_fix.tcl``): extraction in a session of its own, then
``repair_design`` on the extracted wires, and each driver of a pin still
within 10% of a slew or capacitance limit sized up until the extracted wires
meet it (``size_tight_drivers`` in ``flow/lib/eco.tcl``), hold repair, and the
touched nets and the wide clock trunks routed again. On R13's routes it sized
``_21525_`` from ``sg13g2_inv_1`` to ``sg13g2_inv_4`` and one ``a21oi`` up,
touched 20 nets and 262 trunks, and ended with 0 router markers and 0 antenna
nets. The tile's LEF and Liberty views came out byte for byte the same as
before the move of the sizing procedures to ``flow/lib/eco.tcl``.

Whole sign-off with ``--record`` (four cores): 27 checks pass, electrical
among them; only TopMetal2 density stays open (a limit, see
``signoff/pending``)::

    figures: setup_slack_ns=0.85819 hold_slack_ns=0.041083 power_mw=65.212
    SIGNOFF OPEN tvd_tile (not signed off): 27 passed; open: drc

R16: top without the non-default rule on the tree's roots
---------------------------------------------------------

Changes: the top's ``clock_tree_synthesis`` takes ``-apply_ndr none`` (the
clock plan asks the double-width rule of the tile's trunks only), the global
route's Metal2 adjustment is 0.5 (0.3 before; a trial on R14's placement
left 318 markers at the tenth pass against 571), spare groups 14 by 3 (13 by
2 reach 149.6 um on paper and left a cell 152.7 um from a group centre in
R14), and the fix stage sizes drivers near a capacitance limit as the tile's
does.

The router's markers by pass::

    R14: 21750 10792 9765 3301 2044 1622 1318 1095 923 822 571 414 411  (3.5 h)
    R16: 12439  4089 3848  495  153   56    1    1    1   0              (14 min)

Global route had no overflow. The extracted routes read -1.866 ns of setup
at the slow corner, against -0.069 ns estimated after global route: the
weight unit's paths run through chains of ``sg13g2_buf_1`` fanout buffers
with 1 ns slews, and a 1.5 times longer wire on the last ``a22oi_1``
(0.188 pF extracted, 0.126 pF estimated). Over a sample of 4,170 nets the
extracted slow-corner wire capacitance was 1.12 times the estimate, the
extraction's own slow-corner scale, which the estimates did not carry. The
fix stage repaired 375 nets to +0.004 ns on the old parasitics and ended with
2 router markers (one short against VDD that 17 passes left) and 2 antenna
nets. Sign-off's timing checks then passed setup and hold, and found 3 pins
1.2% over their slew limit and the 2 antenna nets; that sign-off was stopped
before its DRC and LVS once R17 was ready.

R17: corner-scaled estimates, fix stage in three rounds
-------------------------------------------------------

Changes: the top's wire estimates take each corner's capacitance scale as the
extraction does (``corner_wire_rc`` in ``flow/top/open.tcl``); on R16's
routes the slow estimate went from +0.048 ns to -0.493 ns, towards the
extraction's -1.866 ns. The repair after global route keeps 0.2 ns of setup;
the fix stage keeps 0.15 ns of setup and 0.1 ns of hold, sizes drivers within
10% of a limit, and runs three rounds, each giving a diode to new antenna
pins and routing again the nets of any marker left.

Global route: no overflow, setup +0.078 ns. Router markers by pass: 12705
4372 3951 459 121 35 14 14 1 1 1 0. Extracted: setup -1.157 ns; the fix
stage touched 1,949 nets and ended with 0 markers and 0 antenna nets
(35 diodes). Sign-off's timing, routing, antenna, electrical and clock
checks only: setup -0.173 ns at one endpoint (``u_weight.g_lane[0]``,
``octave_1[0]`` to ``high_2[13]``), and one clock pin at 236.8 ps of slew
at the typical corner (``u_weight.g_lane[3].low_4[12]``), 1,008 um from the
``sg13g2_buf_16`` that drives its net; everything else passed.

R18: far clock pins buffered, a second repair pass
--------------------------------------------------

Changes: the fix stage gives a buffer (``sg13g2_buf_8``) to each register
clock pin more than 300 um from its clock net's driver, the tiles' pins
aside, and the same repair runs a second time as stage ``5_4_eco`` on the
fix stage's extracted routes. A first attempt counted the tiles' clock pins
as registers and put their buffers at the tiles' origins, 1,500 um from the
pins (fast hold -0.142 ns); it was stopped and the tiles' pins excluded.

The fix stage buffered 16 register clock pins (311 to 1,008 um from their
drivers), touched 1,973 nets and ended with 0 markers, 0 antenna nets and 35
diodes; its routes read -0.325 ns of setup and +0.059 ns of hold. The second
pass repaired 68 nets, routed them with no marker left, and added one diode.
The flow's own report on the final extraction: setup +0.06 ns, hold +0.10 ns.

The final stage now prefixes cell and net names that begin with a digit
(``5_3_fix_antenna_0`` became ``eco_5_3_fix_antenna_0``): the first R18
netlist carried them bare, and the project's netlist readers stopped on them.
The final stage and the GDS were made again, and the whole sign-off and the
own checks below ran on that result.

R18: whole sign-off with ``--record``
-------------------------------------

Fourteen cores, eleven checks at a time, about 45 minutes::

    OPEN  lvs          10 of 11 items passed
        fail inside/tvd_tile: in the schematic, Xu_mem_f.u_macro/XRAM<1>/... /R5
        is an ideal element or a directive, which no layout can match; ...
    OPEN  clocks       21 of 24 items passed
        fail slew/func/typ_1p20V_25C: 172.59 ps (at most 150),
        u_weight.g_lane[1].low_4[5]/CLK; 1 of 4606 pins over   (shift and tap the same)
    figures: ... setup_slack_ns=0.16063 hold_slack_ns=0.11758 power_mw=8.6559 ...
    SIGNOFF OPEN tvd_top (not signed off): 27 passed; open: lvs, clocks

Both open items are in ``signoff/pending``. Every other check passed: DRC
(0 markers on the filled, merged GDS), routing, antenna, slack (setup
+0.161 ns, hold +0.118 ns; shift setup +0.643 ns), electrical, IR
(0.129%), power (8.66 mW), gate simulation, equivalence, crossings, bench,
coverage and mutants among them. The clock pin that is over sits on the net
whose register the fix stage buffered 1,008 um away: the buffer stands
beside that register, so the long wire still hangs on the ``sg13g2_buf_16``
and slows the near pins. The cure belongs in the clock tree stage, so that
no register is hung that far from its driver; it needs a new build of the
top.

.. list-table::
   :header-rows: 1

   * - figure
     - R14
     - R18
   * - router markers (last pass), fix stage
     - 411, 1,793
     - 0, 0
   * - setup WNS, slow, sign-off
     - -0.210 ns
     - +0.161 ns
   * - hold WNS, fast, sign-off
     - +0.072 ns
     - +0.118 ns
   * - DRC markers
     - 169
     - 0
   * - LVS
     - 115 shorts, tile interior not compared
     - pass outside the tile, tile interior not compared
   * - antenna nets
     - 8
     - 0
   * - clock pins over 150 ps at the typical corner
     - 2 (254.6 ps)
     - 1 (172.6 ps)
   * - IR drop, power
     - 0.152%, 8.57 mW
     - 0.129%, 8.66 mW
   * - placed cells, cell area
     - 30,143, 615,207 um2
     - 31,442, 635,289 um2

Own checks on R15 and R18
-------------------------

Run with ``make`` on four cores after the sign-off runs, on their netlists and
extracted parasitics:

* pass: scan shift of the tile (3,549 flops on 4 chains) and of the top (all
  20 chains), scan capture, the four-state simulation, MBIST on the final
  netlists, layout targets (top spare reach 114.6 um to the nearest spare
  cell, decap 5.29%, channel 20.16 um with no cells), TopMetal2 spacing, the
  stricter antenna deck at both levels (0 markers);
* flat timing over both levels, pass::

    mode   corner  setup WNS   setup TNS   hold WNS   hold TNS unannotated
    func   slow        0.060       0.000      0.191      0.000           0
    func   fast        3.140       0.000      0.017      0.000           0
    shift  slow        0.460       0.000      0.191      0.000           0
    shift  fast        3.111       0.000      0.017      0.000           0
    tap    slow        0.060       0.000      0.191      0.000           0
    tap    fast        3.140       0.000      0.017      0.000           0

* clock tree, fail on the tile's own spread only: insertion 3.399 ns and skew
  0.607 ns over both levels (limits 5.1 ns and 0.7 ns), tile part 1.941 ns,
  top part 1.050 to 1.071 ns matched within 0.021 ns, the SRAM capture rule
  +0.030 ns (0 of 768 registers earlier); each tile's own spread 0.323 ns
  against 0.3 ns (in ``signoff/pending``).

The layout-target, TopMetal2-spacing and stricter-antenna checks of the top
ran twice: on the first R18 final and again on the one with the renamed
cells, both times passing.

Open, and next
--------------

* the clock pin above (the clock tree stage, a new top build);
* the tile's own clock spread, 0.323 ns against 0.3 ns: the 0.14 ns macro
  lead that keeps every SRAM capture register after its SRAM is part of the
  spread; a change there moves the tile's views and needs a new build of
  both levels;
* the tile's TopMetal2 density and the comparison inside the tile, as
  before (see ``signoff/pending``).
