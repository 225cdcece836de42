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

The picture is the routed top of run R36, a build toward release 1.0.1,
with the supply straps and the signal wiring left out. The four tiles are outlined and
named, with their three SRAMs each in cyan, drawn from the tile's own
database in each tile's orientation. The spine's standard cells lie across
the middle, and the clock trunk (red) runs from the `clk` port on the west
edge through its buffers to the four tiles' clock pins at the centre. The
routed tile alone (R35) is in `runs/tvd_tile_routed.png`.

**Status: release 1.0 (commit 1650180, tile run R33, top run R34) is the
released design. Release 1.0.1 is not made yet.** The flow changes meant
for it are on `main`: the flow's stages repeat from one input at a fixed
thread count, the repair passes and the final stage stop on router
markers, the spine's via stacks leave the rails crossable, and the top's
global placement converges. Two builds of one commit side by side (tile
R35 and R37, top R36 and R38) gave equal databases, netlists, DEF, SPEF and
GDS at every stage of both levels and equal sign-off figures: SIGNOFF PASS
at the tile and SIGNOFF FAIL at the top on IR drop alone, 1.323% against
1.3%, because the via stacks had been cut to two cuts a level. Every own
check passed on R37 and R38 (flat timing +0.065 ns setup in `func` at slow,
+0.044 ns hold). Commit 2606240 gives the stacks four cuts a level. Its top
build R39 (on R35's tile, a single build) passes IR drop at 1.212% but
misses setup by 0.046 ns on one endpoint in `func` at slow, which the
repair passes left after the second pass's routes.

- Release 1.0: SIGNOFF PASS at both levels, in whole runs with `--record`
  and in release runs with `--release`; every own check passes on its
  layouts; `make handoff` built its views, and the kit's extra DRC rules
  read no marker on its merged GDS.
- `signoff/pending` is empty.

Records: `runs/2026-12-27-release-1.0.1.rst` (the flow changes and the two
builds), `runs/2026-12-26-release-1.0.rst` (release 1.0),
`runs/2026-12-26-release.rst`, `runs/2026-12-26-closure.rst`.

## Targets and measured results

The figures are those of release 1.0: top run R34 on tile run R33, built by
`make signoff` at commit a652aca in a fresh clone with an empty build folder.
The builds since then are compared with them in
`runs/2026-12-27-release-1.0.1.rst`.

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 9.708 ns | tile: setup WNS +0.755 ns; top: +0.283 (func), +0.623 (shift) ns in sign-off (tile by its Liberty view), +0.177 ns flat | R33; R34 on R33 |
| hold, fast corner | >= 0 | tile: +0.069 ns; top: +0.084 ns in sign-off, +0.044 ns flat | R33; R34 on R33 |
| scan shift at 25 MHz, slow corner | 40 ns | tile: +4.437 ns; top: +0.623 ns in sign-off's shift mode, flat +0.507 ns | R33; R34 on R33 |
| rst_n to every flop it reaches, shift mode | 5.0 ns | met in flat timing, whose worst shift-mode slack over all paths is +0.507 ns; R23 read -0.624 ns on rst_n before the bound on the top's part | `scripts/flat_timing.py`, R34 on R33 |
| cycles a group, sustained workload | <= 9,300 | 9,274 | bench `+test=workload` (`FIGURE group_cycles`) |
| tile utilization | 52% | 52.7% | R33 sign-off |
| outline (goal) | tile 2,480,000 um2, top 12,250,000 um2 | tile 2,457,311 um2; top 11,983,782 um2 (3,461.76 um square) | R33; R34 |
| cells, tile / top (locked sizes 34,000 / 28,000) | 17,000 / 14,000 estimated | synthesized 15,377 / 19,293; placed in the final layouts 23,252 / 31,635 | R33; R34 |
| clock insertion, skew over both levels (late derate) | 5.1 ns, 0.7 ns | 3.097 ns, 0.536 ns | `scripts/clock_tree.py`, R34 on R33 |
| tile part, spread; top part to the tile pins, match | 3.1 ns, 0.3 ns; 1.7 ns, 0.1 ns | 1.833 ns, 0.257 ns; 1.116 ns, 0.002 ns | same |
| SRAM capture register clocked no earlier than its SRAM | >= 0 | +0.043 ns, 0 of 768 registers earlier | same |
| clock slew, every clock-tree pin, every corner and mode | 150 ps | met, no pin over: worst 143.4 ps at slow (`u_tile_ne/p_a_data[11]/CLK`, a tile register; the top's own pins 137.7 ps at worst), 110.3 ps at typical, 95.8 ps at fast | `scripts/clock_slew.py`, R34 on R33 |
| plain channel | < 25 um | 20.16 um, no cells | R34, `scripts/layout_targets.py` |
| static IR drop at the workload's power, top / tile | 1.3% / 0.3% | top 1.202% with the four tiles' current (310.6 mW); tile 0.109% (75.5 mW); sum 1.311% against 1.6% | R34 on R33; R33 |
| decap | >= 4% of free rows | tile 5.00%, top 5.25% | R33, R34 |
| spare cells | >= 1%, every cell within 150 um | tile 1.38%, 120.6 um; top 2.39%, 114.6 um to the nearest spare cell, 132.8 um to the nearest group centre | R33, R34 (`scripts/layout_targets.py`, flow report) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair closer | `flow/top/check_tm2_spacing.py` on R34 |
| antennas | none | 0 at both levels, in sign-off and in the stricter deck | R33; R34 |
| DRC, LVS on the filled, merged GDS | clean | tile: DRC 0 with the kit's extra rules, LVS pass; top: DRC 0, also with the kit's extra rules (`make top-drc-extra`), LVS pass with the tile trusted through its run | R33; R34 |
| MBIST on both ports of all twelve macros | pass | pass on the final netlists of R33 and R34 | `scripts/mbist_netlist.py` |
| line and branch coverage | 90% | 99.1% lines, 96.1% branches | R34 sign-off, CI |
| mutants (all / control) | 85% / 70% | 86.7% / 90% | R34 sign-off, CI |

Run names refer to `runs/runs.rst`, and records are in `runs/`, the latest
in `runs/2026-12-26-release-1.0.rst`. `runs/signoff.csv` holds the figures
that `signoff run --record` wrote for R33 and R34.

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
- the tile (R33): routed, repaired on its extracted routes, filled, merged
  GDS, views (LEF, Liberty at slow, typical and fast, each written in a
  session of its own, SPICE netlist), SIGNOFF PASS with `--record` and with
  `--release`, with the top's power window;
- the top (R34 on R33): the spine's middle kept partly free in global
  placement for the clock trees, clock trees built to the slew limit on
  clock wires fitted to the extraction, detailed route with 0 markers, three
  repair passes on the extracted routes (the third in shift mode, bounding
  rst_n's path to the tile pins), with clock nets over 0.14 ns of extracted
  slew split onto copies of their buffers and antenna pins that a diode does
  not relieve given a buffer, filled and merged GDS, SIGNOFF PASS with
  `--record` and with `--release`, power and IR drop with the four tiles'
  current, LVS with the tile trusted through its run, DRC with the kit's
  extra rules (`make top-drc-extra`);
- own checks on R34's and R33's layouts, all passing: scan shift through
  all 20 top chains and the tile's four, scan capture, the four-state
  simulation, MBIST on the final netlists, flat timing in every mode at both
  corners, clock insertion, skew and spread over both levels with the SRAM
  capture rule, clock slew at every corner and mode, layout targets,
  TopMetal2 spacing, the stricter antenna deck at both levels, and the
  hand-off timing models against flat timing;
- `make handoff` from the final databases (R34, R33), with its manifest.
  The manifest now names each level's recorded run from the build (name,
  commit, verdict and report digest) and refuses a report or GDS that is
  not the one that run signed off (first made on R37 and R38);
- release 1.0 (below);
- repeatable stages: clock sinks, macro captures and clock nets are taken
  in name order, and two runs each of the tile's and the top's tree stage,
  a top repair pass, both levels' placement and the top floorplan gave
  equal databases; two whole builds (R35/R36, R37/R38) were equal at every
  stage of both levels, GDS included (`scripts/compare_builds.py`);
- router markers stop the build: each repair pass and the final stage run
  the router's check over the whole die and stop with the markers listed;
  `make top-marker-bad` plants a short (`tests/route_short.py`) and sees
  the check stop on it;
- the cause of R31's short (spine via stacks 5.6 um wide that closed every
  rail to routing under a strap) and the top's global placement divergence
  (flops three bins wide against the density penalty's growth), both fixed;
- CI: model tests, the unit testbench, `signoff run --only
  lock,design,bench,mutants,coverage` on the top, the tile flow to global
  placement with its floorplan check, and `signoff run --early` on both
  levels.

Open:
- release 1.0.1 is not made. The two equal builds of bb3ad36 fail the top's
  IR drop (1.323% against 1.3%) with two-cut via stacks. With four cuts
  (2606240, R39) IR drop passes, and one endpoint misses setup by
  0.046 ns in `func` at slow. A scripted ECO stage on the routed database
  for such a last miss, then two equal builds of one commit that pass at
  both levels, the release runs, `make handoff` and `make timing-model`
  are still to be made;
- the first repair pass of R36 and R38 stopped its setup repair at once on
  `RSZ-0074` (no tree from the global routes of one net, after `GRT-0304`
  on another); the second pass repaired setup;
- the tile's `5_1_grt.odb` differs in bytes between equal builds, with
  equal DEF, guides and log, and the next stage equal; the cause was not
  found;
- `-timing_driven` was seen to change nothing in the top's global
  placement; not looked into;
- the kit's extra DRC rules (`make top-drc-extra`) were started on R36's
  GDS and had not finished when this was written; they were not run on
  R39;
- flat timing reads 0.1 to 0.2 ns less setup slack than the top's sign-off
  on the same paths (R34: +0.177 against +0.283 ns), because the flow and
  the flat check read the kit's cell Liberty, whose input pins carry a
  capacitance range, and sign-off its own copy without one. The repair
  passes keep their margins against the flat figure;
- OpenSTA's `write_timing_model` wrote R34's `clk` clock tree path with its
  min over its max at every corner, where it had written R25's correctly.
  The hand-off now writes the sinks' measured arrivals in its place; the
  cause inside the writer was not looked into.

## Release 1.0

Release 1.0 is commit 1650180. Its build, in a fresh clone with an empty
build folder:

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
marked that check not applicable; the release runs compared it. The targets
table above gives the figures of these runs, and `runs/signoff.csv` holds
the recorded ones. The commits after 1650180 change only documents, `runs/`
and `signoff/pending`, which is now empty because the clock-slew row it
held passes.

Both levels are signed off by SIGNOFF PASS. Not signed off are the
estimates that the integration notes mark as such, and everything at the
chip level.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, the unit testbench of the collection (`make unit-collect`), lock, design, bench, mutants and coverage of the top, the tile flow through global placement and its floorplan check, early sign-off of both levels |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-fix`, `make tile-gds`, `make tile-views`, `make tile-signoff`, `make tile-spice` | the tile's repair on its extracted routes, back end, views, sign-off, and its SPICE netlist for the top's LVS (from the tile's sign-off output) |
| `make top-route`, `make top-fix`, `make top-eco`, `make top-shift`, `make top-setup`, `make top-gds`, `make top-signoff` | the top's detailed route, the repair passes on the extracted routes (the second, and the third in shift mode), the two setup ECO stages, fill and GDS merge, and sign-off |
| `make signoff` | every level to GDS, `signoff run --record` at each, then the own checks |
| `make -j2 release` | `signoff run --release` at each level after `make signoff`, the two side by side (`release-tile`, `release-top`): the release bars, under which an open item fails, and the figures compared with `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/` from the final databases, with a manifest (`doc/integration.rst`) |
| `make top-drc-extra` | the kit's extra DRC rules on the top's merged GDS, in a sign-off run of its own (over an hour) |
| `make own-checks` | the project's own checks (`scripts/`) |
| `make top-marker-bad` | the router marker check on a routed top with one planted short, which must stop, and on the database it came from, which must pass |
| `python3 scripts/compare_builds.py A B` | two build folders compared stage by stage and by their sign-off figures |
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
