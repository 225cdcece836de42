===================================================
Release 2.1, memory test and tile step repairs
===================================================

Release 2.1 repairs three faults of release 2.0 at the block's and the
tile's ports, two in the top's MBIST controller with one cause and one in the
tile's control. Both levels change, so both were laid out again from the RTL
with release 2.0's flow, constraints and outline.

Faults
======

A request that falls and rises again during a test. MBIST_CTRL = 3 (request,
inject) with the stream idle, 0 while the March runs, then 1 while the same
March still runs. Release 2.0 answered done with the first test's fail bits
(MBIST_STATUS 0x0104105) at the end of the first March, and no second test
ran. The interface asks for the first test to hold nothing and for a new test
with inject 0 that reads 0x0000001 no earlier than one March after the
request rose again.

Done for one ``clk`` cycle after a dropped request. MBIST_CTRL = 1 or 3, then
0 (or a ``trst_n`` pulse) while the test runs. At the test's end ``done_q``
was 1 for exactly one ``clk`` cycle. The status synchronizer catches such a
pulse when a rising ``tck`` edge falls inside it, and the capture at that
moment read done with the cancelled test's fail bits.

The cause of both is in ``rtl/top/tvd_mbist_ctrl.sv``: RUNNING went to DONE
at the test's end whatever the request had done, and DONE left only on a low
request. With the request raised again, DONE held the old result.

Back-to-back ITER passes with different steps at one tile. ``sigma_shift``
and ``tau_shift`` were one register each in ``rtl/tile/tvd_tile_ctrl.sv``,
loaded at the ITER start. ``tvd_dual`` uses sigma at its gather stage (5 in
north tiles, W + 2 in south tiles) and ``tvd_primal`` uses tau one stage
after its gather (W + 13), so the pixels of a pass still in the pipeline when
the next pass started at S + 1024 took the next pass's steps. ``tvd_top``
changes the steps only with a new group, after every ``ctl_busy`` has
fallen, so the block's output was right and the tile's port contract was
not.

Repairs
=======

The MBIST controller remembers that the request fell while the test was
pending or running (``dropped``). At the test's end it goes to DONE only if
the request stayed up, and otherwise to a new state, CLEARING, which holds no
result and keeps ``test_request`` (busy, and the input closed) until every
``bist_done`` is 0. A request that is 1 by then opens the new test at once and
takes its inject value, and otherwise the block returns to idle. The clearing
state closes the few cycles in which ``bist_done`` falls, in which a group
could otherwise start between the two tests. A test whose request stays up is
timed as before: the input reopens 10,253 ``clk`` cycles after MBIST_CTRL
changes.

The tile keeps each pass's steps in ``pass_sigma`` and ``pass_tau`` from the
ITER start, and the dual and primal stations load them into ``sigma_shift``
and ``tau_shift`` when the pass's first pixel reaches the stage before the
one that uses them. A pass is always 1024 tokens, so the first pixel is pixel
0 of the station's own address counter (``p_read_address`` for the dual,
``primal_address`` for the primal). This adds eight flops and two 10-bit
compares a tile. ``ctl_first`` already travels with each pixel, and no other
value is taken at a pass start.

Tests
=====

Two benches were added as extra benches of the sign-off (coverage, mutants)
and as ``make`` targets in CI, each with a fault patch in ``tests/faults/``
that puts back release 2.0's code and that the sign-off's ``faults`` check
runs:

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - release 2.0's code
   * - ``tb/tvd_mbist_drop_tb.sv`` (``make mbist-drop``)
     - request dropped and raised again with the other inject value, both
       orders (three runs); dropped by MBIST_CTRL = 0 and by ``trst_n``, with
       captures swept over the test's end in 12 trials a run; the reopen
       figure at ten ``tck`` phases
     - fails 5 of the 6 runs: done with the first test's fail bits 7,376
       cycles after the new request, a first beat accepted between the two
       tests, and done read after a dropped request in 4 of 12 trials
   * - ``tb/tvd_tile_steps_tb.sv`` (``make tile-steps``), cases
       ``tile_steps`` and ``tile_steps_w16`` from the reference model
     - four tiles and ``tvd_halo`` through two rounds of six ITER passes whose
       steps change on every pass, started exactly 1,024 cycles apart, and a
       run 1,324 cycles apart with stalls; every unloaded pixel, ``ctl_busy``
       and ``ul_valid`` compared
     - the back-to-back run fails (46 to 51 of 512 pairs differ in each tile
       at W = 32, 26 to 28 at W = 16), the spaced run passes

First build: R61 and R62
========================

``make signoff TILE_RUN_NAME=R61 TOP_RUN_NAME=R62`` ran in a fresh clone
with an empty build folder at 6120d6b, the RTL repairs alone. Both levels
gave SIGNOFF PASS with ``--record``: the tile at 69.42 mW (release 2.0:
69.26 mW), setup +0.792 ns and hold +0.072 ns, and the block at 286.88 mW
(release 2.0: 286.14 mW), setup +0.293 ns and hold +0.107 ns. Two own checks
failed:

::

    mode   corner  setup WNS   setup TNS   hold WNS   hold TNS unannotated
    shift  slow       -0.726      -5.251      0.224      0.000           0
    FAIL flat_timing: shift slow setup WNS -0.726 ns

    func slow clock_drive_60/A buffer rise 184.6 ps fall 148.6 ps
    func slow u_collect.g_side[0].g_slot[10].u_gate.u_cell/GCLK gate rise 184.5 ps fall 148.6 ps
    FAIL clock_slew: func slow: 10 of 30591 pins over 150 ps, worst clock_drive_60/A at 184.6 ps

The flat timing miss is ``rst_n`` to the enable of ``u_gate_capture`` in
three tiles, through the scan-mode bypass. Inside the tile the reset net ran
through a chain of one ``sg13g2_buf_2`` and five ``sg13g2_buf_1`` (2.5 ns)
that placement's repair had laid for the wire's length. The tile's SDC
bounded ``rst_n`` at 8.0 ns, and its repairs run in ``func`` mode, where the
bypass is not timed, so nothing at the tile level held the tile's share of
the block's 5.0 ns. In release 2.0 the same path had come to +0.544 ns by
the placement it happened to get. The tile's SDC now gives ``rst_n`` 3.9 ns,
the block's 5.0 ns less the 1.1 ns that the top's shift-mode pass allows to
the tile pins. Its repair on the extracted routes sizes the buffers on the
worst shift-mode ``rst_n`` path to ``sg13g2_buf_8`` until 0.3 ns are left
(``ECO_RESET_*``). On R61's final database the sizing of eight buffers took
that path from -0.750 to +0.408 ns against 3.9 ns.

The slew miss is at the slot clock gates of the collection, which drive one
reach buffer each over a long wire, and at three delay cells of the balance
stage with one load. The top's repair on the extracted routes split only
nets with a buffer driver and two or more loads, so it passed over these.
Such a net now gets an ``sg13g2_buf_8`` beside its driver. On R62's routes
the pass picks the nine nets concerned (140.3 to 184.6 ps).

A second fresh clone at cd1f615, which adds the two benches, built the tile
again (R63). Its final database, DEF, netlist and GDS equal R61's byte for
byte and every sign-off figure is equal, with the new fault caught. Its top
(R64) matched R62's first two repair passes byte for byte and was stopped
once R62's own checks had failed.

Second build: R65 and R66
=========================

``make -j2 signoff TILE_RUN_NAME=R65 TOP_RUN_NAME=R66`` was started in a
fresh clone with an empty build folder at 5090e48, the tile's ``rst_n`` bound.
At the tile's detailed route the clone was moved to 1e8e6a1, which changed
only the top's repair (the buffer beside a clock driver above), before any
stage that reads it had run. R65, the tile, gave SIGNOFF PASS with
``--record`` at 1e8e6a1:

.. list-table::
   :header-rows: 1

   * - figure
     - R61
     - R65
   * - ``rst_n`` in shift mode, the tile's repair
     - not timed (8.0 ns bound)
     - 8 buffers sized, +0.429 ns against 3.9 ns
   * - setup, sign-off, slow, ``func`` / ``shift``
     - +0.792 / +3.364 ns
     - +0.792 / +0.307 ns
   * - hold, sign-off, fast
     - +0.072 ns
     - +0.072 ns
   * - power
     - 69.42 mW
     - 69.42 mW
   * - placed cells, cell area
     - 23,313, 452,462 um2
     - 23,313, 452,577 um2

The tile's shift-mode setup is now ``rst_n``'s path against its bound. R66,
the top, read the buffers beside the clock drivers far from their drivers.
In its first repair pass the legalizer put them 70 to 114 um away, since the
spine's rows there are 95% full, so each gate or delay cell still drove a
long wire into an ``sg13g2_buf_8`` input. Each later pass added another:

::

    5_3_fix_clock_drive_3_net9338 given a buffer beside its driver u_collect.g_side\[0\].g_slot\[10\].u_gate.u_cell, 219.6 ps at 1 loads
    5_4_eco_clock_drive_0_net10587 given a buffer beside its driver clk_balance8545, 268.3 ps at 1 loads
    routed, slow setup -0.897 hold 0.195 ns, fast setup 3.138 hold 0.074 ns

The added clock delay took the output stream registers to -0.897 ns of setup
at the start of the first setup ECO stage, and -0.238 ns at the second.
Commit 9a116df reverts the change. The cause stands as measured on R62. A
size-1 clock gate or delay cell drives the 8x buffer's input over 50 to
76 um. A fix must lighten that load where the gate stands (a smaller reach
buffer, or a small buffer that legalizes beside the gate), and it has not
been tried. R66 ended its flow at -0.08 ns of setup at the slow corner, and its sign-off
failed the port skew of ``clk`` in shift mode: 1.291 ns against 1.2 ns, at
``u_collect.g_side[0].g_slot[2].entry[25]/CLK``, a register behind one of
the new buffers. That sign-off was still running when this record was
written. No top was built on R65
with the top's repair of 9a116df, so the flat timing figure of the tile's
bound is not measured at the block.

Third build: R67 and R68
========================

R62's final database showed where the slot gates' wires came from. After the
tree stage (``4_1_tree``, ``4_1_balanced``) each new buffer and delay cell
stood where the tree put it, on its driver, and the first legalization in
``flow/top/cts_balance.tcl`` placed them with all the other cells. The
collection's slot gates sit in the spine's fullest rows, so the legalizer
put their buffers 57 to 75 um from the gates (``clock_drive_60`` 74.6 um from
``u_collect.g_side[0].g_slot[10].u_gate``), and a balance delay cell 87 um
from its gate. Nothing later moved them.

Commit 0d419e7 (``flow/top/clock_hold.tcl``) gives the clock tree's cells
their sites first. Every standard cell that drives a clock net (buffers, clock
gates, delay cells) keeps its site where it is legal and free, and each other
one takes the free site nearest to where the tree put it, within 20 rows
(``CTS_HOLD_ROWS``). The cells are FIRM while ``cts_balance.tcl`` and
``cts_shift.tcl`` legalize and repair the logic around them, and PLACED again
from ``4_cts`` on. On the top's ``4_1_balanced`` 345 of 1,738 clock cells
moved, the farthest 15.1 um, and the legalizer moved logic cells up to 43 um.

A scratch build of 0d419e7 (not numbered), whose build folder was R65 and
R66's with the top's stages from the tree on removed, ran the top's flow,
sign-off and own checks ahead of the numbered build, on other cores. Its
``3_2_place``, ``4_cts``, ``5_2_route`` and ``5_3_fix`` databases are byte
for byte those of R68, and its figures below are the same.

``make -j2 signoff TILE_RUN_NAME=R67 TOP_RUN_NAME=R68`` ran in a fresh clone
with an empty build folder at 0d419e7. Both levels gave SIGNOFF PASS with
``--record``. R67's GDS and slow view equal R65's byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - R61 / R62
     - R67 / R68
   * - power, tile / block
     - 69.42 / 286.88 mW
     - 69.42 / 286.84 mW
   * - setup, sign-off, slow: tile ``func``, tile ``shift``, top
     - +0.792, +3.364, +0.293 ns
     - +0.792, +0.307 (``rst_n`` recovery), +0.346 ns
   * - hold, sign-off, fast: tile / top
     - +0.072 / +0.107 ns
     - +0.072 / +0.094 ns
   * - IR drop, top
     - 1.113%
     - 1.112%
   * - top cells placed, cell area
     - 31,933, 647,325 um2
     - 31,923, 647,144 um2
   * - flat timing, shift, slow
     - -0.726 ns (``rst_n`` to ``u_gate_capture``)
     - +0.343 ns (``rst_n`` to ``u_ctrl.token_valid[47]``)
   * - clock slew, worst pin at slow
     - 184.6 ps, 10 pins over 150 ps
     - 143.9 ps (``u_tile_ne/u_a_data[13]/CLK``), none over
   * - clock insertion, skew over both levels
     - 3.207, 0.591 ns
     - 3.155, 0.530 ns

Every own check of ``make signoff`` passed on R67 and R68. The first run of
``make own-checks`` was stopped by hand during the top's strict antenna check
(a stray ``pkill`` meant for the scratch build), so the whole set ran again
as ``make own-checks`` in the same clone; the figures above are the same in
both runs.

Release and hand-off
====================

``runs/signoff.csv`` took R67's and R68's recorded figures in 06d771e, which
changes no other file. At 06d771e in the same clone ``make -j2 release`` gave
SIGNOFF PASS at both levels (31 and 32 checks, the recorded figures matched),
and ``make handoff`` wrote a manifest that names 06d771e, not dirty, and the
runs R68 and R67 at 0d419e7. The timing-model check read the models within
23 ps of flat timing, and the abstract check passed every pin and the port
clock arrivals (``clk`` 2.725 ns at slow against release 1.1's 2.704 ns).
``make top-drc-extra`` on R68 passed with the kit's extra rules (862 rules
and density), with no marker, in 2,128 s. The hand-off LEF equals release
1.1's byte for byte.

By hand in Verilator, on the final netlists of R67 and R68 from two random
starts each, every run of the three extra benches passed: tile steps at
W = 32 (127,938 and 162,666 checks), the six MBIST drop runs (113 to 690
checks a run, reopen 10,253 cycles after a held request) and the decoder hold
bench (10 checks). A changed value in a copy of the tile steps case made the
back-to-back run fail, as it must.

Not run or not met
==================

- The tile's sign-off leaves five mutants uncaught (survivors 8, 15, 90, 92
  and 96 of R67's draw), and no better test was written for them. The
  README's open items give what each changes.
- The three extra benches run in the sign-off only in coverage, mutants and
  faults, and on the final netlists only by hand, in zero-delay simulation.
- The late-resolving synchronizer's 10,254 cycles cannot show in RTL or
  zero-delay simulation.
