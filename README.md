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

The picture is the routed top of run R25: the four tiles in their mirrored
orientations under the TopMetal2 supply straps, the spine of top logic across
the middle with the stream and TAP ports on the west edge, and the 20 um
channel between the tiles. The routed tile alone (R21) is in
`runs/tvd_tile_routed.png`.

**Status: release 1.0 is not made.** Two designs stand.

- The design of commit "Top repair passes: the halfway clock buffers leave
  again" gives SIGNOFF PASS at both levels in each build made of it: R25 on
  tile R21 in a clean clone, and R26 on tile R22 by `make signoff` in a fresh
  clone with an empty build folder (commit "README: the release section says
  what the release runs compared"). Its own clock-slew check fails (47 and
  44 tree pins over 150 ps at the slow corner), and in R26 its flat timing
  read -0.020 ns in `func` at the slow corner (R25: +0.108 ns).
- The clock trees of commit "Top clock trees: slew repair at the tree stage
  on clock wires fitted to the extraction, ..." meet the slew limit: R28 on
  tile R23, by `make signoff` in a fresh clone with an empty build folder,
  reads 144.5 ps at worst and no pin over, and its clock-tree and flat-timing
  checks pass. Its tile gives SIGNOFF PASS, with `--record` and
  `--release`, but its top gives SIGNOFF FAIL on two checks: 15 clock drivers
  over the fanout limit of 8, from the tree stage's move of far loads, and
  one antenna net (`bist_fail[15]`, 258 against 200 on Metal2), which nine
  diodes of the repair passes did not relieve.
- Both causes are fixed in the commits after it: the move stops at the
  fanout limit, and a pin that a diode does not relieve gets a buffer
  halfway along its wire, with the passes' diodes on that net removed. R29,
  R28's build with the top rerun from its tree stage on these fixes (its
  first two repair passes from before the antenna fix, so an experiment
  rather than a build at one commit), gives SIGNOFF PASS with `--record`
  (setup +0.245 ns in func and +0.721 ns in shift at the slow corner, hold +0.114 ns, 310.7 mW, IR drop 1.202%, DRC 0, LVS pass); its clock-tree check (insertion 3.080 ns, skew 0.522 ns) and flat timing (+0.033 ns, hold +0.051 ns) pass, but its clock-slew check reads 2 pins at 151.2 ps at the slow corner (`clock_clone_51/A` and `clkbuf_1_0_0_u_weight.stage_2_clk/A` (151.0 ps), both on `clknet_0_u_weight.stage_2_clk`, four loads over 711 um), none at typical or fast.
- The last commit has not been built from an empty build folder, so
  release 1.0 is not made.

Records: `runs/2026-12-26-release.rst` (this work), `runs/2026-12-26-closure.rst`.

## Targets and measured results

The figures are those of R25 on R21, the last top build that gave SIGNOFF PASS
at both levels (code of commit "Top repair passes: the halfway clock buffers
leave again"), except where a row names R28 on R23 (commit "Top clock trees:
slew repair at the tree stage ...").

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 9.708 ns | tile: setup WNS +0.747 ns; top: +0.250 (func), +0.201 (shift) ns in sign-off (tile by its Liberty view), +0.108 ns flat; R28 (sign-off failed on fanout and an antenna): +0.217 (func) and +0.390 (shift) ns in sign-off, +0.008 ns flat; R26: -0.020 ns flat | R21; R25 on R21; R28 on R23; R26 on R22 |
| hold, fast corner | >= 0 | tile: +0.073 ns; top: +0.118 ns in sign-off, +0.047 ns flat | R21; R25 on R21 |
| scan shift at 25 MHz, slow corner | 40 ns | tile: +4.423 ns; top: +0.201 ns in sign-off's shift mode, flat +0.179 ns | R21; R25 on R21 |
| rst_n to every flop it reaches, shift mode | 5.0 ns | met in flat timing, whose worst shift-mode slack over all paths is +0.179 ns; R23 read -0.624 ns on rst_n before the bound on the top's part | `scripts/flat_timing.py`, R25 on R21 |
| cycles a group, sustained workload | <= 9,300 | 9,274 | bench `+test=workload` (`FIGURE group_cycles`) |
| tile utilization | 52% | 52.7% | R21 sign-off |
| outline (goal) | tile 2,480,000 um2, top 12,250,000 um2 | tile 2,457,311 um2; top 11,983,782 um2 (3,461.76 um square) | R21; R25 |
| cells, tile / top (locked sizes 34,000 / 28,000) | 17,000 / 14,000 estimated | synthesized 15,377 / 19,293; placed in the final layouts 23,266 / 31,772 | R21; R25 |
| clock insertion, skew over both levels (late derate) | 5.1 ns, 0.7 ns | R25: 3.386 ns, 0.548 ns; R28: 3.098 ns, 0.553 ns | `scripts/clock_tree.py`, R25 on R21; R28 on R23 |
| tile part, spread; top part to the tile pins, match | 3.1 ns, 0.3 ns; 1.7 ns, 0.1 ns | 1.832 ns, 0.257 ns; 1.131 ns, 0.003 ns | same |
| SRAM capture register clocked no earlier than its SRAM | >= 0 | +0.041 ns, 0 of 768 registers earlier | same |
| clock slew, every clock-tree pin, every corner and mode | 150 ps | R25: not met, 47 pins over at slow (worst 207.6 ps at `clkbuf_0_tck/A`), 6 at typical (169.7 ps), none at fast, all buffer and delay-cell pins of the top's trees. R28: met, worst 144.5 ps at slow (`clkbuf_3_0_0_u_weight.stage_1_clk/A`), 115.5 ps at typical, 99.9 ps at fast, no pin over | `scripts/clock_slew.py`, R25 on R21; R28 on R23 |
| plain channel | < 25 um | 20.16 um, no cells | R25, `scripts/layout_targets.py` |
| static IR drop at the workload's power, top / tile | 1.3% / 0.3% | top 1.202% with the four tiles' current (310.6 mW); tile 0.109% (75.5 mW); sum 1.311% against 1.6% | R25 on R21; R21 |
| decap | >= 4% of free rows | tile 5.00%, top 5.31% | R21, R25 |
| spare cells | >= 1%, every cell within 150 um | tile 1.38%, 120.6 um; top 2.38%, 114.6 um to the nearest spare cell, 132.0 um to the nearest group centre | R21, R25 (`scripts/layout_targets.py`, flow report) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair closer | `flow/top/check_tm2_spacing.py` on R25 |
| antennas | none | 0 at both levels, in sign-off and in the stricter deck | R21; R25 |
| DRC, LVS on the filled, merged GDS | clean | tile: DRC 0 with the kit's extra rules, LVS pass; top: DRC 0, also with the kit's extra rules, LVS pass with the tile trusted through its run | R21; R25 |
| MBIST on both ports of all twelve macros | pass | pass on the final netlists of R21 and R25 | `scripts/mbist_netlist.py` |
| line and branch coverage | 90% | 99.1% lines, 96.1% branches | R25, CI |
| mutants (all / control) | 85% / 70% | 86.7% / 90% | R25, CI |

Run names refer to `runs/runs.rst`, and records are in `runs/`, the latest
in `runs/2026-12-26-release.rst`. `runs/signoff.csv` holds the figures that
`signoff run --record` wrote for R21 and R25.

### RTL freeze

The RTL is frozen at commit "Tile clock gates open in reset". Two changes
separate it from the RTL of R10 and R12, each called for by a failing check:
the MBIST status flags are registered in the `clk` domain before their
synchronizer (the scan capture simulation found a decode of the state there),
and the tile's clock gates are open while reset is asserted (gate simulation
of the MBIST runs failed from one random start, where flops behind a closed
gate missed a reset that was low from time zero). Bench, coverage, mutants and
the four-state simulation pass on the frozen RTL. Later RTL changes need a
reason from a report, a review or a failing test.

## What is closed and what is open

Closed:
- specification, interface, review table and integration notes (`doc/`),
  reference model and its tests, RTL of both levels, self-checking testbench
  (12 runs), the unit testbench of the collection, RTL freeze;
- the tile (R21, and again R22 and R23 from empty build folders): routed,
  repaired on its extracted routes, filled, merged GDS, views (LEF, Liberty
  at slow, typical and fast, each written in a session of its own, SPICE
  netlist), SIGNOFF PASS with `--record` and with `--release` (R21, R23),
  with the top's power window;
- the top (R25 on R21, the design of commit "Top repair passes: the halfway
  clock buffers leave again"): the spine's middle kept partly free in global
  placement for the clock trees, detailed route with 0 markers, three repair
  passes on the extracted routes (the third in shift mode, bounding rst_n's
  path to the tile pins), filled and merged GDS, SIGNOFF PASS with
  `--record` and with `--release`, power and IR drop with the four tiles'
  current, LVS with the tile trusted through its run, DRC with the kit's
  extra rules (`make top-drc-extra`);
- the clock trees built to the slew limit at the tree stage, on clock wires
  fitted to R25's extraction, with far loads moved to a driver at their
  level and loaded nets split onto copies of their buffer level by level
  (R28: no pin over 150 ps at any corner; R29: 2 pins at 151.2 ps at the
  slow corner, the check's open item);
- own checks on R25's and R21's layouts: scan shift through all 20
  top chains and the tile's four, scan capture, the four-state simulation,
  MBIST on the final netlists, flat timing in every mode at both corners,
  clock insertion, skew and spread over both levels with the SRAM capture
  rule, layout targets, TopMetal2 spacing, the stricter antenna deck at both
  levels, and the hand-off timing models against flat timing;
- `make handoff` from the final databases (R25, R21), with its manifest;
- `make signoff` builds the tile's views, layout and sign-off report before
  the top's stages that read them, and ran from empty build folders (R26 on
  R22, R28 on R23); `make release` runs the release bars;
- CI: model tests, the unit testbench, `signoff run --only
  lock,design,bench,mutants,coverage` on the top, the tile flow to global
  placement with its floorplan check, and `signoff run --early` on both
  levels.

Open:
- the top's sign-off at the last commit: R28 failed on the clock fanout
  limit (15 drivers at 9 to 11 loads against 8) and on one antenna net
  (`bist_fail[15]`, 258 against 200 on Metal2 at a delay cell's input).
  Both are fixed, and R29, an experiment on R28's placement with both
  fixes, gives SIGNOFF PASS; its clock-slew check fails on 2 pins at 151.2 ps at the slow corner, which stand in `signoff/pending`. A build of the last commit from
  an empty build folder, with `make handoff` and `make release`, is the
  next step;
- the clock-slew check: R25 and R26 read 47 and 44 tree pins over 150 ps
  at the slow corner. With the repair at the tree stage on clock wires
  fitted to the extraction, R28 reads 144.5 ps at worst and no pin over,
  but R29, which signs off, reads 2 pins at 151.2 ps on a four-load net
  that the tree stage's estimate read under its 0.12 ns target
  (`signoff/pending`);
- flat timing has little margin: R26 read -0.020 ns in `func` at the slow
  corner on a path between two of `u_weight`'s gated trees, where R25 read
  +0.108 ns from the same code, and R28 reads +0.008 ns. The flow's own
  final report reads the same figures, while the sign-off's timing of the
  top (tile by its Liberty view) reads +0.099 and +0.217 ns;
- the tile's tree stage does not repeat: R21, R22 and R23 came from the
  same placement database at the same thread count and gave three
  different tree databases. The cause was not looked into;
- every top build's global placement diverges near 13% overflow and keeps
  its snapshot at about 16.6% (`GPL-0999`); the detailed placer legalizes
  the rest. It is not changed;
- release 1.0 (below).

## Release 1.0

Release 1.0 is not made. `make signoff` ran twice in a fresh clone with an
empty build folder:

- R26 on R22, at commit "README: the release section says what the release
  runs compared" (the design of R25): SIGNOFF PASS at both levels with
  `--record`; own checks fail on clock slew (44 pins) and flat timing
  (-0.020 ns). Its hand-off and release runs were not made.
- R28 on R23, at commit "Top clock trees: slew repair at the tree stage on
  clock wires fitted to the extraction, ...": the tile gives SIGNOFF PASS
  with `--record` and `--release`; the top gives SIGNOFF FAIL (fanout,
  antenna). Clock slew, clock tree and flat timing pass; the other own
  checks, the hand-off views and the top's release run were not made.

R29, an experiment on R28's build with the top rerun from its tree stage on
the fixes (not from an empty build folder, nor at one commit), gives
SIGNOFF PASS at the top with `--record`; its other own checks, hand-off views
and release run were not made.

The earlier candidate, R25 on R21 in a clean clone whose tile stages came
from another clean clone, gave SIGNOFF PASS with `--record` and `--release`
at both levels, `make handoff` built its views, and `make top-drc-extra`
read 0 markers on its merged GDS; it fails the clock-slew check. The next
release build is `make signoff`, `make handoff` and `make release` at the
last commit from an empty build folder.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, the unit testbench of the collection (`make unit-collect`), lock, design, bench, mutants and coverage of the top, the tile flow through global placement and its floorplan check, early sign-off of both levels |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-fix`, `make tile-gds`, `make tile-views`, `make tile-signoff`, `make tile-spice` | the tile's repair on its extracted routes, back end, views, sign-off, and its SPICE netlist for the top's LVS (from the tile's sign-off output) |
| `make top-route`, `make top-fix`, `make top-eco`, `make top-gds`, `make top-signoff` | the top's detailed route, the repair on the extracted routes and its second pass, fill and GDS merge, and sign-off |
| `make signoff` | every level to GDS, `signoff run --record` at each, then the own checks |
| `make release` | `signoff run --release` at each level after `make signoff`: the release bars, under which an open item fails, and the figures compared with `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/` from the final databases, with a manifest (`doc/integration.rst`) |
| `make top-drc-extra` | the kit's extra DRC rules on the top's merged GDS, in a sign-off run of its own (over an hour) |
| `make own-checks` | the project's own checks (`scripts/`) |
| `make cases` | regenerate `tests/cases/` from the model |

`make signoff` rebuilds the tile and the top to GDS, runs the sign-off command
at each level and then the own checks. The tile's views, layout and sign-off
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
| `tb/` | top-level testbench and the unit testbench of the collection |
| `model/`, `tests/` | reference model, case generator, model tests and cases |
| `constraints/` | SDC of each level, by mode |
| `flow/` | OpenROAD and Yosys stages of each level, and the floorplan check |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records and pictures |
