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
