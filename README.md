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

The picture is the routed top of run R18: the four tiles in their mirrored
orientations under the TopMetal2 supply straps, the spine of top logic across
the middle with the stream and TAP ports on the west edge, and the 20 um
channel between the tiles. The routed tile alone (R15) is in
`runs/tvd_tile_routed.png`.

**Not signed off.** No level has given SIGNOFF PASS. Both levels were rebuilt
by `make` in runs R15 (tile) and R18 (top), and each was judged by a whole
`signoff run` with `--record`, which gave SIGNOFF OPEN at both. The tile
passes 27 checks; open is only TopMetal2 density, pending because the locked
limits ask it of a partition that carries no TopMetal2. The top passes 27
checks, DRC, routing, antennas, setup and hold among them; open are one clock
pin at 172.6 ps of slew at the typical corner against 150 ps, and the
comparison inside the tile, which the command can't make (a `tool:` row in
`signoff/pending`; the tile's own LVS passes).

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 9.708 ns | tile: setup WNS +0.858 ns; top: +0.161 ns in sign-off (tile by its Liberty view), +0.060 ns flat | R15, R18 |
| hold, fast corner | >= 0 | tile: +0.041 ns; top: +0.118 ns in sign-off, +0.017 ns flat | R15, R18 |
| scan shift at 25 MHz, slow corner | 40 ns | top: setup +0.643 ns in sign-off's shift mode, flat +0.460 ns | R18 |
| cycles a group, sustained workload | <= 9,300 | 9,274 | bench `+test=workload` (`FIGURE group_cycles`) |
| tile utilization | 52% | 52.6% | R15, `scripts/layout_targets.py` |
| cells, tile / top (locked sizes 34,000 / 28,000) | 17,000 / 14,000 estimated | synthesized 15,377 / 19,293; placed in the final layouts 23,192 / 31,442 | R15, R18 |
| clock insertion, skew over both levels (late derate) | 5.1 ns, 0.7 ns | 3.399 ns, 0.607 ns | `scripts/clock_tree.py` on R15 and R18 |
| tile part, spread; top part to the tile pins, match | 3.1 ns, 0.3 ns; 1.7 ns, 0.1 ns | 1.941 ns, 0.323 ns (a miss); 1.071 ns, 0.021 ns | same |
| SRAM capture register clocked no earlier than its SRAM | >= 0 | +0.030 ns, 0 of 768 registers earlier | same |
| clock slew where the sign-off limits it (typical corner) | 150 ps | top: 172.6 ps at 1 of 4,606 pins (a miss); tile: 110.4 ps | R18, R15 |
| plain channel | < 25 um | 20.16 um, no cells | R18, `scripts/layout_targets.py` |
| static IR drop, top / tile (shares of 2%) | 0.6% / 1.0% | top 0.129% at 8.7 mW of its own cells; tile 0.094% at 65.2 mW | R18, R15 |
| decap | >= 4% of free rows | tile 5.00%, top 5.29% | R15, R18 |
| spare cells | >= 1%, every cell within 150 um | tile 1.38%, 120.6 um; top 2.40%, 114.6 um to the nearest spare cell, 132.7 um to the nearest group centre | R15, R18 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair closer | `flow/top/check_tm2_spacing.py` on R18 |
| antennas | none | 0 at both levels, in sign-off and in the stricter deck | R15, R18 |
| DRC, LVS on the filled, merged GDS | clean | tile: LVS pass, DRC 1 rule (TopMetal2 density); top: DRC 0, LVS pass outside the tile, the tile's interior not compared | R15, R18 |
| MBIST on both ports of all twelve macros | pass | pass on the final netlists of R15 and R18 | `scripts/mbist_netlist.py` |
| line and branch coverage | 90% | 99.1% lines, 96.1% branches | R18, CI |
| mutants (all / control) | 85% / 70% | 86.7% / 90% | R18, CI |

Run names refer to `runs/runs.rst`, and records are in `runs/`. R15 and R18
were built by `make` on the frozen RTL: the tile at commit "Tile gets a fix
stage on its extracted routes", whose views the later sharing of its sizing
procedures left byte for byte the same, and the top at commit "Top final
stage prefixes cell and net names that begin with a digit". Their figures
are in `runs/signoff.csv`. Record: `runs/2026-12-26-clean-routes.rst`.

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
- specification, interface, review table (`doc/`), reference model and its
  tests, RTL of both levels, self-checking testbench (12 runs), RTL freeze;
- the tile (R15): routed, repaired on its extracted routes, filled, merged
  GDS, hand-off views (LEF, Liberty at slow, typical and fast, each written in
  a session of its own, SPICE netlist), whole sign-off run with every check
  passing but TopMetal2 density;
- the top (R18): floorplan, scan chains (3 `clk` chains and one `tck` chain),
  clock tree balanced to the tile views, global route with no overflow,
  detailed route with no marker, two repair passes on the extracted routes,
  fill, GDS merge and a whole sign-off run in which every check passes but
  the clock-slew item and the tool's comparison inside the tile: among them
  DRC, routing, antennas, setup, hold, electrical, LVS outside the tile,
  bench, coverage, mutants, gate simulation, equivalence, crossings, power
  and IR drop, with the top's row in `runs/signoff.csv`;
- own checks on the final layouts (R15, R18): scan shift through all 20
  chains, scan capture, the four-state simulation, MBIST on the final
  netlists, layout targets (spare reach included), TopMetal2 spacing, the
  stricter antenna deck at both levels, flat timing over both levels in
  every mode at both corners, clock insertion and skew over both levels and
  the SRAM capture rule;
- metal density: every 800 um window of the merged top meets 25% on every
  layer;
- CI: model tests, `signoff run --only lock,design,bench,mutants,coverage` on
  the top, the tile flow to global placement with its floorplan check, and
  `signoff run --early` on both levels.

Open (each is in `signoff/pending` with its figure):
- one clock pin of the top at 172.6 ps of slew at the typical corner against
  150 ps (`u_weight.g_lane[1].low_4[5]`): the tree builder hung a register
  1,000 um from the `sg13g2_buf_16` that drives this net, and the fix stage's
  buffer beside that register leaves the long wire on the net. The cure is
  in the clock tree stage (no register that far from its driver), which needs
  a new top build;
- the tile's own clock spread, 0.323 ns against 0.3 ns, since its tree leads
  its macros by 0.14 ns so that no SRAM capture register is clocked before
  its SRAM; a change there moves the tile's views and needs a new build of
  both levels;
- the tile's TopMetal2 density, and the top's LVS inside the tile, which the
  command can't compare (see `signoff/pending`).

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, the unit testbench of the collection (`make unit-collect`), lock, design, bench, mutants and coverage of the top, the tile flow through global placement and its floorplan check, early sign-off of both levels |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-fix`, `make tile-gds`, `make tile-views`, `make tile-signoff`, `make tile-spice` | the tile's repair on its extracted routes, back end, views, sign-off, and its SPICE netlist for the top's LVS (from the tile's sign-off output) |
| `make top-route`, `make top-fix`, `make top-eco`, `make top-gds`, `make top-signoff` | the top's detailed route, the repair on the extracted routes and its second pass, fill and GDS merge, and sign-off |
| `make signoff` | every level to GDS, `signoff run --record` at each, then the own checks |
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
