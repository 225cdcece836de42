=============
Design review
=============

Each fault found in the plan, by review, by later reading or during
implementation, is listed below with the case that showed it, the fix now in
the specification and the test or run that covers it. Bench runs are the
testbench's ``+test=`` runs, all of which pass on the current RTL, and the
model test is ``tests/test_model.py`` (29 tests, passing). Covers marked "not
run yet" wait for the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 16 28 8 28 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1. A finished group could leave only while the next one loaded.
     - The last group of a half frame waits for the next frame, and after
       the last frame for ever. After reset the first load-and-unload pass
       sends the uninitialized image memory out as a group.
     - serious
     - Four pass kinds and a flag for a held group. UNLOAD alone runs when
       no next group waits, and the first pass after reset or MBIST is LOAD.
     - ``+test=frame_end``, ``+test=resets``
   * - DR-2. An MBIST request either deadlocked or lost a group.
     - Request during iteration 5 of group g. Closing the input at once
       stalls the pass that would finish g. Closing it after g lets g + 1 in,
       which the March then overwrites and sends out.
     - serious
     - The input closes at once, or right after the last beat of a group
       whose load has started. The group in flight finishes and leaves by
       UNLOAD, then the test runs, and the first pass after it is LOAD.
     - ``+test=mbist`` (requests while a group iterates and while one
       loads), ``+test=malformed`` (request while a one-beat group waits
       for its load)
   * - DR-3. Configuration had one switch point, but a load-and-unload pass
       holds two groups.
     - Overlap 4 to 6 and a new table between g and g + 1. Switched at
       g + 1's first beat, g is cropped to 52 x 52 in place of 56 x 56.
       Switched at g + 1's first iteration, g + 1's coefficients used the old
       table.
     - serious
     - Each group takes its settings at its first beat and keeps them to its
       unload. A configuration beat waits while the load path holds a pixel.
     - ``+test=config``, ``+test=stalls +case=config``
   * - DR-4. The fill between passes broke the 9,300-cycle goal.
     - With one schedule in all tiles the write-back trails the read by
       2(W + 1) plus pipeline and halo, about 87 cycles. With the load tail a
       group takes about 9,318 cycles.
     - serious
     - The dual station follows ``mirror_y`` (@5 or @W+2) and the primal
       station is @W+12 in every tile, so the write-back latency is 50. The
       fill is 5 cycles after LOAD_UNLOAD and 53 after the last ITER, and a
       group takes 9,274 cycles.
     - ``+test=workload``: ``FIGURE group_cycles 9274``
   * - DR-5. The unload collided with the last iteration's write-back.
     - North tiles unload from local row 31, which the last pass writes
       last. With the read 85 cycles ahead of the write, both ports of
       ``u_mem_u`` meet on address 967 in cycle 28.
     - serious
     - The unload waits until the last write-back has landed, and the first
       iteration until the last load write has landed.
     - assertion ``read_write_collision``, active in every bench run
   * - DR-6. The tile area did not close at 52%.
     - About 5,500 scan flops give about 0.58 mm2 of cells, which with
       0.79 mm2 of macros fill 60% of a 1,556 x 1,471 um core.
     - serious
     - Core 1,596.96 x 1,496.88 um, resized from the first synthesis (3,549
       flops, 382,600 um2 of cells), die 3,461.76 um.
     - ``flow/check_floorplan.py`` on the placed tile (50%).
       ``scripts/layout_targets.py`` on the final tile of run R10 (52.6%)
   * - DR-7. The 20 um channel could not carry the east-edge ports.
     - ``halo_x_`` (64 nets a tile) with ``bist_`` and ``scan_`` put about
       165 nets of two tiles into 82 vertical tracks with no room for
       buffers.
     - serious
     - ``halo_x_`` moves to the spine edge at the inner corner. The channel
       edges carry 38 nets in each half.
     - ``flow/check_floorplan.py`` (pin sides). ``flow/top/channel.py``
       after the top's global route of runs R11, R12, R14 and R16 to R18 (no overflow)
   * - DR-8. The clock split left less margin than the derate.
     - 1.9 ns at the top and 3.0 ns in the tile give 4.9 ns, 5.145 ns with
       the 5% late derate, over the 5.1 ns cap.
     - serious
     - 1.7 ns top and 3.1 ns tile (5.04 ns derated), tile spread 0.3 ns, tile
       pins within 0.1 ns.
     - ``scripts/clock_tree.py`` over both levels on the final layout (not
       run yet)
   * - DR-9. ``scan_en`` was constant in every mode.
     - Shift-to-capture paths and clock-gate test enables were never timed,
       and an inserted enable with one value in every mode fails sign-off.
     - serious
     - ``shift`` sets ``scan_mode`` only and leaves ``scan_en`` free.
     - timing of both levels in ``shift`` at placement and after the clock
       tree
   * - DR-10. ``tdo`` could not meet 20 ns at the shift rate.
     - At 40 ns the falling-edge launch is at 20 ns, and a 20 ns output
       delay requires 19.7 ns, so about -1.3 ns of slack.
     - serious
     - 20 ns holds in ``func`` and ``tap``. ``tdo`` and ``tdo_en`` get
       10 ns in ``shift``.
     - timing of the top in ``shift`` at placement and after the clock tree
   * - DR-11. The plan's clock trunks ran on TopMetal1.
     - The locked routing limits allow signal and clock wires on Metal1 to
       Metal5 only, so a TopMetal1 trunk fails the routing check.
     - serious
     - Trunks run on Metal5 and Metal4, with a double-width,
       double-spacing rule on the tile's trunk nets. TopMetal1 carries
       supply only.
     - ``flow/check_floorplan.py`` (routing layers). Sign-off routing check
       (not run yet)
   * - DR-12. The plan's 220 um spine was too small.
     - The top's floorplan holds 21,062 cells of 469,305 um2, which would
       fill 68% of a 220 um spine's rows before the clock tree and repair.
     - serious
     - Spine of 260 um (57.8%), then 280 um (55.9%) once the weight unit's
       lookup took a stage of its own, then 340 um (45.6%) because the 260 um
       spine did not route. The die is square at its height, 3,461.76 um, and the spare width goes to the side margins, so the tile
       keeps its shape.
     - the top's floorplan, which stops above 60%. Placement of the top
   * - DR-13. n of the projection can reach exactly 2^31.
     - q1 = q2 = -131072 gives h1 = h2 = -32768 and n = 2^31, one bit above
       a 31-bit sum and outside a leading-one search over k = 24 to 30.
     - serious
     - n is 32 bits wide and the search covers bit 31 (k = 31, E = 6,
       i = 64).
     - model test (``test_largest_sum``, and the edge case's coverage of
       n = 2^31), ``+test=edge``
   * - SRAM capture clock.
     - The plan let the capture register's clock arrive earlier than the
       SRAM's, which takes setup margin from the read path.
     - minor
     - The capture clock arrives no earlier than the SRAM's. The read path
       keeps 1.93 ns before wire, setup and derate (recomputed).
     - timing of the tile at the slow corner at placement.
       ``scripts/clock_tree.py`` on the final layout (not run yet)
   * - Four clock pins per macro.
     - A tile has twelve SRAM clock sinks, and the Liberty times ``DOUT``
       only from ``A_CLK`` and ``B_CLK``. ``BIST_EN`` changes need idle
       cycles around them.
     - minor
     - BIST clock pins share the functional clock pins' leaf net. All
       enables are 0 in the cycles on either side of each ``BIST_EN``
       change.
     - ``+test=mbist``, assertion ``bist_switch_idle``.
       ``scripts/mbist_netlist.py`` on the final netlists (not run yet)
   * - Reset during MBIST.
     - ``rst_n`` during a test drops ``BIST_EN`` at once, with the memory
       enables still high, against the datasheet's idle cycles.
     - minor
     - Accepted, because the contents are never read again before a load.
       ``bist_switch_idle`` is skipped while reset is asserted.
     - ``+test=reset_sweep`` (``rst_n`` in each cycle of a request's
       crossing)
   * - Tile width.
     - Only 16 and 32 of the range 16 to 32 divide 1024.
     - minor
     - ``TILE_COLS`` is 16 or 32, and 32 is the nearer to the tile estimate
       (15,317 cells against 14,431 at W = 16).
     - model test and its W = 16 case, flow synthesis at both widths
   * - Registers on pass-through tile ports.
     - A register on ``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` or the
       straps delays a reset or a capture by a cycle.
     - minor
     - Those ports have no register. The tile releases ``rst_n`` through its
       own synchronizer, which ``scan_mode`` bypasses.
     - ``+test=resets`` (also with ``scan_mode`` = 1),
       ``scripts/scan_shift.py``
   * - Strap paths.
     - The straps have no register, and their mapping reaches deep into the
       dual update, beyond one cycle.
     - minor
     - The tile SDC times paths from the straps as two-cycle paths, and an
       assertion holds the straps constant after reset.
     - strap check in ``tvd_tile``, active in every bench run
   * - ``tck`` chain length.
     - The last two flops of the ``tck`` chain (the TAP's ``tdo`` stage)
       clock on the falling edge, so the chain shifts in one cycle fewer
       than it has flops. A tester that shifts one cycle per flop misaligns
       the chain.
     - minor
     - The specification states that the chain shifts in one cycle fewer
       than it has flops, the integration notes (Test, Scan) give its shift
       cycles, and ``scan_en`` keeps 25% of the shift period for the
       falling-edge capture.
     - ``scripts/scan_shift.py``, which derives each chain's shift from its
       flops' edges
   * - Overlap 4.
     - After eight iterations a group edge still moves pixels 4 places in by
       about 1 count, which leaves a seam.
     - minor
     - Default overlap 8, 242 groups a half frame, at most 14,187 cycles a
       group at 30 frames/s.
     - model's full-frame test
   * - Weight table on f[15:12].
     - Every pixel under 4,096 counts falls on one straight segment.
     - minor
     - Segments spaced by octave, two to an octave.
     - model test, ``+test=edge`` (every segment at its ends)
   * - Iteration count 0.
     - A group with no pass sends the previous group's image again.
     - minor
     - ITERATIONS 0 is taken as 1.
     - ``+test=config``
   * - Spare-cell share.
     - 1% of 17,000 cells over about 40 groups leaves about four cells a
       group.
     - minor
     - 1% is a floor, and the groups are sized by the 150 um rule.
     - ``scripts/layout_targets.py`` on the final layout (not run yet)
   * - Power window.
     - The workload's average includes load passes, which draw about 7%
       less, and dilutes the figure.
     - minor
     - The power window covers iteration passes only.
     - window printed by ``+test=workload``. IR-drop sign-off (not run yet)
   * - Stream delays from the clock pin.
     - Input and output delays set against ``clk`` with no latency outside
       give every input path the block's insertion delay as free margin.
       Inputs sign off clean and fail in silicon, where the DMA launches from
       a balanced clock.
     - serious
     - The port budgets count from the mean clock arrival at the port
       registers (``at_mean_arrival`` in the SDC).
     - timing of the top at placement. Port budgets in sign-off (not run
       yet)
   * - Pixels outside the half frame.
     - The plan did not say what the first and last groups of a row or
       column read beyond the half frame, so their output was undefined.
     - serious
     - Groups start at minus the overlap. The DMA mirrors the panel's border
       and sends the other half's real pixels at the seam.
     - model's full-frame test
   * - Scan capture on both clocks.
     - A capture cycle that pulses ``clk`` and ``tck`` together races through
       the synchronizers between them, where hold is not timed.
     - serious
     - Each capture cycle pulses one clock only (specification, Test, and
       the integration notes).
     - ``scripts/scan_capture.py``: on the top of run R12 every held flop
       kept its bit and every traced synchronizer took its source's value
   * - MBIST status synchronizer sampled logic.
     - The first stage of the clk-to-tck status synchronizer took a decode of
       the MBIST state (``state == CLOSING | state == RUNNING``), which can
       glitch when two state bits change on one edge.
     - serious
     - Busy and done are registered in the ``clk`` domain before the
       synchronizer, one ``clk`` cycle later than before.
     - found by ``scripts/scan_capture.py`` on the top of run R12, which is
       built from the RTL before the fix. Bench, coverage, mutants and the
       four-state simulation pass on the fixed RTL; the check waits for the
       rebuilt top
   * - Tile flops behind closed clock gates in reset.
     - Gate simulation of the top, with the tiles as RTL, from a random start
       in which a tile's synchronized reset is already low: the reset never
       falls, the gated clocks stay off, and the MBIST sequence starts at
       element 2, index 193 (MBIST_STATUS 0003f01).
     - minor
     - Every tile clock gate is open while reset is asserted.
     - sign-off gatesim on a synthesis of the frozen RTL (48 of 48 runs);
       RTL bench from seeds 1 to 5, all ones and all zeros (84 of 84)
   * - C-1. The top's power and drop left out the tiles.
     - The top's entry for ``tvd_tile`` gave a SPICE netlist, so sign-off
       compared the tile's interior at transistor level and counted no tile
       current: R18's 8.66 mW and 0.129% are the top's own cells, while its
       straps and feed bars carry about 4 x 65 mW more.
     - serious
     - The entry gives no netlist. The tile's passing run on the same GDS
       stands for its interior, and each copy counts with that run's power.
     - the top's whole runs R25 on tile run R21 and R34 on R33 (release
       1.0): each copy counted with the tile run's power, 310.6 mW in all,
       1.202% of drop, LVS with the tile as a trusted black box
   * - C-2. The drop shares did not fit the grid.
     - With the tiles' current, the top's feed bars, straps, tap cuts and
       spine grid drop about 11.5 mV (0.95%) against a 0.6% share, while the
       tile measured 0.094% of its 1.0%.
     - serious
     - Shares of 1.3% for the top and 0.3% for the tile, 1.6% in all
       (specification, Power grid).
     - ``ir`` at both levels, the flat sum in the README: tile R21 and R33
       0.109%, top R25 and R34 1.202%, 1.311% in all
   * - C-3. The tile's power was averaged over the whole workload.
     - Without a power window the tile's 65.2 mW included the load passes
       and the drain, which the top's window leaves out, so each copy
       entered the top's drop with too little current.
     - moderate
     - The tile's sign-off takes the top's window (``iter_start_ns`` to
       ``iter_end_ns`` of ``+test=workload``).
     - tiles R21 and R33 in the top's window: 75.5 mW
   * - C-4. Outline goals left less than a row.
     - Goals at the present outline fail on one more spine or tile row, or
       on feed bars 1 um wider, the one lever left on the top's drop.
     - minor
     - Ceilings of 12,250,000 um2 (top) and 2,480,000 um2 (tile), which are
       not sizes to grow into (specification, Die and tiles).
     - ``goals`` in both runs
   * - C-5. ``make signoff`` did not build the tile's views first.
     - From a clean checkout the top's floorplan stamp stopped on the
       missing tile LEF, and in a used tree the top balanced its tree and
       timed itself against stale views.
     - serious
     - The tile's views, layout and sign-off report are prerequisites of
       the top's stages and of ``top-signoff``.
     - builds R19 to R25 by ``make`` in clean clones, in which the tile's
       views, layout and sign-off came first, and the release runs of R21
       and R25. ``make signoff`` in a fresh clone with an empty build
       folder, in one go: R26 on R22, R28 on R23, R31 on R30 and R34 on R33
       (release 1.0), each with the tile's views, layout and sign-off before
       the top's stages
   * - C-6. The hand-off SDC sourced a helper of the sign-off command.
     - Read on another machine, the SDC stops before any port delay is set.
     - moderate
     - ``make handoff`` writes each mode's SDC resolved, with the stream
       budgets' reference arrival as a number and a note of what it is.
     - ``make handoff`` on R25 with R21 and on R34 with R33: the 15 SDCs read
       in plain OpenSTA

Release 1.1
===========

Release 1.1 adds the address error flag (MBIST_STATUS bit 27) and IDCODE
version 2 as a metal-only ECO on spare cells of release 1.0.1's routed top.
The faults below were found while the ECO was planned and built. The run is
R45 (``runs/2026-12-27-release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 8 28 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E-1. The new first synchronizer stage lay outside the crossing
       constraints.
     - The base SDC bounds the ``clk`` to ``tck`` crossings only at
       ``*.u_sync_*.stage1_q*/D``. The spare flop that takes the flag keeps
       its name (``spare_7_sdfrbp_1_0``), so its input would be timed as an
       ordinary path between two clocks whose edges come within 0.02 ns.
     - serious
     - ``constraints/tvd_top_eco.sdc``, read after the base SDC in every
       mode of the ECO's configuration, in flat timing and in the hand-off
       SDC, gives that pin the synchronizer's bound without clock latency and
       no hold check.
     - sign-off ``sdc``, ``exceptions`` and ``crossings`` on R45; flat timing
       in ``make own-checks-eco``
   * - E-2. The nets that the ECO taps could go over the fanout limit of 8.
     - The clock trees are built to 8 loads a leaf, and R28 failed sign-off
       on leaves at 11. Most reset and ``scan_en`` branches near the spares
       carry 8 loads.
     - serious
     - ``flow/eco/map.py`` stops on a net that gains a load with more than
       7 before the ECO, or ends with more than 8. Each net's loads before
       and after are written to ``reports/eco_loads.txt``.
     - the map stopped on ``net5678`` (8 loads), the scan link first chosen
       for the flag, and the flag went to a flop on its own clock leaf;
       sign-off ``electrical`` on R45
   * - E-3. Release 1.0.1's IDCODE and status sat in the own checks, the
       model and the cases.
     - ``scripts/four_state.py`` fixed IDCODE 0x1007_0001, and the bench
       demanded bit 27 at 0 after every stream run while the ``config`` case
       writes 0x1F, 0x24, 0x80 and 0xFF.
     - moderate
     - The patch brings the model's flag, the case generator and the
       regenerated cases (word 5 of ``counts.hex``), and the own checks take
       the IDCODE and the RTL folders as arguments.
     - ``make eco-model-test`` (34 tests); the four-state check with
       0x2007_0001 fails on the base RTL and passes on the patched RTL
   * - E-4. A decode that ignores address bit 6 or 7 passes the ``config``
       case.
     - Such a decode still flags 0x1F, 0x24 and 0xFF but reads 0x40, 0x60
       and 0x80 to 0xC0 as known addresses.
     - serious
     - The ``tap`` run writes each of the 256 addresses alone after a
       minimum ``rst_n`` and reads the status.
     - ``+test=tap`` on the patched RTL and on R45's netlist (gate
       simulation); a decode without bit 7 fails 35 of the sweep's reads
   * - E-5. The router moves neighbours and clock trunks on the weight
       unit's thin paths.
     - A plain incremental route of the ECO's nets on the final database
       (a trial, without the new nets' routes) moved
       ``u_weight.g_lane[0].low_node[1]`` as well, and the top's worst path
       (``u_weight.g_lane[0].high_2[6]/D``) read 0.08 ns of slack at the slow
       corner in the flow's report, against 0.09 ns.
     - serious
     - Every other net is held as special wires in a scratch session from
       the DEF, and the ECO's routes are spliced back (``flow/eco/route.tcl``).
       Two held nets that kept a spacing marker against an ECO net are
       released in ``flow/eco/free_nets.txt``.
     - ``flow/eco/compare_wires.py`` on R45: 46 nets rerouted, the 45 of the
       ECO and ``_08925_``, and no held net moved; sign-off ``frozen``

Release 2.0
===========

Release 2.0 takes power out of release 1.1 at the same clock, function and
abstract. The findings below were made while its goal and plan were set
against release 1.1's runs (tile R40, top R42, ECO R45). The record is
``runs/2026-12-27-release-2.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 8 28 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P-1. A power goal must fit where the power goes.
     - The SRAM accesses, which ``tvd_tile_ctrl.sv`` already enables only
       on their cycles, draw 27.1 mW a tile, 108 mW of the block, and the
       top's own cells 9.2 mW. A goal of 280 mW would ask the tiles'
       remaining 49 mW of registers, logic and clock for 16%, while every
       pipeline stage carries a pixel every cycle of the window.
     - serious
     - The goal is 290.0 mW for the top (7% under 311.1 mW) and 70.2 mW for
       the tile, as ``[[goal]]`` entries. The breakdown by group
       (``scripts/power_breakdown.py``) comes first, and the change follows
       from it: the tile's clock tree leaves.
     - the breakdown of R40 and R45 in the record; ``power_mw`` in the
       tile's and the top's sign-off runs
   * - P-2. The margin must be held on the flow's slack, not on
       sign-off's.
     - Flat timing reads about 0.1 ns under sign-off (R42: +0.090 flat,
       +0.203 sign-off), so sizing that stops at +0.10 ns in sign-off would
       land near -0.01 ns flat.
     - serious
     - No sizing recovery is made. The tile keeps at least +0.10 ns of setup
       in its own flow and in sign-off, flat timing keeps +0.05 ns in
       ``func`` and 0 in every mode, and the top's setup repair settings are
       release 1.1's.
     - the tile's ``5_3_fix`` report and sign-off ``slack``; flat timing in
       ``make own-checks``
   * - P-3. A drop-in also keeps the clock arrival at the port registers.
     - The chip's DMA stream flops are balanced to the mean ``clk`` arrival
       at the 227 stream port registers (2.704, 1.721 and 1.172 ns at slow,
       typical and fast). The top waits for the tile pins plus the tile's
       latency, so a tile tree that is later or earlier moves that arrival
       by the same amount, and the difference becomes skew in every stream
       path at the chip.
     - serious
     - The tile's tree keeps its root and branches and changes only the
       leaf buffer, the trial that kept insertion within 0.04 ns. The
       abstract check compares the mean ``clk`` and ``tck`` arrivals at the
       port registers with release 1.1's, within 0.1 ns at every corner,
       with the top's pins and outline.
     - ``make abstract-check`` on the release's hand-off and sign-off
       report; ``make abstract-check-bad``
   * - P-4. A new clock gate must be open in reset and in shift.
     - Gate simulation of the MBIST failed from one random start before
       the tile's gates were opened in reset, because flops behind a closed
       gate missed a reset held from time zero.
     - serious
     - Release 2.0 adds no clock gate: the breakdown left 0.98 mW a tile in
       idle flops, too little for new gating, and the RTL is release 1.1's.
       Every existing gate's enable keeps ``scan_en`` and ``~rst_n``.
     - the RTL is unchanged since commit 3e16447; gate simulation in both
       levels' sign-off
   * - P-5. The bench did not hold a configuration beat at the decoder.
     - A decoder that sets bit 27 from its own ``in_valid``
       (``cfg_write = in_valid & config_beat``) differs from the accepted
       beat only while ``load_path_busy`` holds a configuration beat, which
       the locked bench never reads.
     - moderate
     - ``tb/tvd_decoder_hold_tb.sv`` sends a write right behind a group's
       last pixel beat, so that it waits 14 cycles at the decoder, and
       captures MBIST_STATUS through the TAP during the wait, for a known
       and an unknown address.
     - ``make decoder-hold`` in CI; the sign-off's ``faults`` check with
       ``tests/faults/decoder_in_valid.patch``; an extra bench of the top's
       coverage and mutants

Lesser: after the fold the top's configuration carries the flag's
synchronizer crossing, which only the ECO's configuration had; a rebuild of
release 1.1 at cfa75a9 fails the lock check on the testbench locked since; the
clock tree has little room (slew 143.5 of 150 ps, spread 0.263 of 0.3 ns, SRAM
capture +0.042 ns in release 1.1), which the leaf trial table weighs.
