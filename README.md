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

The picture is the routed top of run R14: the four tiles in their mirrored
orientations under the TopMetal2 supply straps, the spine of top logic across
the middle with the stream and TAP ports on the west edge, and the 20 um
channel between the tiles. The routed tile alone is in
`runs/tvd_tile_routed.png`.

**Not signed off.** No level has given SIGNOFF PASS. Both levels were rebuilt
by `make` from the frozen RTL in runs R13 (tile) and R14 (top), and each was
judged by a whole `signoff run` with `--record`. The tile passes every check
but two: TopMetal2 density, pending because the locked limits ask it of a
partition that carries no TopMetal2, and the slew on one macro's write
enables. The top's route ends with router markers in the spine's middle, and
its sign-off fails on the items listed in `signoff/pending`.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 9.708 ns | tile: setup WNS +0.858 ns; top: -0.210 ns in sign-off (tile by its Liberty view, 6 endpoints), -0.353 ns flat | R13, R14 |
| hold, fast corner | >= 0 | tile: +0.023 ns; top: +0.072 ns in sign-off, -0.001 ns flat | R13, R14 |
| scan shift at 25 MHz, slow corner | 40 ns | top: +0.368 ns (recovery from `rst_n`), flat +0.362 ns | R14 |
| cycles a group, sustained workload | <= 9,300 | 9,274 | bench `+test=workload` (`FIGURE group_cycles`) |
| tile utilization | 52% | 52.6% | R13, `scripts/layout_targets.py` |
| cells, tile / top (locked sizes 34,000 / 28,000) | 17,000 / 14,000 estimated | synthesized 15,377 / 19,293; placed in the final layouts 23,186 / 30,143 | R13, R14 |
| clock insertion, skew over both levels (late derate) | 5.1 ns, 0.7 ns | 3.146 ns, 0.447 ns | `scripts/clock_tree.py` on R13 and R14 |
| tile part, spread; top part to the tile pins, match | 3.1 ns, 0.3 ns; 1.7 ns, 0.1 ns | 1.934 ns, 0.325 ns (a miss); 0.993 ns, 0.004 ns | same |
| SRAM capture register clocked no earlier than its SRAM | >= 0 | +0.031 ns, 0 of 768 registers earlier | same |
| plain channel | < 25 um | 20.16 um, no cells | R14, `scripts/layout_targets.py` |
| static IR drop, top / tile (shares of 2%) | 0.6% / 1.0% | top 0.152% at 8.6 mW of its own cells; tile 0.094% at 65.2 mW | R14, R13 |
| decap | >= 4% of free rows | tile 5.00%, top 5.12% | R13, R14 |
| spare cells | >= 1%, every cell within 150 um | tile 1.38%, 120.6 um; top 1.55%, 129.8 um to the nearest spare cell, 152.7 um to the nearest group centre (a miss) | R13, R14 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair closer | `flow/top/check_tm2_spacing.py` on R14 |
| antennas | none | tile: 0 (sign-off and the stricter deck); top: 8 nets in sign-off, 60 markers in the stricter deck | R13, R14 |
| DRC, LVS on the filled, merged GDS | clean | tile: LVS pass, DRC 1 rule (TopMetal2 density); top: DRC 169 markers in 5 rules, LVS 115 shorts and the tile's interior not compared | R13, R14 |
| MBIST on both ports of all twelve macros | pass | pass on the final netlists of R13 and R14 | `scripts/mbist_netlist.py` |
| line and branch coverage | 90% | 99.1% lines, 96.1% branches | R14, CI |
| mutants (all / control) | 85% / 70% | 86.7% / 90% | R14, CI |

Run names refer to `runs/runs.rst`, and records are in `runs/`. R13 and R14
were built by `make` at commit "Top fix stage routes the repaired and the
antenna nets in one pass" on the frozen RTL, with one exception: the top's
final stage stopped at its spare-cell report (152.7 um against 150 um), so
R14's GDS was streamed from that final database with `make -o`. Their
figures are in `runs/signoff.csv`. Record: `runs/2026-12-25-frozen-rebuild.rst`.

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
- the tile (R13): routed, filled, merged GDS, hand-off views (LEF, Liberty at
  slow, typical and fast, each written in a session of its own, SPICE
  netlist), whole sign-off run with every check passing but TopMetal2 density
  and electrical;
- the top (R14): floorplan, scan chains (3 `clk` chains and one `tck` chain),
  clock tree balanced to the tile views, global route with no overflow in
  62 s, detailed route, fix stage, fill, GDS merge and a whole sign-off run,
  whose passing checks include bench, coverage, mutants, gate simulation,
  equivalence, RTL match, crossings, placement, grid, power, IR drop,
  parasitics, corners and constraints, with the top's row in
  `runs/signoff.csv`;
- own checks on the final layouts: scan shift through all 20 chains, scan
  capture, the four-state simulation, MBIST on the final netlists, layout
  targets, TopMetal2 spacing, the stricter antenna deck on the tile, clock
  insertion and skew over both levels and the SRAM capture rule;
- metal density: every 800 um window of the merged top meets 25% on every
  layer;
- CI: model tests, `signoff run --only lock,design,bench,mutants,coverage` on
  the top, the tile flow to global placement with its floorplan check, and
  `signoff run --early` on both levels.

Open (each is in `signoff/pending` with its figure):
- the top's detailed routing: 411 router markers at the die's centre after
  twelve passes, on the roots of gated clocks, raised to 1,793 by the fix
  stage's single pass; from them 294 shorts, 169 DRC markers and 115 LVS
  shorts;
- the top's timing: setup -0.210 ns in the weight unit (-0.353 ns flat),
  flat hold -0.001 ns, capacitance on 3 west-edge output buffers, 2 clock
  pins at 254.6 ps of slew at the typical corner, 8 antenna nets left by the
  fix stage;
- the tile's own clock spread, 0.325 ns against 0.3 ns, since its tree leads
  its macros by 0.14 ns;
- the tile's write-enable slew on one macro (0.708 ns against 0.595 ns); a
  repair stage after detailed routing was tried on a copy of R13 and cleared
  it, and it lands with the next build of both levels, since it moves the
  tile's views;
- the spare-cell reach at the top (152.7 um to the nearest group centre), on
  which two of the project's scripts disagree;
- the tile's TopMetal2 density, and the top's LVS inside the tile, which the
  command can't compare (see `signoff/pending`).

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, lock, design, bench, mutants and coverage of the top, the tile flow through global placement and its floorplan check, early sign-off of both levels |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds`, `make tile-views`, `make tile-signoff`, `make tile-spice` | the tile's back end, views, sign-off, and its SPICE netlist for the top's LVS (from the tile's sign-off output) |
| `make top-route`, `make top-fix`, `make top-gds`, `make top-signoff` | the top's detailed route, fix stage on the routed database, fill and GDS merge, and sign-off |
| `make signoff` | every level to GDS, `signoff run` at each, then the own checks |
| `make own-checks` | the project's own checks (`scripts/`) |
| `make cases` | regenerate `tests/cases/` from the model |

`make signoff` rebuilds the tile and the top to GDS, runs the sign-off command
at each level and then the own checks. It stops today at the top's final
stage, whose spare-cell report misses its limit by 2.7 um (see R14).

The tools needed are the sign-off command `signoff` (installed on the build
machine; only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit
in `$PDK_ROOT`. Build results go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/tile`, `rtl/top` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `model/`, `tests/` | reference model, case generator, model tests and cases |
| `constraints/` | SDC of each level, by mode |
| `flow/` | OpenROAD and Yosys stages of each level, and the floorplan check |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review |
| `runs/` | runs table, run records and pictures |
