SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 4
export THREADS

-include model/cases.mk
-include flow/tile.mk
-include flow/top.mk
-include scripts/checks.mk
-include flow/handoff.mk
-include tb/unit.mk
-include tb/decoder_hold.mk
-include tb/tile_steps.mk
-include tb/mbist_drop.mk

.PHONY: help test ci-signoff ci-flow early signoff

help:
	@echo "make test      CI: lock, design, bench, unit bench, decoder hold, MBIST drop and tile steps benches, tile flow to global placement, early checks"
	@echo "make signoff   every level from RTL to GDS, then the sign-off command at each level"

test: model-test unit-collect decoder-hold mbist-drop tile-steps ci-signoff ci-flow early

ci-signoff:
	signoff run signoff/tvd_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/top_function
	signoff run signoff/tvd_tile.toml --only lock,design --out $(BUILD)/ci/tile_function

ci-flow: tile-place-global
	python3 flow/check_floorplan.py --db $(BUILD)/tvd_tile/3_1_gpl.odb --config flow/tile/config.tcl

early: tile-place-global top-synth
	signoff run signoff/tvd_tile.toml --early $(BUILD)/tvd_tile/3_1_gpl.odb --out $(BUILD)/ci/tile_early
	signoff run signoff/tvd_top.toml --early $(BUILD)/tvd_top/1_synth.v --out $(BUILD)/ci/top_early

# every level from a clean checkout to GDS, the sign-off command on each, then the own checks
signoff: tile-signoff top-signoff
	$(MAKE) own-checks

# The release bars at each level, in runs of their own after the recorded whole runs, whose figures in
# runs/signoff.csv they compare (the command refuses --record and --release in one run). The two
# levels' runs are independent, so make -j2 release runs them side by side.
.PHONY: release release-tile release-top
release: release-tile release-top

release-tile:
	signoff run signoff/tvd_tile.toml --release --out $(BUILD)/release/tvd_tile -j 4

release-top:
	signoff run signoff/tvd_top.toml --release --out $(BUILD)/release/tvd_top -j 11
