# the hand-off of the final top and tile databases
HANDOFF ?= $(BUILD)/handoff
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_TOP_SDC ?= constraints/tvd_top.sdc
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_TOP_MODES := func shift tap
HANDOFF_TILE_MODES := func shift
HANDOFF_CLOCKS := clk tck
HANDOFF_CLOCK_PORTS := clk {s_axis_* m_axis_*} tck {tms tdi tdo tdo_en}

# A level's recorded run keeps the name given to make signoff, its commit and its report's digest beside
# the build, and the manifest reads them from there.
RUN_NAME ?= unnamed
TOP_RUN_NAME ?= $(RUN_NAME)
TILE_RUN_NAME ?= $(RUN_NAME)

# each tool session on two threads, its output in its own log, the log's end shown when it fails
handoff_log = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; exit 1; }
handoff_openroad = openroad -no_init -no_splash -exit -threads 2 $(2) $(call handoff_log,$(1))
handoff_sta = sta -no_init -no_splash -exit -threads 2 $(2) $(call handoff_log,$(1))
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

HANDOFF_TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/tvd_tile_$(corner).lib)
HANDOFF_TOP_SDCS := $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),tvd_top_$(mode)_$(corner).sdc))
HANDOFF_TILE_SDCS := $(foreach mode,$(HANDOFF_TILE_MODES),$(foreach corner,$(HANDOFF_CORNERS),tvd_tile_$(mode)_$(corner).sdc))

# hand-off files and the levels that each comes from
HANDOFF_TOP_FILES := tvd_top.lef tvd_top.v $(HANDOFF_CORNERS:%=tvd_top_%.spef)
HANDOFF_TILE_FILES := tvd_tile.v tvd_tile.spice $(HANDOFF_CORNERS:%=tvd_tile_%.spef) $(HANDOFF_TILE_SDCS)
HANDOFF_BOTH_FILES := tvd_top.gds $(HANDOFF_CORNERS:%=tvd_top_%.lib) $(HANDOFF_TOP_SDCS) clock_insertion.txt spare_cells.tsv
HANDOFF_FILES := $(HANDOFF_TOP_FILES) $(HANDOFF_TILE_FILES) $(HANDOFF_BOTH_FILES)
HANDOFF_CHECKS := tvd_top_lef.ok liberty_arcs.ok $(HANDOFF_TOP_SDCS:%=%.ok) $(HANDOFF_TILE_SDCS:%=%.ok)

.PHONY: handoff

handoff: $(HANDOFF)/manifest.tsv

$(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_WORK):
	mkdir -p $@

# layout, netlists and parasitics as the flow wrote them, from the final files of each level
$(HANDOFF)/tvd_top.gds: $(HANDOFF_TOP)/6_final.gds | $(HANDOFF)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF)/tvd_top.v: $(HANDOFF_TOP)/6_final.odb | $(HANDOFF)
	cp $(HANDOFF_TOP)/6_final.v $@.tmp
	mv $@.tmp $@

$(HANDOFF)/tvd_top_%.spef: $(HANDOFF_TOP)/6_final.odb | $(HANDOFF)
	cp $(HANDOFF_TOP)/6_final_$*.spef $@.tmp
	mv $@.tmp $@

$(HANDOFF)/tvd_tile.v: $(TILE_BUILD)/6_final.odb | $(HANDOFF)
	cp $(TILE_BUILD)/6_final.v $@.tmp
	mv $@.tmp $@

$(HANDOFF)/tvd_tile_%.spef: $(TILE_BUILD)/6_final.odb | $(HANDOFF)
	cp $(TILE_BUILD)/6_final_$*.spef $@.tmp
	mv $@.tmp $@

$(HANDOFF)/tvd_tile.spice: $(TILE_VIEWS)/tvd_tile.spice | $(HANDOFF)
	cp $< $@.tmp
	mv $@.tmp $@

# abstract, read back on its own with the kit's technology
$(HANDOFF)/tvd_top.lef: $(HANDOFF_TOP)/6_final.odb flow/handoff/abstract.tcl $(TOP_CONFIG) | $(HANDOFF) $(HANDOFF_LOGS)
	LEVEL_CONFIG=$(TOP_CONFIG) HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_OUT=$@ HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)" \
	    $(call handoff_openroad,tvd_top_lef,flow/handoff/abstract.tcl)

$(HANDOFF_WORK)/tvd_top_lef.ok: $(HANDOFF)/tvd_top.lef flow/handoff/lef_check.tcl $(TOP_REPORTS)/power_sources.txt \
    | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	LEVEL_CONFIG=$(TOP_CONFIG) HANDOFF_LEF=$< HANDOFF_SOURCES=$(TOP_REPORTS)/power_sources.txt \
	    $(call handoff_openroad,tvd_top_lef_check,flow/handoff/lef_check.tcl)
	touch $@

# timing models in func mode and the clock insertion, one corner per session
$(HANDOFF)/tvd_top_%.lib $(HANDOFF_WORK)/clock_insertion_%.txt: $(HANDOFF_TOP)/6_final.odb $(TILE_VIEWS)/tvd_tile_%.lib \
    $(HANDOFF_TOP_SDC) flow/handoff/open.tcl flow/handoff/model.tcl flow/handoff/model_guard.py \
    | $(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	LEVEL_CONFIG=$(TOP_CONFIG) HANDOFF_LEVEL_SDC=$(HANDOFF_TOP_SDC) HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_TOP)/6_final_$*.spef HANDOFF_LIBS=$(TILE_VIEWS)/tvd_tile_$*.lib HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_LIB=$(HANDOFF)/tvd_top_$*.lib HANDOFF_INSERTION=$(HANDOFF_WORK)/clock_insertion_$*.txt \
	    HANDOFF_CLOCK_PORTS="$(HANDOFF_CLOCK_PORTS)" $(call handoff_openroad,tvd_top_model_$*,flow/handoff/model.tcl)

$(HANDOFF)/clock_insertion.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/clock_insertion_%.txt)
	{ echo "# ns from an ideal edge at the clock port, propagated on the extracted routes, without derates"; \
	    echo "# tile_registers are reached through each tile's clock pin and its model's clock tree path, one count a tile"; \
	    printf "corner\tclock\tsinks\tcount\tmean\tearliest\tlatest\n"; cat $^; } > $@.tmp
	mv $@.tmp $@

$(HANDOFF_WORK)/liberty_arcs.ok: $(HANDOFF_CORNERS:%=$(HANDOFF)/tvd_top_%.lib) flow/handoff/liberty_arcs.py \
    | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	python3 flow/handoff/liberty_arcs.py --input s_axis_tvalid --output m_axis_tvalid \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/tvd_top_$(corner).lib) $(call handoff_log,liberty_arcs)
	touch $@

# constraints of each mode at each corner, resolved, then read in plain STA on the netlist
$(HANDOFF)/tvd_top_%.sdc: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TILE_LIBS) $(HANDOFF_TOP_SDC) flow/handoff/open.tcl \
    flow/handoff/sdc.tcl | $(HANDOFF) $(HANDOFF_LOGS)
	LEVEL_CONFIG=$(TOP_CONFIG) HANDOFF_LEVEL_SDC=$(HANDOFF_TOP_SDC) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP)/6_final_$(call handoff_corner,$*).spef \
	    HANDOFF_LIBS=$(TILE_VIEWS)/tvd_tile_$(call handoff_corner,$*).lib HANDOFF_OUT=$@ \
	    $(call handoff_openroad,tvd_top_$*_sdc,flow/handoff/sdc.tcl)

$(HANDOFF)/tvd_tile_%.sdc: $(TILE_BUILD)/6_final.odb constraints/tvd_tile.sdc flow/handoff/open.tcl flow/handoff/sdc.tcl \
    | $(HANDOFF) $(HANDOFF_LOGS)
	LEVEL_CONFIG=$(TILE_CONFIG) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_DB=$(TILE_BUILD)/6_final.odb HANDOFF_SPEF=$(TILE_BUILD)/6_final_$(call handoff_corner,$*).spef \
	    HANDOFF_LIBS= HANDOFF_OUT=$@ \
	    $(call handoff_openroad,tvd_tile_$*_sdc,flow/handoff/sdc.tcl)

$(HANDOFF_WORK)/tvd_top_%.sdc.ok: $(HANDOFF)/tvd_top_%.sdc $(HANDOFF)/tvd_top.v $(HANDOFF_TILE_LIBS) flow/handoff/sdc_check.tcl \
    | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	LEVEL_CONFIG=$(TOP_CONFIG) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_NETLIST=$(HANDOFF)/tvd_top.v \
	    HANDOFF_LIBS=$(TILE_VIEWS)/tvd_tile_$(call handoff_corner,$*).lib HANDOFF_SDC=$< \
	    $(call handoff_sta,tvd_top_$*_sdc_check,flow/handoff/sdc_check.tcl)
	touch $@

$(HANDOFF_WORK)/tvd_tile_%.sdc.ok: $(HANDOFF)/tvd_tile_%.sdc $(HANDOFF)/tvd_tile.v flow/handoff/sdc_check.tcl \
    | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	LEVEL_CONFIG=$(TILE_CONFIG) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_NETLIST=$(HANDOFF)/tvd_tile.v \
	    HANDOFF_LIBS= HANDOFF_SDC=$< \
	    $(call handoff_sta,tvd_tile_$*_sdc_check,flow/handoff/sdc_check.tcl)
	touch $@

# spare-cell map of both levels
$(HANDOFF)/spare_cells.tsv: $(TILE_BUILD)/6_final.odb $(HANDOFF_TOP)/6_final.odb scripts/spare_map.py | $(HANDOFF) $(HANDOFF_LOGS)
	openroad -python -exit -threads 2 scripts/spare_map.py --tile-odb $(TILE_BUILD)/6_final.odb \
	    --top-odb $(HANDOFF_TOP)/6_final.odb --out $@ $(call handoff_log,spare_map)

$(HANDOFF_TOP)/signoff_run.tsv $(TILE_BUILD)/signoff_run.tsv:
	@echo "no $@: the level's recorded run (make signoff) writes it"; exit 1

# The manifest, once every file is written and every check has passed. It is written at every make handoff,
# since it names the commit of the checkout, which can move without any file of the hand-off changing.
.PHONY: handoff-checkout
handoff-checkout:

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES:%=$(HANDOFF)/%) $(HANDOFF_CHECKS:%=$(HANDOFF_WORK)/%) flow/handoff/manifest.py \
    flow/handoff/run_name.py $(HANDOFF_TOP)/signoff_run.tsv $(TILE_BUILD)/signoff_run.tsv handoff-checkout \
    | $(HANDOFF_LOGS)
	python3 flow/handoff/manifest.py --dir $(HANDOFF) --out $@ --run tvd_top=$(HANDOFF_TOP)/signoff_run.tsv \
	    --run tvd_tile=$(TILE_BUILD)/signoff_run.tsv \
	    $(HANDOFF_TOP_FILES:%=%=tvd_top) $(HANDOFF_TILE_FILES:%=%=tvd_tile) $(HANDOFF_BOTH_FILES:%=%=tvd_top,tvd_tile) \
	    $(call handoff_log,manifest)
