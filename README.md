# Catania-TVD

Catania-TVD is the total-variation denoiser of an X-ray flat-panel detector
processor, in IHP SG13G2 at 103 MHz (9.708 ns). It denoises one half of a
1024 x 1024 panel at 30 frames/s with Chambolle-Pock primal-dual iterations and
a per-pixel fidelity weight, on 64 x 64 pixel groups that arrive and leave on
64-bit AXI4-Stream. The top level `tvd_top` holds the stream interfaces, the
weight unit, distribution and collection, the sequencer, the halo network, the
configuration decoder and the MBIST behind an IEEE 1149.1 TAP. The tile engine
`tvd_tile` is hardened once and placed four times in mirrored orientations; each
holds a 32 x 32 tile in three two-port 1024 x 32 SRAMs and streams one pixel a
cycle through the dual and primal updates.

![routed top](runs/tvd_top_routed.png)

The picture is the routed top of run R68, release 2.1's top, with the
supply straps and the signal wiring left out. The four tiles are outlined
and named, with their three SRAMs each in cyan, drawn from the tile's own
database in each tile's orientation. The spine's standard cells lie across
the middle, and the clock trunk (red) runs from the `clk` port on the west
edge through its buffers to the four tiles' clock pins at the centre. The
routed tile alone (R67) is in `runs/tvd_tile_routed.png`.

![release 1.1 spares](runs/tvd_top_eco_spares.png)

Release 1.1's metal ECO (run R45) in the spine: the ten spare cells that it
used (yellow, in spare groups 5, 7 and 21) and the ECO's nets (red), drawn
by `flow/eco/image.tcl` and reduced to 900 pixels with ImageMagick. Release
2.0 synthesizes that change from the RTL, so those spares are free again.

**Status: release 2.1 (tile run R67, top run R68, built at commit 0d419e7,
hand-off at 06d771e) is the released design.** Release 2.1 repairs two
faults of release 2.0's ports in the RTL, described in the section Release
2.1 below. In the MBIST controller, a test whose request fell showed done
for one cycle, and a request raised again during a test read the old
test's result. In the tile, back-to-back ITER passes with different steps
computed the earlier pass's last pixels with the later steps. One `make
-j2 signoff` of 0d419e7 in a fresh clone with an empty build folder gave
SIGNOFF PASS at both levels with `--record` and again with `--release`,
and every own check passed. The block draws 286.84 mW on the sign-off's
workload window (goal 290.0 mW, release 2.0 286.14 mW) and a tile 69.42
mW (goal 70.2 mW, release 2.0 69.26 mW). Pins, outline and port clock
arrivals are release 1.1's within the abstract check's limits. Release 2.0
(commit 3ad7d73, tile run R55, top run R56) and release 1.1 (commit
cfa75a9) are the earlier releases. Release 1.1 is rebuilt with `make
signoff` there, and its lock check fails at cfa75a9, because the testbench
and the cases were locked later with release 1.1's patches applied.
Release 1.1 was a metal-only ECO on release 1.0.1's spare cells, which
adds the address error flag (MBIST_STATUS bit 27) and IDCODE version 2.
`main` folds that change into the RTL, model, cases and testbench (commit
3e16447). The ECO's scripts stay in `flow/eco/`, outside the build and
CI. They run at cfa75a9, where its patches and make rules are.

- `signoff/pending` is empty.
- CI (`.ci/run`) passed on clean clones with an empty HOME at cd1f615 in
  8 min 13 s, at 1e8e6a1 in 8 min 32 s and at 9a116df in 8 min 16 s, each
  beside layout builds on the other cores.
- CI passed at 06d771e, the release's hand-off commit, in 7 min 34 s,
  at 3094d44 in 7 min 53 s and at d40313a in 7 min 53 s, each on a clean
  clone with an empty HOME.
  The commits after 06d771e change only documents, `runs/` and
  `signoff/pending`.

Records: `runs/2026-12-28-release-2.1.rst` (release 2.1: the repairs, their
tests, the builds and what failed), `runs/2026-12-27-release-2.0.rst`
(release 2.0: the breakdown, the change, the builds),
`runs/2026-12-27-release-1.1.rst` (the ECO, R45),
`runs/2026-12-27-release-1.0.1.rst` (the flow changes, the builds and the
release), `runs/2026-12-26-release-1.0.rst` (release 1.0),
`runs/2026-12-26-release.rst`, `runs/2026-12-26-closure.rst`.

## Targets and measured results

The figures are those of release 2.1: tile run R67 and top run R68 on R67,
one `make -j2 signoff` of 0d419e7, with the own checks of the same build.
Release 2.0's (R55, R56) are compared with release 1.1's in
`runs/2026-12-27-release-2.0.rst`, release 1.0.1's with 1.1's in
`runs/2026-12-27-release-1.1.rst`.

| target | limit | measured | source |
|---|---|---|---|
| power, workload window, typical corner (goal) | block 290.0 mW, tile 70.2 mW | block 286.84 mW, tile 69.42 mW (release 2.0: 286.14 mW and 69.26 mW; release 1.1: 311.06 mW and 75.47 mW) | R68 on R67 sign-off |
| clock, slow corner (1.08 V, 125 C) | 9.708 ns | tile: setup WNS +0.792 ns in sign-off; top: +0.346 (func), +0.865 (shift) ns in sign-off (tile by its Liberty view), +0.206 ns flat | R67; R68 on R67 |
| hold, fast corner | >= 0 | tile: +0.072 ns; top: +0.094 ns in sign-off, +0.050 ns flat | R67; R68 on R67 |
| scan shift at 25 MHz, slow corner | 40 ns | tile: shift-mode setup +0.576 ns and recovery +0.307 ns, both on `rst_n` against its 3.9 ns bound; top: +0.865 ns in sign-off's shift mode, flat +0.343 ns | R67; R68 on R67 |
| rst_n to every flop it reaches, shift mode | 5.0 ns | met in flat timing, whose worst shift-mode slack over all paths is +0.343 ns (`rst_n` to `u_tile_nw/u_ctrl.token_valid[47]`) | `scripts/flat_timing.py`, R68 on R67 |
| cycles a group, sustained workload | <= 9,300 | 9,274 | bench `+test=workload` (`FIGURE group_cycles`) |
| tile utilization | 52% | 52.1% | R67 |
| outline (goal) | tile 2,480,000 um2, top 12,250,000 um2 | tile 2,457,311 um2; top 11,983,782 um2 (3,461.76 um square) | R67; R68 |
| cells, tile / top (locked sizes 34,000 / 28,000) | 17,000 / 14,000 estimated | synthesized 15,369 / 19,158; placed in the final layouts 23,313 / 31,923 | R67; R68 |
| clock insertion, skew over both levels (late derate) | 5.1 ns, 0.7 ns | 3.155 ns, 0.530 ns | `scripts/clock_tree.py`, R68 on R67 |
| tile part, spread; top part to the tile pins, match | 3.1 ns, 0.3 ns; 1.7 ns, 0.1 ns | 1.910 ns, 0.297 ns; 1.094 ns, 0.000 ns | same |
| SRAM capture register clocked no earlier than its SRAM | >= 0 | +0.045 ns, 0 of 768 registers earlier | same |
| port registers' mean clock arrival against release 1.1 | within 0.1 ns | `clk` 2.725 / 1.732 / 1.178 ns at slow / typical / fast (1.1: 2.704 / 1.721 / 1.172); `tck` 1.461 / 0.927 / 0.631 ns (1.1: 1.526 / 0.968 / 0.656) | R68 sign-off; `scripts/abstract_check.py` |
| top's pins and outline against release 1.1 | unchanged | every pin's name, layer, position and size equal | `scripts/abstract_check.py` on the hand-off LEF |
| clock slew, every clock-tree pin, every corner and mode | 150 ps | met, no pin over: worst 143.9 ps at slow (`u_tile_ne/u_a_data[13]/CLK`, a tile register), 99.3 ps at typical, 85.9 ps at fast | `scripts/clock_slew.py`, R68 on R67 |
| plain channel | < 25 um | 20.16 um, no cells | R68, `scripts/layout_targets.py` |
| static IR drop at the workload's power, top / tile | 1.3% / 0.3% | top 1.112% with the four tiles' current (286.8 mW); tile 0.091% (69.4 mW); sum 1.203% against 1.6% | R68 on R67; R67 |
| decap | >= 4% of free rows | tile 5.01%, top 5.34% | R67, R68 |
| spare cells | >= 1%, every cell within 150 um | tile 1.41%, 129.1 um; top 2.37%, 114.6 um | R67, R68 (`scripts/layout_targets.py`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair closer | `flow/top/check_tm2_spacing.py` on R68 |
| antennas | none | 0 at both levels, in sign-off and in the stricter deck | R67; R68 |
| DRC, LVS on the filled, merged GDS | clean | tile: DRC 0 with the kit's extra rules, LVS pass; top: DRC 0, also with the kit's extra rules (`make top-drc-extra`), LVS pass with the tile trusted through its run | R67; R68 |
| MBIST on both ports of all twelve macros | pass | pass on the final netlists of R67 and R68 | `scripts/mbist_netlist.py` |
| line and branch coverage | 90% | top 98.9% lines, 96.1% branches; tile 100% lines, 98.3% branches | R68, R67 sign-off |
| mutants (all / control) | 85% / 70% | top 86.7% / 90%; tile 93.3% / 85% | R68, R67 sign-off |

Run names refer to `runs/runs.rst`, and records are in `runs/`, the latest
in `runs/2026-12-28-release-2.1.rst`. `runs/signoff.csv` holds the figures
that `signoff run --record` wrote for R67 and R68.

### RTL freeze

The RTL is frozen at commit "Tile clock gates open in reset". Two changes
separate it from the RTL of R10 and R12, each called for by a failing check:
the MBIST status flags are registered in the `clk` domain before their
synchronizer (the scan capture simulation found a decode of the state there),
and the tile's clock gates are open while reset is asserted (gate simulation
of the MBIST runs failed from one random start, where flops behind a closed
gate missed a reset that was low from time zero). Bench, coverage, mutants and
the four-state simulation pass on the frozen RTL. Later RTL changes need a
reason from a report, a review or a failing test. Release 2.1's two repairs
(6120d6b) each have a bench that fails on release 2.0's code.

## What is closed and what is open

Closed:
- specification, interface, review table and integration notes (`doc/`),
  reference model and its tests, RTL of both levels, self-checking testbench
  (12 runs), the unit testbench of the collection, RTL freeze;
- release 2.1's RTL repairs (6120d6b): the MBIST controller ends a test
  whose request fell without a result (state CLEARING, input closed until
  every `bist_done` has fallen, a request raised again opening its own
  test), and the tile takes each pass's steps at the dual and primal
  stations with the pass's first pixel. Both have a bench that fails on
  release 2.0's code (`make mbist-drop`, `make tile-steps`, and the faults
  `mbist_drop_done` and `tile_steps_at_start` in sign-off). Both benches
  and the decoder hold bench pass on the RTL and, run by hand, on the final
  netlists of R68 and R67 (and of R62 and R61);
- release 2.1 (R67, R68): the tile's `rst_n` bound of 3.9 ns with its
  repair, the top's clock cells held on their sites through the tree
  stage's legalization (the slot gates' buffers had landed 57 to 75 um
  away), one `make -j2 signoff` of 0d419e7 from an empty build folder with
  SIGNOFF PASS at both levels with `--record` and `--release`, every own
  check passing (flat timing +0.343 ns in shift, clock slew 143.9 ps), and
  `make handoff` at 06d771e naming R67 and R68;
- release 2.0 (R55, R56): power by group on both levels' sign-off runs,
  the tile's clock tree leaves on `sg13g2_buf_4`, the block at 286.14 mW
  against the 290.0 mW goal with every release 1.1 target and the timing
  margins held, the abstract check against release 1.1 passing;
- the tile (R55): routed, repaired on its extracted routes, filled, merged
  GDS, views (LEF, Liberty at slow, typical and fast, each written in a
  session of its own, SPICE netlist), SIGNOFF PASS with `--record` and with
  `--release`, with the top's power window;
- the top (R56 on R55): the spine's middle kept partly free in global
  placement for the clock trees, global placement converging without a
  revert, clock trees built to the slew limit on clock wires fitted to the
  extraction, detailed route with 0 markers, three repair passes on the
  extracted routes (the third in shift mode, bounding rst_n's path to the
  tile pins) and two setup ECO stages, with clock nets over 0.14 ns of
  extracted slew split onto copies of their buffers and antenna pins that a
  diode does not relieve given a buffer, filled and merged GDS, SIGNOFF PASS
  with `--record` and with `--release`, power and IR drop with the four
  tiles' current, LVS with the tile trusted through its run, DRC with the
  kit's extra rules;
- own checks on the layouts of both builds, all passing: scan shift through
  all 20 top chains and the tile's four, scan capture, the four-state
  simulation, MBIST on the final netlists, flat timing in every mode at both
  corners, clock insertion, skew and spread over both levels with the SRAM
  capture rule, clock slew at every corner and mode, layout targets,
  TopMetal2 spacing, the stricter antenna deck at both levels, and the
  hand-off timing models against flat timing, and the top's pins and port
  register arrivals against release 1.1 (`scripts/abstract_check.py`);
- `make handoff` from the final databases (R68, R67; before them R56, R55), with its manifest,
  which names each level's recorded run from the build (name, commit,
  verdict and report digest), names a commit that is not dirty, and refuses
  a report or GDS that is not the one that run signed off;
- release 1.1's metal ECO (R45, below): the patched sources with their
  model tests, bench (12 runs, the address sweep in the `tap` run),
  coverage and mutants; the spare map with no cell placed and every tapped
  net at 8 loads or fewer; the route with every other net held, 0 router
  markers, 0 antenna violations, the wiring and the fill compared with
  R42's; SIGNOFF PASS of `signoff/tvd_top_eco.toml` with `[frozen]` and
  the goals cells added, moved and resized 0; the own checks on the ECO's
  layout (Release 1.1);
- release 1.0.1 (below), and release 1.0 before it;
- repeatable builds: clock sinks, macro captures and clock nets are taken
  in name order, and two whole builds of one commit (R40/R42, R41/R43) were
  equal at every stage of both levels, GDS included
  (`scripts/compare_builds.py`);
- router markers stop the build: each repair pass, each ECO stage and the
  final stage run the router's check over the whole die and stop with the
  markers listed; `make top-marker-bad` plants a short
  (`tests/route_short.py`) and sees the check stop on it;
- the cause of R31's short (spine via stacks 5.6 um wide that closed every
  rail to routing under a strap) and the top's global placement divergence
  (flops three bins wide against the density penalty's growth), both fixed;
- CI: model tests, the unit testbench, the decoder hold bench, the MBIST
  drop bench, the tile steps bench, `signoff run --only
  lock,design,bench,mutants,coverage` on
  the top, the tile flow
  to global placement with its floorplan check, and `signoff run --early`
  on both levels.

Open:
- the tile's sign-off draws five mutants that its benches do not catch,
  and no better test was written for them in release 2.1. Survivors 8
  and 92 bypass or invert the reset synchronizer's scan-mode select in
  `tvd_reset_sync` (the tile's logic leaves reset with `rst_n` itself, two
  cycles early), which a tile-level transfer in the first cycles after
  `rst_n` rises would show. Survivor 15 runs the March's element 3
  ascending, which only a memory with an address-order fault shows.
  Survivor 96 takes `inject_run` while the start is low, which differs only
  where `bist_inject` changes in the cycle `bist_start` rises. Survivor 90
  keeps the datapath clock gate open, which changes power and no port. The
  scores pass (93.3% and 85.0% against 85% and 70%, R67);
- the single `make signoff` of 3ad7d73 (R59, R60) was not completed. Its
  top was lost with the machine before it ended. R61 and R62 are one
  `make signoff` of 6120d6b from an empty build folder;
- release 2.0 was not built by one `make signoff` of one commit: the tile
  (R55) was signed off at fb8ba73 and the top (R56) at 8966234 in the same
  fresh clone, after two fixes to the top's repair stage. The tile's inputs
  are equal at both commits, no tile stage ran again, and a second fresh
  clone at 74874da repeated the tile's final files byte for byte (R57). In
  one `make signoff` of 3ad7d73 in a fresh clone with an empty build
  folder, started after the release was made, the tile (R59) gave SIGNOFF
  PASS with its final files equal to R55's and every sign-off figure equal
  but the simulation's wall time. Its top (R60) was lost with the machine;
- in R56's first repair pass the router's third round reported no marker,
  but its check of the routed database found two Metal2 spacing markers on
  `net5043` at the A2 pin of `_24598_` (`sg13g2_a221oi_1`), and routing the
  net again three times gave the same two. Mirroring the cell in place
  cleared them. Why the router's own rounds do not see them was not looked
  into;
- release 1.1 was not built from an empty build folder: R46's clone had
  R42's and R40's build folders copied in, so no tile or top stage ran
  there. Those stages repeated byte for byte in two such builds of release
  1.0.1 (R40/R42 against R41/R43), and the ECO starts from R42's final
  database;
- the scratch session of the ECO's route does not judge the spacing to a
  held special wire as the check of the spliced database does: on R45's
  edit it kept two Metal2 spacing markers of its own through its 20 passes,
  while the spliced database had two others, each between an ECO net and a
  held net. The two held nets are released
  (`flow/eco/free_nets.txt`), so one net outside the ECO, `_08925_` in the
  configuration decoder, was rerouted (its worst setup slack +4.393 to
  +4.270 ns, hold +0.662 to +0.676 ns). The cause inside the router was not
  looked into;
- the locked testbench's `in.hex` and `out.hex` guards test for unknown
  values, which Verilator never gives, so a short file is not caught there;
- the decoder hold bench runs in the top's coverage and mutants (an extra
  bench), not in the sign-off's `bench` and `gatesim` checks; it was run
  by hand in Verilator on R45's and R40's final netlists and on R56's and
  R55's, and passed (10 checks, both writes held 14 cycles, each figure
  equal to the RTL run's cycle for cycle). Its held write
  relies on the load path draining for 14 cycles, and it stops with an
  error if that falls under about 11. It does not compare output pixels;
- the tile steps bench (`tb/tvd_tile_steps_tb.sv`) drives the four tiles
  and `tvd_halo` at the tile ports through two rounds of six ITER passes
  whose steps change on every pass (`tests/cases/tile_steps`), started
  exactly 1,024 cycles apart, and in a second run 1,324 apart with 30% of
  the load and unload cycles stalled. It compares every unloaded pixel and
  every cycle of `ctl_busy` and `ul_valid`. It is an extra bench of the
  tile's coverage and mutants at TILE_COLS 32 only, because the sign-off's
  netlists of `tvd_tile` take no parameter, and it is not part of `bench`
  or `gatesim`. `make tile-steps` runs both widths on the RTL. With
  release 2.0's `tvd_tile_ctrl.sv` the back-to-back run fails (46 to 51 of
  512 pairs differ in each tile at W = 32, 26 to 28 at W = 16), and the
  spaced run passes. In the top the steps change only with a group's LOAD
  or LOAD_UNLOAD, after the last ITER has drained, so the release's block
  output is not affected, which follows from `tvd_sequencer.sv` and was
  not simulated. The bench does not read the halo buses;
- the MBIST drop bench also runs only in the top's coverage and mutants,
  and was not run on a netlist. Its captures over a dropped test's end are
  placed about the end that a held request's reopen predicts, so release
  2.0's one-cycle done is read in 4 of 12 trials of each drop run. A stray
  done on another cycle is seen only where it outlasts a tck cycle inside
  the sweep (77 cycles before to 170 after the end). RTL simulation has no
  metastability, so the reopen figure is 10,253 cycles at every tck phase
  tried, and the 10,254 of a first synchronizer flop that resolves late is
  not simulated;
- the tile's tree stage trims only the SRAM capture registers on an SRAM
  output net; those behind a repair buffer are trimmed in the repair on
  the extracted routes instead;
- in R48's merged layout a tile net reads more Metal4 (antenna ratio 156
  and 185 in two tiles) than in the tile's own layout (3); where it comes
  from was not looked into;
- the power breakdown found that the sign-off's power adds a flop's clock
  pin power group without a condition to the conditional one that matches
  (an idle spare flop reads 4.284 uW, 2.059 plus 2.226); the goals are
  judged on the sign-off's figure as it stands;
- no mutant of the sign-off's draw fell in the new flag logic. Three wrong
  designs written by hand (no flag, a decode without bit 7, a flag cleared
  by `trst_n`) each fail the new tests;
- the first repair pass of R36 and R38 stopped its setup repair at once on
  `RSZ-0074` (no tree from the global routes of one net, after `GRT-0304`
  on another); the second pass repaired setup. R39, R42 and R43 did not
  meet it;
- the tile's `5_1_grt.odb` of R35 differed in bytes from R37's (and from
  R40's and R41's, which are equal to R37's), with equal DEF, guides and
  log and the next stage equal. The difference is inside OpenROAD: the
  pin-access patterns of the antenna diode's two orientations, which the
  router builds after `repair_antennas` inserts the diodes, are numbered in
  an order that is not fixed. The detailed route computes pin access
  afresh, so no result changes, but the route stage's stamp then differs
  and the stage runs again;
- `-timing_driven` was seen to change nothing in the top's global
  placement; not looked into;
- flat timing reads 0.1 to 0.2 ns less setup slack than the top's sign-off
  on the same paths (R42: +0.090 against +0.203 ns), because the flow and
  the flat check read the kit's cell Liberty, whose input pins carry a
  capacitance range, and sign-off its own copy without one. The repair
  passes and the ECO stages keep their margins against the flat figure;
- OpenSTA's `write_timing_model` wrote R34's `clk` clock tree path with its
  min over its max at every corner, where it had written R25's correctly.
  The hand-off writes the sinks' measured arrivals in its place; the cause
  inside the writer was not looked into.

## Release 2.1

Release 2.1 is built at commit 0d419e7 and handed off at 06d771e. It
changes the RTL of both levels and keeps release 2.0's outline and pins,
its flow and constraints but for the tile's `rst_n` bound and the top's
placement of its clock cells:

| change | reason | commit |
|---|---|---|
| MBIST controller: a test whose request falls while pending or running ends in CLEARING, with no result, busy 1 and the input closed until every `bist_done` is 0. A request that is 1 by then opens a new test with its own inject value | release 2.0 showed done for one `clk` cycle after a dropped request, and answered a request raised again within the March with the first test's fail bits | 6120d6b |
| tile: `sigma_shift` and `tau_shift` load at the dual and primal stations when a pass's first pixel reaches them | release 2.0 loaded them at the ITER start, so a pass started at S + 1024 gave its steps to the last pixels of the pass before | 6120d6b |
| tile SDC: `rst_n` bounded at 3.9 ns (the block's 5.0 ns less the top's 1.1 ns), and the tile's repair on the extracted routes sizes the buffers of the worst shift-mode `rst_n` path | R62's flat timing: -0.726 ns to a tile clock gate's enable | 5090e48 |
| top: every cell that drives a clock net takes a legal site near where the tree put it before the logic is legalized, and stays FIRM through the tree stage's repairs (`flow/top/clock_hold.tcl`) | R62's clock slew: the legalizer had put slot gates' buffers 57 to 75 um from their gates, 184.6 ps at slow | 0d419e7 |

| step | commit | runs | result |
|---|---|---|---|
| `make signoff` in a fresh clone with an empty build folder | 6120d6b | R61, R62 | SIGNOFF PASS at both levels with `--record`, 69.42 and 286.88 mW. Own checks fail flat timing (-0.726 ns) and clock slew (184.6 ps), and the rest that ran pass |
| `make signoff` in a second fresh clone | cd1f615 | R63, R64 | tile equal to R61 byte for byte, with the tile steps fault caught. The top was stopped after its second repair pass, which equals R62's |
| `make -j2 signoff` in a third fresh clone | 5090e48, moved to 1e8e6a1 at the tile's route | R65, R66 | tile SIGNOFF PASS with +0.307 ns on `rst_n` in shift mode. The top's buffers beside clock drivers made slews and setup worse (flow -0.08 ns at slow, sign-off port skew 1.291 ns against 1.2 ns in shift), and 9a116df reverts them |

| scratch build of the top (no run number) in a copy of R65/R66's build folder | 0d419e7 | | the top's flow, sign-off and own checks ahead of R68, its databases equal to R68's byte for byte |
| `make -j2 signoff` in a fourth fresh clone with an empty build folder | 0d419e7 | R67, R68 | SIGNOFF PASS at both levels with `--record`, 69.42 and 286.84 mW; R67's GDS equal to R65's; every own check passes (flat timing +0.343 ns, clock slew 143.9 ps); the own checks ran a second time in full after the first run was stopped by hand |
| `make -j2 release` | 06d771e | R67, R68 | SIGNOFF PASS at both levels (31 and 32 checks), with the lock compared and the recorded figures matched |
| `make handoff` | 06d771e | R68, R67 | the manifest names 06d771e, not dirty, and the runs R68 and R67 (0d419e7); timing-model check PASS, models within 23 ps of flat timing; the LEF equals release 1.1's byte for byte; abstract check PASS |
| `make top-drc-extra` | 06d771e | R68 | DRC pass with the kit's extra rules (862 rules and density), no marker (35 minutes) |
| extra benches by hand on the final netlists (Verilator, two random starts each) | 06d771e | R67, R68 | tile steps, MBIST drop (6 runs) and decoder hold all pass |

06d771e adds the recorded figures of R67 and R68 to `runs/signoff.csv` and
changes no flow or sign-off input. The commits after it change only
documents and `runs/`. The build, its runs and what was not run are in
`runs/2026-12-28-release-2.1.rst`.

The design is signed off by SIGNOFF PASS of `tvd_tile` and `tvd_top`. Not
signed off are the estimates that the integration notes mark as such, and
everything at the chip level.

## Release 2.0

Release 2.0 is commit 3ad7d73. It has release 1.1's function, bit 27 and
IDCODE 32'h2007_0001 included, now synthesized from the RTL, and release
1.1's abstract, and takes 25 mW out of the block at the same clock:

| change | reason | gain |
|---|---|---|
| the tile's clock tree leaves are `sg13g2_buf_4` (`CTS_SINK_BUFFER`), the root and branches stay `sg13g2_buf_16` | release 1.1's breakdown: the tile's tree drew 16.9 of 75.5 mW, 480 of its `sg13g2_buf_16` being leaves of at most eight flops | 6.0 mW a tile in the clock network, 24.9 mW over the block (R55, R56 against R40, R45) |
| the tile's repair on the extracted routes buffers every SRAM capture register clocked less than 0.02 ns after its SRAM, traced through buffers | the slower leaves clocked 36 registers behind repair buffers up to 0.072 ns before their SRAM (R48) | capture rule +0.045 ns |
| the same repair gives a diode to each gate within 10% of a cumulative antenna limit and to each tile input pin's net but the clock's | the strict deck read a hold cell at 202 of 200 in the tile (R47) and one on a tile input at 252 of 200 through the top's wire (R52) | 0 markers at both levels |
| the top's repair routes again the nets of markers that the router's check finds after its own clean report, and mirrors a cell in place where that does not clear them | R56's first repair pass stopped on two Metal2 markers at one cell's pin | 0 markers |

The breakdown, the trials and the runs are in
`runs/2026-12-27-release-2.0.rst`.

| step | commit | runs | result |
|---|---|---|---|
| `make signoff` in a fresh clone with an empty build folder | fb8ba73 | tile R55 | SIGNOFF PASS with `--record`; the top stopped in its repair on the extracted routes on two router markers |
| `make signoff` again in the same clone | 74874da, then 8966234 | top R56 on R55 | no tile stage ran again (the commits change only top scripts); the top from its repair on, SIGNOFF PASS with `--record` at 8966234, the decoder fault caught; every own check passes |
| tile in a second fresh clone with an empty build folder | 74874da | R57 | final database, DEF, netlist and GDS equal to R55's byte for byte; its sign-off was stopped |
| `make top-drc-extra` | 8966234 | R56 | DRC pass with the kit's extra rules, no marker (27 minutes) |
| `make -j2 release` | 3ad7d73 | R55, R56 | SIGNOFF PASS at both levels (30 and 32 checks), with the lock compared and the recorded figures matched |
| `make handoff`, `make timing-model` | 3ad7d73 | R56, R55 | views built; the manifest names 3ad7d73, not dirty, and the runs R56 (8966234) and R55 (fb8ba73); the LEF equals release 1.1's byte for byte; timing-model check PASS, models within 23 ps of flat timing |

3ad7d73 adds the recorded figures of R55 and R56 to `runs/signoff.csv` and
changes no flow or sign-off input. The commits after it change only
documents and `runs/`. No clone ran a single `make signoff` of 8966234 or
later from an empty build folder; R57 shows the tile repeating from an
empty folder at a commit with the same tile inputs.

The design is signed off by SIGNOFF PASS of `tvd_tile` and `tvd_top`. Not
signed off are the estimates that the integration notes mark as such, and
everything at the chip level.

## Release 1.1

Release 1.1 is release 1.0.1 with two functional changes, made in metal
only on the top's spare cells:

- MBIST_STATUS bit 27, which read 0, is the address error flag. It is set
  when the configuration decoder takes a beat to an address other than
  0x00 to 0x1E and 0x20 to 0x23, sticky, and cleared by `rst_n` only, like
  the framing error flag in bit 26. Such a write still changes nothing else.
- IDCODE reads 32'h2007_0001 (version 2) in place of 32'h1007_0001.

The tile, the base layers, every cell and its place, the clock trees'
cells and the supply grid are release 1.0.1's. The files and make targets
named below are those of cfa75a9; `main` has folded the sources into the
RTL and retired the rest. `doc/interface.rst`
describes release 1.1 and says what release 1.0.1 read.

| part | where | what |
|---|---|---|
| sources | `eco/10-rtl.patch`, `eco/20-model.patch`, `eco/30-tb.patch`; `make eco-src` | the RTL, model, cases and testbench change, applied to a copy of the tree in `build/eco/src` |
| equivalence reference | `make eco-synth` | the patched RTL synthesized by the base top's own script (`build/eco/1_synth.v`) |
| map | `flow/eco/map.txt`, `flow/eco/map.py`; `make eco-map` | ten spares and seven rewired pins on R42's `6_final.odb`; the spares' functions in `reports/spare_cells.txt` |
| route | `flow/eco/route.tcl`; `make eco-route` | the ECO's nets on Metal1 to Metal5 with every other net held as special wires, spliced back, router markers and antennas checked |
| final, GDS | `make eco-final`, `make eco-gds` | `build/tvd_top_eco/`: database, DEF, netlist, parasitics, reports, chains, the wiring and GDS compared with R42's |
| constraints | `constraints/tvd_top_eco.sdc` | the synchronizer bound on the new first stage, read after the base SDC |
| sign-off | `signoff/tvd_top_eco.toml`; `make eco-signoff` | the top's locked limits, the patched sources, the resynthesized netlist, and `[frozen]` against R42 |
| own checks | `make own-checks-eco` | every own check on the ECO's layout with release 1.1's IDCODE, RTL, first stage and constraints |

Runs of release 1.1:

| step | commit | runs | result |
|---|---|---|---|
| `make eco-gds`, then `make eco-signoff`, a whole run with `--record` | 304ab3f's files, run in the main checkout at 3dc8245 before they were committed (the run records 3dc8245-dirty); R46 repeated the stages at 304ab3f byte for byte | R45 on R42, R40 | SIGNOFF PASS, 31 checks passed; `frozen`: ports, pins, pin order, outline, placement, base layers and clock tree unchanged but the three listed flops, TopVia1 to TopMetal2 unchanged; cells added, moved, removed and resized 0, nets rerouted 46 |
| `make own-checks-eco` | 304ab3f, 68c4d99 | R45 on R40 | every check passes; flat timing, the clock tree and the clock slew failed in the first run for a constraint file that no target built, and passed once 68c4d99 built it |
| `make -j3 release` | 68c4d99 | R40, R42, R45 | SIGNOFF PASS for `tvd_tile`, `tvd_top` and `tvd_top_eco`, with the lock compared and the recorded figures matched |
| `make signoff` in a fresh clone, with R42's and R40's build folders copied in | 304ab3f, then 68c4d99 | R46 on R42, R40 | the tile and the top passed from their stamps, none of their stages and neither sign-off ran again; the ECO's stages gave a database, DEF, netlist and GDS equal to R45's byte for byte; SIGNOFF PASS for `tvd_top_eco` at 68c4d99, not dirty, every figure equal to R45's but the simulation's wall time; `make own-checks` and `make own-checks-eco` passed every check; the checkout stayed clean |
| `make handoff`, `make timing-model` in R46's clone | cfa75a9 | R46, R40 | views built from the ECO's and the tile's final databases; the manifest names cfa75a9, not dirty, and the runs R46 (68c4d99) and R40; only free spares listed; timing-model check PASS, models within 23 ps of flat timing |
| `make eco-drc-extra`, the kit's extra DRC rules on R45's GDS | 304ab3f | R45 | DRC pass: 862 rules and density, no marker (86 min) |

What changed from release 1.0.1: the flag and the IDCODE, in metal on ten
spares and seven rewired pins of the top. The tile, the base top's
database and GDS, the base RTL, constraints and scripts, and every locked
limit are release 1.0.1's; the ECO adds its own constraint file and its own
sign-off configuration. The design is signed off by SIGNOFF PASS of
`tvd_tile` and `tvd_top_eco`. Not signed off are the estimates that the
integration notes mark as such, and everything at the chip level.


## Release 1.0.1

Release 1.0.1 is commit 01140e6. It repeats release 1.0's design, RTL and
locked limits with the flow of `main`, built twice side by side, each in a
fresh clone with an empty build folder:

| step | commit | runs | result |
|---|---|---|---|
| `make tile-signoff`: tile flow, tile sign-off with `--record` | 64210f6 | tile R40; R41 | SIGNOFF PASS in both |
| `make top-gds`, then `make signoff`: top flow, top sign-off with `--record`, own checks | 134e0bf | top R42 on R40; R43 on R41 | SIGNOFF PASS in both; no tile stage ran again; every own check passes in both |
| `scripts/compare_builds.py` on the two build folders | 134e0bf | R40/R42 against R41/R43 | every stage file of both levels equal, GDS included; every sign-off figure equal but the simulation's wall time |
| `make -j2 release` | 01140e6 | R40, R42 | SIGNOFF PASS at both levels, with the lock compared and the recorded figures matched |
| the kit's extra DRC rules on the top's GDS | 134e0bf | R44, whose GDS is equal to R42's | DRC pass, no marker |
| `make handoff`, `make timing-model` | 01140e6 | R42, R40 | views built; the manifest names 01140e6, not dirty, and the runs R42 and R40; timing-model check PASS |
| `make signoff` again in both clones | 01140e6 | R40/R42, R41/R43 | both levels PASS from their stamps, no flow stage and no sign-off ran again; every own check passes in both; the checkouts stay clean |

134e0bf changes only top scripts from 64210f6, and the tile's stamps all
matched in `make signoff` at 134e0bf. 01140e6 adds the recorded figures of
R40 and R42 to `runs/signoff.csv` and changes no flow or sign-off input, so
the release runs and the hand-off were made from a clean checkout of it in
the first build's clone. The commits after 01140e6 change only documents
and `runs/`.

What changed from 1.0, all in the flow: clock sinks and nets in name order,
router markers stopping the repair passes and the final stage, narrow spine
via stacks on the routing grid with four cuts a level, the global placer's
penalty growth (`PLACE_MAX_PHI_COEF` 1.03), the two setup ECO stages, and
the GDS written without dates. The RTL, the constraints and every locked
limit did not change. Both levels are signed off by SIGNOFF PASS. Not
signed off are the estimates that the integration notes mark as such, and
everything at the chip level.

## Release 1.0

Release 1.0 is commit 1650180, superseded by release 1.0.1. Its build, in
a fresh clone with an empty build folder:

| step | commit | runs | result |
|---|---|---|---|
| `make signoff`: tile flow, tile sign-off with `--record`, top flow, top sign-off with `--record`, own checks | a652aca | tile R33, top R34 | SIGNOFF PASS at both levels; every own check passes but the timing-model check, which needs `make handoff` |
| `signoff run --release` on the tile | a652aca | R33 | SIGNOFF PASS, with the lock compared and the recorded figures matched |
| `signoff run --release` on the top | a652aca | R34 | SIGNOFF PASS, with the lock compared and the recorded figures matched |
| `make top-drc-extra` | a652aca | R34 | DRC pass with the kit's extra rules, no marker |
| `make handoff` | a652aca | R34, R33 | stopped: OpenSTA's `write_timing_model` gave the `clk` pin a min clock tree path over its max (2.283 and 1.010 ns at slow, against sinks from 0.993 to 2.704 ns), which the model script's check refuses |
| `make handoff`, `make timing-model` | 1650180 | R34, R33 | views built, the clock tree path written from the sinks' arrivals at each corner; timing-model check PASS (model within 50 ps of flat timing on every stream and TAP port path, at each corner) |

At 1650180 `make` redid only the hand-off targets: the content stamps of
every flow and sign-off stage matched, as 1650180 changes only
`flow/handoff/model.tcl`. The manifest names the commit with `-dirty`,
because the recorded runs rewrite `runs/signoff.csv` in the clone, as
`--record` does. The recorded runs found no lock beside the clone and
marked that check not applicable; the release runs compared it. The
figures of these runs are in `runs/2026-12-26-release-1.0.rst`.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, the unit testbench of the collection (`make unit-collect`), the decoder hold bench (`make decoder-hold`), the MBIST drop bench (`make mbist-drop`), the tile steps bench (`make tile-steps`), lock, design, bench, mutants and coverage of the top, the tile flow through global placement and its floorplan check, early sign-off of both levels |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-fix`, `make tile-gds`, `make tile-views`, `make tile-signoff`, `make tile-spice` | the tile's repair on its extracted routes, back end, views, sign-off, and its SPICE netlist for the top's LVS (from the tile's sign-off output) |
| `make top-route`, `make top-fix`, `make top-eco`, `make top-shift`, `make top-setup`, `make top-gds`, `make top-signoff` | the top's detailed route, the repair passes on the extracted routes (the second, and the third in shift mode), the two setup ECO stages, fill and GDS merge, and sign-off |
| `make signoff` | every level to GDS, `signoff run --record` on each, then the own checks |
| `make -j2 release` | `signoff run --release` on the tile and the top after `make signoff`, side by side (`release-tile`, `release-top`): the release bars, under which an open item fails, and the figures compared with `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/` from the top's and the tile's final databases, with a manifest (`doc/integration.rst`) |
| `make timing-model` | the hand-off's timing models against flat timing over both levels |
| `make top-drc-extra` | the kit's extra DRC rules on the top's merged GDS, in a sign-off run of its own (27 minutes on four threads for R56) |
| `make own-checks` | the project's own checks (`scripts/`) on both levels' layouts, the abstract check against release 1.1 included |
| `make abstract-check-bad`, `make scan-shift-bad`, `make scan-capture-bad`, `make antenna-strict-bad`, `make timing-model-bad`, `make clock-slew-bad` | each own check on a planted fault, which it must flag |
| `make power-breakdown` | power by group on both levels' sign-off runs (`scripts/power_breakdown.py`) |
| `make top-marker-bad` | the router marker check on a routed top with one planted short, which must stop, and on the database it came from, which must pass |
| `python3 scripts/compare_builds.py A B` | two build folders compared stage by stage and by their sign-off figures |
| `make cases` | regenerate `tests/cases/` from the model |

`make signoff` rebuilds the tile and the top to GDS, runs the sign-off
command on each and then the own checks. The tile's views, layout and sign-off
report are made before the top's stages that read them. `make -k signoff`
goes on to the top when the tile's verdict is not PASS.

The tools needed are the sign-off command `signoff` (installed on the build
machine; only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit
in `$PDK_ROOT`. Build results go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/tile`, `rtl/top` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, the decoder hold, MBIST drop and tile steps benches and the unit testbench of the collection |
| `model/`, `tests/` | reference model, case generator, model tests and cases |
| `designs/` | design file of the tile |
| `constraints/` | SDC of each level, by mode |
| `flow/` | OpenROAD and Yosys stages of each level, the floorplan check, the hand-off, and the metal ECO stages of release 1.1 kept for a later ECO (`flow/eco/`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records and pictures |
