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
-include eco/eco.mk
-include flow/eco.mk

.PHONY: help test ci-signoff ci-eco ci-flow early signoff

help:
	@echo "make test      CI: lock, design, bench, unit bench, tile flow to global placement, early checks"
	@echo "make signoff   every level from RTL to GDS, then the sign-off command at each level"

test: model-test unit-collect ci-signoff ci-eco ci-flow early

ci-signoff:
	signoff run signoff/tvd_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/top_function
	signoff run signoff/tvd_tile.toml --only lock,design --out $(BUILD)/ci/tile_function

# release 1.1's patched sources, their model test and the function checks of the ECO's configuration
ci-eco: eco-model-test
	signoff run signoff/tvd_top_eco.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/eco_function

ci-flow: tile-place-global
	python3 flow/check_floorplan.py --db $(BUILD)/tvd_tile/3_1_gpl.odb --config flow/tile/config.tcl

early: tile-place-global top-synth
	signoff run signoff/tvd_tile.toml --early $(BUILD)/tvd_tile/3_1_gpl.odb --out $(BUILD)/ci/tile_early
	signoff run signoff/tvd_top.toml --early $(BUILD)/tvd_top/1_synth.v --out $(BUILD)/ci/top_early

# every level from a clean checkout to GDS, release 1.1's layout ECO, the sign-off command on each, then the
# own checks on release 1.0.1's top and on the ECO
signoff: tile-signoff top-signoff eco-signoff
	$(MAKE) own-checks
	$(MAKE) own-checks-eco

# The release bars at each level, in runs of their own after the recorded whole runs, whose figures in
# runs/signoff.csv they compare (the command refuses --record and --release in one run). The three
# configurations' runs are independent, so make -j3 release runs them side by side.
.PHONY: release release-tile release-top release-eco
release: release-tile release-top release-eco

release-tile:
	signoff run signoff/tvd_tile.toml --release --out $(BUILD)/release/tvd_tile -j 4

release-top:
	signoff run signoff/tvd_top.toml --release --out $(BUILD)/release/tvd_top -j 11

release-eco:
	signoff run signoff/tvd_top_eco.toml --release --out $(BUILD)/release/tvd_top_eco -j 11
