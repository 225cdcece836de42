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

The picture is the routed top of run R12: the four tiles in their mirrored
orientations under the TopMetal2 supply straps, the spine of top logic across
the middle with the stream and TAP ports on the west edge, and the 20 um
channel between the tiles. The routed tile alone is in
`runs/tvd_tile_routed.png`.

**Not signed off.** No level has given SIGNOFF PASS. The tile's whole run
(R10) passes every check but the TopMetal2 density rule, which is pending
because the locked limits ask it of a partition that carries no TopMetal2.
The top has been taken through routing, the fix stage, fill, GDS and a whole
`signoff run` once (R12), on a database that the previous top flow routed
(see "Provenance of the top's figures" below); that run fails on the items
listed in `signoff/pending`.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 9.708 ns | tile: setup WNS +0.721 ns; top: +0.130 ns in sign-off (tile by its Liberty view), -0.053 ns flat | R10, R12 |
| hold, fast corner | >= 0 | tile: +0.035 ns; top: +0.070 ns in sign-off, +0.011 ns flat | R10, R12 |
| scan shift at 25 MHz, slow corner | 40 ns | top: -0.158 ns, `rst_n` to 32 reset pins (recovery) | R12 |
| cycles a group, sustained workload | <= 9,300 | 9,274 | bench `+test=workload` (`FIGURE group_cycles`) |
| tile utilization | 52% | 52.6% | R10, `scripts/layout_targets.py` |
| cells, tile / top (locked sizes 34,000 / 28,000) | 17,000 / 14,000 estimated | synthesized 15,365 / 18,978; placed in the final layouts 23,123 / 29,936 | R10, R12 |
| clock insertion, skew over both levels (late derate) | 5.1 ns, 0.7 ns | 3.180 ns, 0.567 ns | `scripts/clock_tree.py` on R10 and R12 |
| tile part, spread; top part to the tile pins, match | 3.1 ns, 0.3 ns; 1.7 ns, 0.1 ns | 1.902 ns, 0.220 ns; 1.020 ns, 0.006 ns | same |
| SRAM capture register clocked no earlier than its SRAM | >= 0 | -0.031 ns, 24 of 768 registers earlier | same |
| plain channel | < 25 um | 20.16 um, no cells | R12, `scripts/layout_targets.py` |
| static IR drop, top / tile (shares of 2%) | 0.6% / 1.0% | top 0.09% at 8.5 mW of its own cells; tile 0.088% at 65.1 mW | R12, R10 |
| decap | >= 4% of free rows | tile 5.00%, top 5.12% | R10, R12 |
| spare cells | >= 1%, every cell within 150 um | tile 1.45%, 126 um; top 1.56%, 130 um | R10, R12 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest wide pair 17.8 um | `flow/top/check_tm2_spacing.py` on R12 |
| antennas | none | tile: 0 (sign-off and the stricter deck); top: 0 in sign-off, 2 gates at a ratio of 203.5 in the stricter deck | R10, R12 |
| DRC, LVS on the filled, merged GDS | clean | tile: LVS pass, DRC 1 rule (TopMetal2 density); top: DRC 45 markers in 5 rules, LVS 5 shorts and the tile's interior not compared | R10, R12 |
| MBIST on both ports of all twelve macros | pass | pass on the final netlists of R10 and R12 | `scripts/mbist_netlist.py` |
| line and branch coverage | 90% | 99.1% lines, 96.1% branches | CI (`signoff run --only ...,coverage`) |
| mutants (all / control) | 85% / 70% | 86.7% / 90% | CI |

Run names refer to `runs/runs.rst`. R10 is the tile's whole `signoff run`
with `--record` on the RTL of commit "Documents updated to the implementation"
and the tile flow of commit "Tile sign-off R9 after the full rebuild"; its
figures are those of R9 and are in `runs/signoff.csv`. R12 is the top's whole
run, described below. The coverage figures were measured one commit before
the freeze; at the freeze commit coverage and mutants passed again with the
same uncovered points and the same catches.

### Provenance of the top's figures

The top flow of this commit (eight threads, padded placement, the R9 tile
views) was routed as R11 and stopped in its eleventh detailed-routing pass with
221 markers, so it left no database. R12 is the database that the previous top
flow had routed (four threads, no padding, the tile views of R8, whose
abstract is the same shape for shape as R9's), taken on through the fix stage
(two rounds of eight passes, since cut to one round), the final stage and the
GDS merge with the R9 tile GDS, and judged by a
whole `signoff run` on the RTL before the freeze. `make` from this commit
places and routes the top again, so R12's figures stand for the top only until
that run. Record: `runs/2026-12-25-top-route.rst`.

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
  tests, RTL of both levels, self-checking testbench (12 runs);
- the tile: routed, filled, merged GDS, hand-off views (LEF, Liberty at slow,
  typical and fast, each written in a session of its own, SPICE netlist), whole
  sign-off run with every check passing but TopMetal2 density;
- the top: floorplan, scan chains (3 `clk` chains of 1,504 flops and one
  `tck` chain of 92 flops), clock tree balanced to the tile views, global
  route with no overflow, fix stage, fill, GDS merge and one whole sign-off run
  (R12), whose passing checks include bench, coverage, mutants, equivalence,
  RTL match, placement, grid, power, IR drop, antennas, parasitics, corners,
  constraints and exceptions;
- own checks on the final layouts: scan shift through all 20 chains, layout
  targets, TopMetal2 spacing, the stricter antenna deck on the tile, clock
  insertion and skew over both levels;
- CI: model tests, `signoff run --only lock,design,bench,mutants,coverage` on
  the top, the tile flow to global placement with its floorplan check, and
  `signoff run --early` on both levels.

Open (each is in `signoff/pending` with its figure):
- the top's detailed routing: the flow of this commit did not converge in
  time (R11), and R12 keeps 10 shorts and 4 spacing markers in the spine's
  middle;
- R12's timing: recovery -0.153 ns in shift from `rst_n`, flat setup
  -0.053 ns (the sign-off command times the tile by its view and reads
  +0.130 ns), electrical limits (slew, capacitance and fanout on 38 pins),
  one clock pin at 210 ps of slew at the typical corner;
- two gates at the top at an antenna ratio of 203.5 against 200 in the
  stricter antenna deck;
- the top's crossing entries, written for the frozen RTL and not yet judged;
  gate simulation of the final netlists from every start, which failed on R12
  and passed on a synthesis of the frozen RTL;
- the top's DRC: the router's spacing markers (6), TopMetal1 fill against
  TopMetal1 at the tiles' north and south edges (32), and Metal2 and Metal3
  density in 800 um windows at the die's centre (7);
- the SRAM capture registers' clock, 0.031 ns early on 24 of 768 registers
  (the tile's tree now leads its macros by 0.14 ns in place of 0.06 ns, not
  yet built);
- the tile's TopMetal2 density, and the top's LVS inside the tile, which the
  command can't compare (see `signoff/pending`);
- the top's row in `runs/signoff.csv`, which waits for the rebuilt top.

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
at each level and then the own checks. It has not yet run to its end, because
the top's detailed routing has not converged with this commit's flow.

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
