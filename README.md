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

**Not signed off.** The tile gives SIGNOFF PASS: R21, built by `make -k
signoff` from an empty build folder at commit "Far clock sinks within two
reaches of their driver keep their wire", passed a whole run with `--record`
and a run with `--release`. The top's last whole run is R18's, on the R15
tile under the limits before RTL freeze (SIGNOFF OPEN on one clock pin's
slew and on the tool's comparison inside the tile). Under the present
configuration, which counts each tile copy with its own run, R18's power,
IR drop and LVS checks pass with R15 as the tile (309.6 mW, 1.197% against
1.3%). The top's rebuild on R21 with the new clock tree (R22) routed with one
marker, but its first repair pass routed slowly: about 20 router passes from
3,962 markers down to 15 in its first round, against 7 passes in R18, with the
markers at the die's centre where the new tile-pin buffers stand. It was in
that pass's second round at landing, so it is not judged here.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 9.708 ns | tile: setup WNS +0.747 ns; top: +0.161 ns in sign-off (tile by its Liberty view), +0.060 ns flat | R21; R18 on R15 |
| hold, fast corner | >= 0 | tile: +0.073 ns; top: +0.118 ns in sign-off, +0.017 ns flat | R21; R18 on R15 |
| scan shift at 25 MHz, slow corner | 40 ns | tile: +4.423 ns; top: +0.643 ns in sign-off's shift mode, flat +0.460 ns | R21; R18 on R15 |
| cycles a group, sustained workload | <= 9,300 | 9,274 | bench `+test=workload` (`FIGURE group_cycles`) |
| tile utilization | 52% | 52.7% | R21 sign-off |
| outline (goal) | tile 2,480,000 um2, top 12,250,000 um2 | tile 2,457,311 um2; top 11,983,782 um2 (3,461.76 um square) | R21; R18 |
| cells, tile / top (locked sizes 34,000 / 28,000) | 17,000 / 14,000 estimated | synthesized 15,377 / 19,293; placed in the final layouts 23,266 / 31,442 | R21; R18 |
| clock insertion, skew over both levels (late derate) | 5.1 ns, 0.7 ns | 3.399 ns, 0.573 ns | `scripts/clock_tree.py`, R21 under R18 |
| tile part, spread; top part to the tile pins, match | 3.1 ns, 0.3 ns; 1.7 ns, 0.1 ns | 1.909 ns, 0.259 ns; 1.071 ns, 0.021 ns | same |
| SRAM capture register clocked no earlier than its SRAM | >= 0 | +0.041 ns, 0 of 768 registers earlier | same |
| clock slew, every clock pin, every corner and mode | 150 ps | tile R21: no pin over but its clock input buffer, which R18's trunk end drives (232 ps at slow); top R18: 138 pins over at slow, 18 at typical, 2 at fast (304.8 ps); in sign-off (typical, register pins) tile 86.6 ps, top 172.6 ps | `scripts/clock_slew.py` on R21 under R18; R21, R18 |
| plain channel | < 25 um | 20.16 um, no cells | R18, `scripts/layout_targets.py` |
| static IR drop at the workload's power, top / tile | 1.3% / 0.3% | top 1.197% with the four tiles' current (309.6 mW); tile 0.109% (75.5 mW); sum 1.306% against 1.6% | R18 on R15; R21 |
| decap | >= 4% of free rows | tile 5.00%, top 5.29% | R15, R18 |
| spare cells | >= 1%, every cell within 150 um | tile 1.38%, 120.6 um; top 2.40%, 114.6 um to the nearest spare cell, 132.7 um to the nearest group centre | R15, R18 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no pair closer | `flow/top/check_tm2_spacing.py` on R18 |
| antennas | none | 0 at both levels, in sign-off and in the stricter deck | R21; R18 |
| DRC, LVS on the filled, merged GDS | clean | tile: DRC 0 with the kit's extra rules, LVS pass; top: DRC 0, also with the extra rules (862 rules), LVS pass with the tile trusted through its run | R21; R18 on R15 |
| MBIST on both ports of all twelve macros | pass | pass on the final netlists of R15 and R18 | `scripts/mbist_netlist.py` |
| line and branch coverage | 90% | 99.1% lines, 96.1% branches | R18, CI |
| mutants (all / control) | 85% / 70% | 86.7% / 90% | R18, CI |

Run names refer to `runs/runs.rst`, and records are in `runs/`, this
session's in `runs/2026-12-26-closure.rst`. The tile's figures are in
`runs/signoff.csv` (R21); the top's row there is R18's.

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
- the tile (R21): routed, repaired on its extracted routes, filled, merged
  GDS, views (LEF, Liberty at slow, typical and fast, each written in a
  session of its own, SPICE netlist), SIGNOFF PASS in a whole run with
  `--record` and in a `--release` run, both with the top's power window;
- own checks of the tile alone on R21: scan shift through its four chains,
  the four-state simulation, the stricter antenna deck; and over both levels
  with R18's top: clock insertion, skew, the tile's spread and the SRAM
  capture rule;
- the top's measurements under the present configuration on R18 with R15:
  power with the tiles (309.6 mW), IR drop with the tiles' current (1.197%),
  LVS with the tile trusted through its run, DRC with the kit's extra rules
  (0 markers);
- `make signoff` builds the tile's views, layout and sign-off report before
  the top's stages that read them;
- `make handoff` and its checks, developed on R18 with R15: the timing
  models agree with flat timing within 23 ps at every corner
  (`scripts/timing_model_check.py`), the resolved SDCs read in plain
  OpenSTA, the LEF reads back with every pin and tap;
- CI: model tests, the unit testbench, `signoff run --only
  lock,design,bench,mutants,coverage` on the top, the tile flow to global
  placement with its floorplan check, and `signoff run --early` on both
  levels.

Open:
- the top on R21 (R22): its clock tree now keeps every clock pin under
  0.14 ns of estimated slew at the slow corner (0.363 ns in R18), and its
  detailed route ended with one marker, but its first repair pass was still
  routing at landing (record `runs/2026-12-26-closure.rst`). Until it is
  judged, the top's last whole run is R18's, with one clock pin at 172.6 ps
  at the typical corner and 138 pins over 150 ps at the slow corner in
  `scripts/clock_slew.py`;
- the own checks that need the top's final layout (scan shift of the top's
  chains, scan capture, MBIST on the final netlists, flat timing, the slew
  check, layout targets, TopMetal2 spacing, the stricter antenna deck at the
  top) were last run on R18 with R15, and `make handoff` and the release run
  of the top wait for R22;
- the tile's spread row in `signoff/pending` stays until the clock-tree
  check passes on the final layouts of both levels.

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
