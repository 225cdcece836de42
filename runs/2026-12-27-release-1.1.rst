======================================================
Release 1.1, a metal-only ECO on the top's spare cells
======================================================

Release 1.1 adds the address error flag in MBIST_STATUS bit 27 and the
IDCODE version 2 (32'h2007_0001) to release 1.0.1 without touching its base
layers. The tile does not change. The change is made in metal on the spare
cells that the top already holds, on release 1.0.1's final routed top
(R42), and the result is run R45, repeated byte for byte as R46 in a fresh
clone. Release 1.1 is commit cfa75a9, with tile run R40, base top run R42
and ECO run R46. The base design's RTL, constraints and
scripts stay as they are, so ``make`` still rebuilds release 1.0.1's
databases.

Sources
=======

The functional change is a set of patches in ``eco/`` that ``make eco-src``
applies, in name order and without fuzz, to a copy of the committed tree in
``build/eco/src``:

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``10-rtl.patch``
     - ``rtl/top/tvd_cfg_decoder.sv``, ``tvd_mbist_ctrl.sv``,
       ``tvd_top.sv``, ``tvd_tap.sv``
     - the sticky ``address_error`` flop of the decoder, set by
       ``cfg_write`` to an address that is none of 0x00 to 0x1E and 0x20 to
       0x23 and cleared by ``rst_n``; ``u_sync_status`` four bits wide;
       ``status_tck[27]``; IDCODE 32'h2007_0001
   * - ``20-model.patch``
     - ``model/``, ``tests/cases/``, ``tests/test_model.py``
     - the model's flag, word 5 of each case's ``counts.hex`` (1 for the
       ``config`` case only), five new model tests
   * - ``30-tb.patch``
     - ``tb/tvd_tb.sv``
     - IDCODE 2, both flags checked from ``counts.hex``, the address sweep
       and the flag's reset behaviour in the ``tap`` and ``resets`` runs,
       the case root from ``+cases``

``make eco-synth`` resynthesizes the patched RTL with the base top's own
``flow/top/synth.tcl`` and ``config.tcl`` (both compared with the base's
before the run) into ``build/eco/1_synth.v``, the reference of the ECO's
equivalence check. With no patch applied the same target gives a netlist
equal to R42's ``1_synth.v`` byte for byte. The patched netlist has 19,065
cells by Yosys's count against 19,297 (4,609 flops against 4,606): ABC restructures the rest,
so it is a reference, not a gate list for the ECO.

Map
===

The logic of the patch is written by hand in ``flow/eco/map.txt``, one
block a cell with its function and its reconnected pins, and
``flow/eco/map.py`` applies it to R42's ``6_final.odb``. It places no cell.
The decode reuses nets that synthesis already has: the negated
``cfg_write`` (``_08900_``), the settings address decode negated
(``_08899_``), ``a[7] | a[6]`` negated (``_08902_``), the
``cfg_write`` to 0x1C to 0x1F negated (``_08905_``) and the unused inverted
output of ``a[5]``'s stream register (``_16556_``). The unknown addresses
are then 0x1F, and any address above 0x1F outside 0x20 to 0x23.

.. list-table:: spares used, from ``reports/spare_cells.txt``
   :header-rows: 1

   * - spare
     - cell
     - x, y (um)
     - function
   * - ``spare_5_nand2_1_0``
     - sg13g2_nand2_1
     - 1368, 1622
     - address bits 1 and 0 both set, inverted
   * - ``spare_5_nor2_1_0``
     - sg13g2_nor2_1
     - 1372, 1618
     - configuration write to address 0x1F
   * - ``spare_5_nand2_1_1``
     - sg13g2_nand2_1
     - 1379, 1630
     - address bit 7, 6 or 5 set
   * - ``spare_5_a21oi_1_0``
     - sg13g2_a21oi_1
     - 1370, 1622
     - address is neither 0x1F nor above 0x1F outside the settings, inverted
   * - ``spare_5_nor2_1_1``
     - sg13g2_nor2_1
     - 1380, 1614
     - configuration write to an unknown address
   * - ``spare_5_or2_1_0``
     - sg13g2_or2_1
     - 1387, 1618
     - address error flag held or set
   * - ``spare_5_sdfrbp_1_0``
     - sg13g2_sdfrbp_1
     - 1373, 1611
     - address error flag, clk, cleared by the synchronized rst_n
   * - ``spare_7_sdfrbp_1_0``
     - sg13g2_sdfrbp_1
     - 1838, 1614
     - address error synchronizer, first stage
   * - ``spare_21_sdfrbp_1_0``
     - sg13g2_sdfrbp_1
     - 1838, 1724
     - address error synchronizer, second stage
   * - ``spare_21_mux2_1_0``
     - sg13g2_mux2_1
     - 1838, 1732
     - bit 27 next value, shifted or captured

Existing cells rewired, with no cell placed, moved or resized:

.. list-table::
   :header-rows: 1

   * - cell
     - pins
     - now
   * - ``_25320_`` (and2, bit 27's D until now)
     - A from the shift state to the status select (``net4205``), B from
       the shift multiplexer to ``address_error_tck``
     - bit 27's capture value, into ``spare_21_mux2_1_0``
   * - ``u_tap.dr_shift[27]``
     - D
     - ``spare_21_mux2_1_0``, the shifted value in Shift-DR and the capture
       otherwise
   * - ``u_tap.dr_shift[28]``, ``u_tap.dr_shift[29]``
     - D pins swapped, ``_25310_`` B from bit 30 to bit 29, ``_25311_`` A
       from bit 29 to bit 30
     - bit 28 captures 0 and bit 29 the IDCODE select: version 2
   * - ``u_sequencer.ctl_tau_shift[1]``
     - SCD
     - from the flag, which takes the flop's old scan input (``net9067``)
   * - ``u_mbist_ctrl.u_sync_status.stage1_q[1]``
     - SCD
     - from the new second stage, whose first stage takes the flop's old
       scan input (``u_mbist_ctrl.flags_tck[1]``)
   * - ``spare_5_xor2_1_0``
     - A, B
     - still unused, on the tie cell whose other eight loads the ECO takes,
       since a tie net without loads has no route and stops the router
       (``DRT-0222``)

Clocks, resets and scan
-----------------------

Every spare input was tied low, so each flop that the ECO uses takes a
clock, a reset and a scan enable from nets near it that have at most 7
loads:

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - reset
     - scan enable
     - scan chain
   * - ``spare_5_sdfrbp_1_0``, the flag
     - ``clknet_leaf_28_clk_regs``, an ungated ``clk`` leaf (3 loads)
     - ``net5972``, a branch of the synchronized ``rst_n`` that the
       framing error flop's branch comes from (4)
     - ``net7047`` (4)
     - 16, ahead of ``u_sequencer.ctl_tau_shift[1]`` on the same leaf
   * - ``spare_7_sdfrbp_1_0``, first stage
     - ``clknet_2_1__leaf_tck_regs`` (6)
     - ``net7615``, a ``trst_n`` branch (5)
     - ``net7201`` (4)
     - 19, behind ``u_mbist_ctrl.u_sync_status.stage2_q[1]``
   * - ``spare_21_sdfrbp_1_0``, second stage
     - ``clknet_2_3__leaf_tck_regs`` (6)
     - ``net7617`` (6)
     - ``net7260`` (5)
     - 19, after the first stage, so no chain ends on a first stage

The first link chosen for the flag, ahead of
``u_cfg_decoder.g_node[28].node[3]``, would have moved a load of
``net5678``, which has 8. ``map.py`` stopped on it, and the flag went ahead
of a flop on its own clock leaf, which also leaves the shift path with no
skew between the two. Chain 16 now holds 1,506 flops (1,505) and chain 19
94 (92); ``flow/eco/chains.py`` traces the chains in the database and
writes ``reports/scan_chains.txt``.

Loads of the nets that the ECO taps, from ``reports/eco_loads.txt`` (the
new nets, the tie nets and the nets whose count stays are left out):

.. list-table::
   :header-rows: 1

   * - net
     - what it is
     - loads before
     - after
   * - ``beat_data[0]``, ``beat_data[1]``
     - address bits 0 and 1 from the stream register
     - 7
     - 8
   * - ``_08900_``
     - ``cfg_write`` negated
     - 7
     - 8
   * - ``net4205``
     - MBIST_STATUS select
     - 7
     - 8
   * - ``_08905_``, ``_08899_``, ``_08902_``, ``_16556_``
     - parts of the decode
     - 3, 4, 1, 0
     - 4, 5, 2, 1
   * - ``clknet_leaf_28_clk_regs``, ``clknet_2_1__leaf_tck_regs``, ``clknet_2_3__leaf_tck_regs``
     - clock leaves
     - 3, 6, 6
     - 4, 7, 7
   * - ``net5972``, ``net7615``, ``net7617``
     - reset branches
     - 4, 5, 6
     - 5, 6, 7
   * - ``net7047``, ``net7201``, ``net7260``
     - ``scan_en`` branches
     - 4, 4, 5
     - 5, 5, 6
   * - ``net6571``, ``net6565``
     - Shift-DR state
     - 6, 8
     - 7, 7

Route
=====

``flow/eco/route.tcl`` routes the ECO's nets on Metal1 to Metal5 with every
other net held. ``flow/eco/wires.py`` writes a DEF in which each other net
is special, with its shapes as special wires. A scratch session reads it,
routes the listed nets alone (global route, then detailed route), and
their wires are spliced into the edited database. The stage then runs the
router's check over the whole die, as the repair passes do, and stops on
any marker, and it checks the antenna rule on each listed net, since no
diode can be added in metal. Routing the edited database itself with the
held nets made special crashed at the end of the detailed route, hence the
DEF.

The first run stopped on two Metal2 spacing markers in the spliced
database, each between an ECO net and a held net (``_08900_`` against
``_08925_``, ``u_mbist_ctrl.flags_tck[1]`` against ``spare_7_low_2``). The
scratch session had reported two other markers instead and kept them
through its 20 passes, so it does not judge the spacing to a held special
wire as the check of the spliced database does. The cause inside the router
was not looked into. The two held nets are released in ``flow/eco/free_nets.txt``,
and the second run routed 47 nets with no marker and no antenna violation
in 214 s on 4 threads. ``spare_7_low_2`` came back with the wiring it had.

``flow/eco/compare_wires.py`` compares R42's and R45's databases wire by
wire, with the special nets, every instance's placement (fill and decap
included) and the pins: 46 nets rerouted, the 45 of the ECO and
``_08925_``, and no held net moved. ``_08925_`` feeds three weight-node
write gates of the decoder:

.. list-table:: paths through ``_08925_``, func mode, own STA on each run's extracted parasitics
   :header-rows: 1

   * - corner
     - check
     - R42 (ns)
     - R45 (ns)
   * - slow
     - setup, worst of its three loads
     - +4.393
     - +4.270
   * - fast
     - hold, worst of its three loads
     - +0.662
     - +0.676

Both slacks stay far from their limits. Which of the ECO's nets on these
paths (``_08900_`` and the address bits feed the same gates) accounts for
the 0.123 ns was not separated out. The net that a plain
incremental route had moved in a trial, ``u_weight.g_lane[0].low_node[1]``,
is held.

The GDS is streamed as the base's, with the tile merged in and the metal
fill made again on the ECO's DEF. The fill squares lie on one grid for the
whole die, so they differ only around the new wires:
``flow/eco/compare_gds.py`` finds 1,098 um2 of changed routes and 506 via
placements in 32 windows of 10 um, and changed fill on Metal2 (893 um2),
Metal3 (726 um2) and Metal4 (460 um2), none of it outside those windows.
Activ, Metal1, Metal5 and TopMetal1 fill, the cells and every layer below
Metal1 and above Metal5 are equal to R42's.

Constraints and sign-off
========================

The base SDC bounds the ``clk`` to ``tck`` crossings at
``*.u_sync_*.stage1_q*/D``, which the spare first stage does not match.
``constraints/tvd_top_eco.sdc`` gives ``spare_7_sdfrbp_1_0/D`` the same
``set_max_delay`` of one ``clk`` period without clock latency and the same
hold false path. It is read after the base SDC in every mode of
``signoff/tvd_top_eco.toml``, and ``flow/eco.mk`` joins the two files into
``build/tvd_top_eco/tvd_top_eco.sdc`` for flat timing, the clock checks and
the hand-off.

``signoff/tvd_top_eco.toml`` includes the top's locked limits unchanged,
with the top's macros, modes, port budgets and power sources, the patched
sources (``designs/tvd_top_eco.json``), ``build/eco/1_synth.v`` as
``files.synth``, the new synchronizer under ``[[crossing]]``, and a
``[frozen]`` table against R42's final database. The command's ``layers``
key names the layers that must not change, so the table freezes TopVia1,
TopMetal1, TopVia2 and TopMetal2, and ``base_layers`` holds everything below
Metal1: only Metal1 to Metal5 and Via1 to Via4 may change. ``except`` lists
the three spare flops that join the clock trees, the only items that
differ; a name under ``except`` that matches no change fails the check, so
the used spare gates, whose places do not change, are not listed. Goals
hold cells added, moved and resized at 0.

.. list-table:: sign-off figures, R42 (release 1.0.1) and R45 (release 1.1)
   :header-rows: 1

   * - figure
     - R42
     - R45
   * - setup slack, func, slow
     - +0.203 ns
     - +0.202 ns
   * - setup slack, shift, slow
     - +0.862 ns
     - +0.860 ns
   * - hold slack
     - +0.114 ns
     - +0.114 ns
   * - clock latency, clk, slow
     - 2.705 ns
     - 2.704 ns
   * - clock skew
     - 0.414 ns
     - 0.414 ns
   * - power at the workload
     - 311.05 mW
     - 311.06 mW
   * - IR drop
     - 1.2118%
     - 1.2119%
   * - registers (synthesis)
     - 4,606
     - 4,609
   * - timed endpoints, exceptions
     - 37,287, 16
     - 37,317, 18
   * - wire length
     - 2,155,251 um
     - 2,157,525 um
   * - cells added, moved, removed, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 46

The held nets keep their wiring to the shape. The worst setup slack still
moves by 1.4 ps (func) and 2.1 ps (shift) at the slow corner, through the
new wires' coupling to held nets and the loads added to tapped nets; the
two were not separated.

Tests
=====

The patched bench (``eco/30-tb.patch``), written from the amended interface
by an engineer other than the RTL patch's author, keeps the twelve runs,
which is the sign-off's maximum:

- the ``tap`` run writes each of the 256 addresses alone, as a one-beat
  configuration packet offered in the first cycle after an ``rst_n`` of the
  minimum 4 cycles (odd addresses released at a random phase), and reads
  MBIST_STATUS: bit 27 is 1 exactly for the 221 unknown addresses. It then
  holds the flag through writes to 0x00, 0x1E and 0x20 to 0x23, through
  ``trst_n`` and through Test-Logic-Reset, each judged alone, reads it in
  the first ``tck`` cycle after ``trst_n`` rises, and holds a write to 0x80
  at the input while it is closed for MBIST (59 reads with bit 27 at 0,
  then 1 once the beat is taken);
- the ``resets`` runs set the flag ahead of the case, then ``rst_n`` alone
  in mid-traffic clears it and ``trst_n`` alone leaves it; the short case's
  1,801 pixel beats carry unknown addresses in their low byte and set
  nothing;
- every stream run checks both sticky flags at its end against word 3 and
  word 5 of its case's ``counts.hex``; IDCODE 32'h2007_0001 everywhere.

All twelve runs pass on the patched RTL in 3.8 s of simulation, and in
R45's sign-off the gate simulation passes every run on the resynthesized
netlist and on R45's final netlist, each from three random starts and from
all ones (24 of 24 items), the sweep of all 256 addresses included. Three
wrong designs fail the new tests: the base RTL (six runs fail, IDCODE and
status), a decode that ignores address bit 7
(the ``tap`` run, 35 sweep reads and the held beat), and a flag that
``trst_n`` clears (both ``resets`` runs and the ``tap`` run). R45's mutant
draw (26 of 30 and 18 of 20 caught) put no mutant in the new logic, and
coverage is 99.1% of lines and 96.1% of branches.

Own checks on the ECO
=====================

``make own-checks-eco`` runs every own check on R45's layout with the
patched RTL, IDCODE 0x2007_0001, the new first stage
(``--extra-stages spare_7_sdfrbp_1_0``) and the joined constraints:

.. list-table::
   :header-rows: 1

   * - check
     - R45 on R40
   * - scan shift, top
     - PASS: 18,805 flops on 20 chains, 3 of them used spares; 199 unused
       spare flops aside; a used spare left off its chain fails
       (``make scan-shift-bad``)
   * - scan capture
     - PASS: 10 synchronizer stages traced, the new first stage among them
   * - four-state simulation
     - PASS: IDCODE read 32'h2007_0001 after ``rst_n``
   * - flat timing, every mode at both corners
     - PASS: setup +0.089 ns (func, slow), +0.713 ns (shift, slow); hold
       +0.044 ns (R42: +0.090, +0.713, +0.044)
   * - clock tree over both levels
     - PASS: insertion 3.103 ns, skew 0.439 ns, SRAM capture +0.042 ns
       (R42: 3.104, 0.440, +0.042)
   * - clock slew
     - PASS: worst 143.5 ps at slow, as R42; the three new flops' clock
       pins 41.6 to 46.4 ps at slow
   * - layout targets
     - PASS: top spares 2.38% counting only unused ones, reach 114.6 um
   * - TopMetal2 spacing
     - PASS
   * - MBIST on the final netlists
     - PASS
   * - strict antenna deck, tile and top
     - PASS: no marker on the tile's GDS nor on R45's merged GDS
   * - timing models against flat timing
     - PASS: the hand-off's models of R45 within 23 ps of flat timing on every stream and TAP port path at each corner, against 50 ps

The first ``make own-checks-eco`` on R45 failed flat timing, the clock tree
and the clock slew, because no target built the joined constraint file
that they read. ``own-checks-eco`` builds it since 68c4d99, and the three
checks then ran again on R45 and passed with the figures above.

Release 1.0.1's own checks (``make own-checks``) ran again on R42 and R40
at 97ca4fe with the checks' new arguments at their defaults, and passed;
their timing models now come from ``make handoff-1.0.1``, since ``make
handoff`` writes release 1.1's.

Builds and release
==================

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - runs
     - result
   * - ``make eco-gds``, ``make eco-signoff`` (whole run with ``--record``)
     - 304ab3f's files, run in the main checkout at 3dc8245 before they were
       committed (the run records 3dc8245-dirty)
     - R45 on R42, R40
     - SIGNOFF PASS, 31 checks passed, ``rebuilt``, ``faults`` and
       ``record`` not applicable; its 16 recorded figures in
       ``runs/signoff.csv`` (304ab3f)
   * - ``make own-checks-eco``
     - 304ab3f, 68c4d99
     - R45 on R40
     - every check passes (three of them after 68c4d99, above)
   * - ``make -j3 release``
     - 68c4d99
     - R40, R42, R45
     - SIGNOFF PASS for ``tvd_tile`` (30 checks), ``tvd_top`` (31) and
       ``tvd_top_eco`` (32), with the lock compared and the recorded
       figures matched
   * - ``make signoff`` in a fresh clone, R42's and R40's build folders
       copied in
     - 304ab3f, then 68c4d99
     - R46 on R42, R40
     - the tile and the top passed from their stamps; SIGNOFF PASS for
       ``tvd_top_eco`` at 68c4d99, not dirty, every figure equal to R45's
       but the simulation's wall time; ``make own-checks`` and ``make
       own-checks-eco`` passed every check; the checkout stayed clean
   * - ``make handoff``, ``make timing-model`` in R46's clone
     - cfa75a9
     - R46, R40
     - views built from the ECO's and the tile's final databases; the
       manifest names cfa75a9, not dirty, and the runs R46 (68c4d99) and
       R40; only free spares listed; timing-model check PASS
   * - ``make eco-drc-extra``
     - 304ab3f
     - R45
     - DRC pass: 862 rules and density, no marker, in 5,166 s on four threads

The fresh clone's first ``make signoff`` stopped when the kernel ran out of
memory and killed the ECO's sign-off, with three release runs, the kit's
extra DRC rules and the clone's run side by side on the machine's 48 GB.
It was started again in the same clone. In it, the tile's and the top's
stamps matched, so none of their stages and neither sign-off ran again,
and the ECO's map, route, final and stream-out stages gave a database,
DEF, netlist and GDS equal to R45's byte for byte.

CI
==

``make ci-eco`` joins ``make test``: the patched copy, the patched model's
34 tests, and ``signoff run --only lock,design,bench,mutants,coverage`` on
``signoff/tvd_top_eco.toml``. ``.ci/run`` passed on a clean clone with an
empty HOME at 68c4d99 in 9 min 49 s, and at eaab9c1 in 7 min 29 s.

Open
====

- The scratch session of the route does not see a held special wire as a
  net, so two held nets had to be released and one of them, ``_08925_``, was
  rerouted. The cause inside the router was not looked into.
- The bench does not hold a configuration beat at the decoder itself, so a
  decode that set the flag from ``in_valid`` rather than from the accepted
  beat would differ for a few cycles only and is not caught. Its ``in.hex``
  and ``out.hex`` guards test for unknown values, which Verilator does not
  give.
- No mutant of R45's draw fell in the new logic; the three wrong designs
  above stand in.
- The function of ``spare_5_a21oi_1_0`` in the map reads awkwardly; it is
  low for an unknown address (0x1F with a write, or above 0x1F outside
  0x20 to 0x23). Rewording it changes the map's stamp and reruns the ECO,
  so it was left.
