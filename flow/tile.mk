TILE_BUILD ?= $(or $(BUILD),build)/tvd_tile
TILE_CONFIG ?= flow/tile/config.tcl
TILE_ENV := LEVEL_CONFIG=$(TILE_CONFIG) BUILD_DIR=$(TILE_BUILD) TMPDIR=/tmp
TILE_STAGE := tclsh flow/lib/stage.tcl $(TILE_BUILD)
TILE_STAMP := tclsh flow/lib/stamp.tcl
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_KIT_VARS := KIT_DIR TECH_LEF CELL_LEF CELL_LIB SRAM_LIB_SUFFIX MACROS DESIGN THREADS

.PHONY: tile-synth tile-floorplan tile-place-global tile-place tile-inputs

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place-global: $(TILE_BUILD)/3_1_gpl.odb
tile-place: $(TILE_BUILD)/3_2_place.odb

# Each stage reruns when the digest of its settings and input files changes, never on a date alone.
$(TILE_STAMPS)/1_synth: tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) RTL_* CLOCK_PERIOD SYNTH_* DONT_USE* TIE_* BUFFER_CELL" \
	    -files "flow/lib/synth.tcl" -filevars RTL_FILES

$(TILE_BUILD)/1_synth.v: $(TILE_STAMPS)/1_synth
	@$(TILE_ENV) $(TILE_STAGE) 1_synth yosys -c flow/lib/synth.tcl

$(TILE_STAMPS)/2_floorplan: $(TILE_BUILD)/1_synth.v tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) FP_* PDN_* SCAN_ENABLE SCAN_TWIN SITE* ROW_HEIGHT MFG_GRID TIE_*" \
	    -files "flow/tile/floorplan.py flow/tile/pdn.tcl flow/lib/level.py flow/lib/pins.py flow/lib/scan.py \
	    flow/lib/open.tcl $(TILE_BUILD)/1_synth.v"

$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMPS)/2_floorplan
	@$(TILE_ENV) $(TILE_STAGE) 2_1_floorplan openroad -python -exit flow/tile/floorplan.py
	@$(TILE_ENV) $(TILE_STAGE) 2_2_pdn openroad -exit -no_init flow/tile/pdn.tcl

$(TILE_STAMPS)/3_1_gpl: $(TILE_BUILD)/2_floorplan.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) CORNERS CLOCK_* SDC* KIT_RC DONT_USE FP_ROUTING_LAYERS \
	    ROW_HEIGHT SCAN_* PLACE_DENSITY PLACE_*_DRIVEN" \
	    -files "flow/tile/place_global.py flow/lib/level.py flow/lib/scan.py flow/lib/open.tcl \
	    $(TILE_BUILD)/2_floorplan.odb" -filevars SDC

$(TILE_BUILD)/3_1_gpl.odb: $(TILE_STAMPS)/3_1_gpl
	@$(TILE_ENV) $(TILE_STAGE) 3_1_gpl openroad -python -exit flow/tile/place_global.py

$(TILE_STAMPS)/3_2_place: $(TILE_BUILD)/3_1_gpl.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) CORNERS CLOCK_* SDC* KIT_RC DONT_USE FP_ROUTING_LAYERS PLACE_*" \
	    -files "flow/tile/place.tcl flow/lib/open.tcl $(TILE_BUILD)/3_1_gpl.odb" -filevars SDC

$(TILE_BUILD)/3_2_place.odb: $(TILE_STAMPS)/3_2_place
	@$(TILE_ENV) $(TILE_STAGE) 3_2_place openroad -exit -no_init flow/tile/place.tcl

TILE_VIEWS := $(TILE_BUILD)/views
TILE_SIGNOFF := $(TILE_BUILD)/signoff
TILE_VALUE := tclsh flow/lib/value.tcl $(TILE_CONFIG)
TILE_TIMED := CORNERS CLOCK_* SDC* KIT_RC DONT_USE FP_ROUTING_LAYERS PLACE_* CTS_* SPARE_CLOCK_PIN

.PHONY: tile-spares tile-cts tile-grt tile-route tile-fix tile-final tile-gds tile-views tile-signoff

tile-spares: $(TILE_BUILD)/3_3_spares.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-grt: $(TILE_BUILD)/5_1_grt.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-fix: $(TILE_BUILD)/5_3_fix.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds
tile-views: $(TILE_VIEWS)/tvd_tile.lef $(TILE_VIEWS)/tvd_tile_slow.lib $(TILE_VIEWS)/tvd_tile_typ.lib \
    $(TILE_VIEWS)/tvd_tile_fast.lib

$(TILE_STAMPS)/3_3_spares: $(TILE_BUILD)/3_2_place.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) SPARE_* TIE_*" \
	    -files "flow/tile/spares.py flow/lib/level.py flow/lib/open.tcl $(TILE_BUILD)/3_2_place.odb"

$(TILE_BUILD)/3_3_spares.odb: $(TILE_STAMPS)/3_3_spares
	@$(TILE_ENV) $(TILE_STAGE) 3_3_spares openroad -python -exit flow/tile/spares.py

$(TILE_STAMPS)/4_cts: $(TILE_BUILD)/3_3_spares.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) $(TILE_TIMED)" \
	    -files "flow/tile/cts.tcl flow/tile/cts_shift.tcl flow/lib/clock.tcl flow/lib/open.tcl \
	    $(TILE_BUILD)/3_3_spares.odb" -filevars SDC

$(TILE_BUILD)/4_cts.odb: $(TILE_STAMPS)/4_cts
	@$(TILE_ENV) $(TILE_STAGE) 4_1_cts openroad -exit -no_init flow/tile/cts.tcl
	@$(TILE_ENV) $(TILE_STAGE) 4_2_shift openroad -exit -no_init flow/tile/cts_shift.tcl

$(TILE_STAMPS)/5_1_grt: $(TILE_BUILD)/4_cts.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) $(TILE_TIMED) GRT_* DECAP_*" \
	    -files "flow/tile/global_route.tcl flow/lib/open.tcl $(TILE_BUILD)/4_cts.odb" -filevars SDC

$(TILE_BUILD)/5_1_grt.odb: $(TILE_STAMPS)/5_1_grt
	@$(TILE_ENV) $(TILE_STAGE) 5_1_grt openroad -exit -no_init flow/tile/global_route.tcl

$(TILE_STAMPS)/5_route: $(TILE_BUILD)/5_1_grt.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) $(TILE_TIMED) GRT_ANTENNA_* DRT_*" \
	    -files "flow/tile/detail_route.tcl flow/lib/open.tcl $(TILE_BUILD)/5_1_grt.odb" -filevars SDC

$(TILE_BUILD)/5_route.odb: $(TILE_STAMPS)/5_route
	@$(TILE_ENV) $(TILE_STAGE) 5_2_route openroad -exit -no_init flow/tile/detail_route.tcl

# slew, capacitance and hold repaired on the extracted routes, then the touched nets and clock trunks routed again
$(TILE_STAMPS)/5_3_fix: $(TILE_BUILD)/5_route.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) $(TILE_TIMED) GRT_ANTENNA_* DRT_* RCX_* ECO_*" \
	    -files "flow/tile/route_extract.tcl flow/tile/route_fix.tcl flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/open.tcl \
	    $(TILE_BUILD)/5_route.odb" -filevars SDC

$(TILE_BUILD)/5_3_fix.odb: $(TILE_STAMPS)/5_3_fix
	@$(TILE_ENV) $(TILE_STAGE) 5_3_extract openroad -exit -no_init flow/tile/route_extract.tcl
	@$(TILE_ENV) $(TILE_STAGE) 5_3_fix openroad -exit -no_init flow/tile/route_fix.tcl

$(TILE_STAMPS)/6_final: $(TILE_BUILD)/5_3_fix.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) $(TILE_TIMED) FILL_* RCX_* FINAL_*" \
	    -files "flow/tile/final.tcl flow/lib/clock.tcl flow/lib/open.tcl $(TILE_BUILD)/5_3_fix.odb" -filevars SDC

$(TILE_BUILD)/6_final.odb: $(TILE_STAMPS)/6_final
	@$(TILE_ENV) $(TILE_STAGE) 6_final openroad -exit -no_init flow/tile/final.tcl

# stream-out, with the kit's cell and macro layouts merged in and metal fill in the top cell
$(TILE_STAMPS)/6_final_gds: $(TILE_BUILD)/6_final.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) CELL_GDS KLAYOUT_* GDS_* METAL_FILL*" \
	    -files "flow/tile/gds.py $(TILE_BUILD)/6_final.def"

$(TILE_BUILD)/6_final.gds: $(TILE_STAMPS)/6_final_gds
	@$(TILE_ENV) $(TILE_STAGE) 7_gds klayout -zz -r flow/tile/gds.py \
	    -rd design=$(shell $(TILE_VALUE) 'set DESIGN') \
	    -rd def_file=$(TILE_BUILD)/6_final.def -rd out_file=$@ \
	    -rd tech_file=$(shell $(TILE_VALUE) 'set KLAYOUT_TECH') -rd map_file=$(shell $(TILE_VALUE) 'set KLAYOUT_MAP') \
	    -rd lef_files="$(shell $(TILE_VALUE) 'concat $$TECH_LEF $$CELL_LEF [lmap macro $$MACROS {macro_lef $$macro}]')" \
	    -rd gds_files="$(shell $(TILE_VALUE) 'concat $$CELL_GDS [lmap macro $$MACROS {macro_gds $$macro}]')" \
	    -rd allow_empty='$(shell $(TILE_VALUE) 'set GDS_ALLOW_EMPTY')' \
	    -rd fill="$(shell $(TILE_VALUE) 'set METAL_FILL')"

# hand-off views from the final database, one corner per session
$(TILE_STAMPS)/views: $(TILE_BUILD)/6_final.odb tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "$(TILE_KIT_VARS) SDC*" \
	    -files "flow/tile/views.tcl $(TILE_BUILD)/6_final.odb" -filevars SDC

$(TILE_VIEWS)/tvd_tile_slow.lib $(TILE_VIEWS)/tvd_tile_typ.lib $(TILE_VIEWS)/tvd_tile_fast.lib: \
    $(TILE_VIEWS)/tvd_tile_%.lib: $(TILE_STAMPS)/views
	@VIEW_CORNER=$* $(TILE_ENV) $(TILE_STAGE) 8_views_$* openroad -exit -no_init flow/tile/views.tcl

$(TILE_VIEWS)/tvd_tile.lef: $(TILE_VIEWS)/tvd_tile_typ.lib

# Whole sign-off of the tile. Its report is a file target, since the top's run reads it, and it is made
# again when the layout, netlist, configuration or sources change. tile-signoff fails unless it passed.
TILE_SIGNOFF_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f)) constraints/tvd_tile.sdc \
    signoff/tvd_tile.toml signoff/tvd_tile.limits.toml signoff/pending designs/tvd_tile.json

$(TILE_STAMPS)/signoff: $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/1_synth.v tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "DESIGN" \
	    -files "$(TILE_SIGNOFF_SOURCES) $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/1_synth.v"

$(TILE_SIGNOFF)/report.json: $(TILE_STAMPS)/signoff
	signoff run signoff/tvd_tile.toml --record --out $(TILE_SIGNOFF) -j $(shell $(TILE_VALUE) 'set THREADS'); test -s $@
	python3 flow/handoff/run_name.py write --name '$(TILE_RUN_NAME)' --report $@ --out $(TILE_BUILD)/signoff_run.tsv

tile-signoff: $(TILE_SIGNOFF)/report.json
	@python3 -c 'import json, sys; verdict = json.load(open("$<"))["verdict"]; print("tvd_tile:", verdict); \
	    sys.exit(verdict != "PASS")'

# SPICE netlist of the tile for the top's LVS: the sign-off's netlist gives the supplies,
# and the flow's netlist the cells that have no signal pins
.PHONY: tile-spice

tile-spice: $(TILE_VIEWS)/tvd_tile.spice

$(TILE_STAMPS)/spice: $(TILE_BUILD)/6_final.v $(TILE_SIGNOFF)/layout/final.pg.v tile-inputs
	@$(TILE_STAMP) $@ $(TILE_CONFIG) -vars "KIT_DIR MACROS" \
	    -files "flow/tile/spice.py $(TILE_BUILD)/6_final.v $(TILE_SIGNOFF)/layout/final.pg.v"

$(TILE_VIEWS)/tvd_tile.spice: $(TILE_STAMPS)/spice
	@python3 flow/tile/spice.py --powered $(TILE_SIGNOFF)/layout/final.pg.v --placed $(TILE_BUILD)/6_final.v \
	    --cells $(shell $(TILE_VALUE) 'list $$KIT_DIR/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $$KIT_DIR/sg13g2_stdcell/spice/sg13g2_stdcell.spice') \
	    --macros $(shell $(TILE_VALUE) 'lmap macro $$MACROS {file join $$KIT_DIR sg13g2_sram cdl $$macro.cdl}') \
	    --out $@
