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

![routed tile](runs/tvd_tile_routed.png)

The picture is the routed tile (south macros `u_mem_u` and `u_mem_p`
in MX, `u_mem_f` at the north-west corner, ports on the north and east inner
edges).

**Not signed off.** No level has given SIGNOFF PASS yet. The tile has a routed
database and a GDS; the top has a placed database and a first clock tree, and
its detailed routing has not converged.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 9.708 ns | tile routed: setup WNS +0.721 ns; top placed: +0.04 ns | tile sign-off run (R9), top placement (R6) |
| hold, fast corner | >= 0 | tile routed: +0.035 ns; top placed: +0.13 ns | R9, R6 |
| cycles a group, sustained workload | <= 9,300 | 9,274 | bench `+test=workload` (`FIGURE group_cycles`) |
| tile utilization | 52% | 52.6% | R9 |
| cells, tile / top (locked sizes 34,000 / 28,000) | 17,000 / 14,000 estimated | 15,365 / 21,567 synthesized with scan (tile 23,123 placed) | R8, R6 |
| clock insertion, skew over both levels | 5.1 ns, 0.7 ns | not measured on a final layout | `scripts/clock_tree.py` (open) |
| tile clock latency, skew (tile alone) | 3.1 ns, 0.3 ns | 1.79 ns, 0.22 ns (flow's report: 2.09 ns derated, 0.23 ns spread) | R9 |
| plain channel | < 25 um | 20.16 um, no cells | top floorplan |
| static IR drop, top / tile | 0.6% / 1.0% | top not measured; tile 0.088% at 65.1 mW | R9 |
| decap, tile | >= 4% of free rows | 5.0% | tile route stage |
| spare cells, tile | >= 1%, every cell within 150 um | 1.41%, 141 um | tile placement stage |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest wide pair 17.8 um | `flow/top/check_tm2_spacing.py` |
| DRC, LVS on the filled, merged GDS | clean | tile: LVS pass, DRC 1 (TopMetal2 density, see below); top: no GDS | R9 |
| MBIST on both ports of all twelve macros | pass | passes in RTL simulation (`+test=mbist`); netlist run open | bench |
| line and branch coverage | 90% | 100% lines, 98.3% branches | R8 |
| mutants (all / control) | 85% / 70% | top: 86.7% / 90%; tile: 93.3% / 90% | CI run recorded in runs/2026-12-25-mutants.rst, R8 |

Run names refer to `runs/runs.rst`. R9 is the third whole `signoff run` of
the tile (verdict SIGNOFF OPEN), on the RTL of commit "Spine 280 um for the
five-stage weight unit" and the tile flow committed with this README; R6 is the top's placement after
the weight-unit stage split, on the same RTL.

## What is closed and what is open

Closed:
- specification, interface and review table (`doc/`), bit-exact reference
  model (`model/`) and its tests, including the full-frame seam test;
- RTL of both levels, and the self-checking testbench (12 runs, all pass, 9,274
  cycles a group);
- both levels placed at 9.708 ns within the -0.49 ns window (tile +0.139 ns,
  top +0.04 ns);
- the tile routed and filled, SIGNOFF OPEN: every sign-off check passes but
  the TopMetal2 density rule and the figure record, both pending (R9), and its
  hand-off views
  (LEF, Liberty at slow, typical and fast);
- CI: the model tests, `signoff run --only lock,design,bench,mutants` on the
  top, the tile flow through global placement with `flow/check_floorplan.py`,
  and `signoff run --early` on both levels.

Open (each in `signoff/pending` once a whole run lists it):
- the tile's TopMetal2 density (0% against the deck's 25%): the tile has no
  TopMetal2 because the top's supply straps run over it, so the layer can
  only be filled and judged with the top; and the tile's row in
  `runs/signoff.csv`, written once its figures settle;
- the top: detailed routing, GDS merge with the tiles, sign-off;
- the project's own checks on final layouts: clock insertion and skew over
  both levels, flat timing, scan shift on the final netlists, MBIST on the
  final netlists, layout targets;
- RTL freeze is not declared.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, lock, design, bench and mutants of the top, the tile flow through global placement and its floorplan check, early sign-off of both levels |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds`, `make tile-views`, `make tile-signoff` | the tile's back end, views and sign-off |
| `make signoff` | every level to GDS, `signoff run` at each, then the own checks |
| `make own-checks` | the project's own checks (`scripts/`) |
| `make cases` | regenerate `tests/cases/` from the model |

`make signoff` rebuilds the tile and the top to GDS, runs the sign-off command
at each level and then the own checks. It has not yet run to its end, because
the top's detailed routing has not converged.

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
