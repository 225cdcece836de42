ECO_TOP_BUILD := build/tvd_top_eco
ECO_TOP_LOGS := $(ECO_TOP_BUILD)/logs
ECO_TOP_REPORTS := $(ECO_TOP_BUILD)/reports
ECO_TOP_STAMPS := $(ECO_TOP_BUILD)/stamps
ECO_TOP_CPUS ?= $(TOP_CPUS)
ECO_TOP_ENV := ECO_TOP_BUILD=$(ECO_TOP_BUILD)
ECO_TIMED_FILES := $(TOP_TIMED_FILES) constraints/tvd_top_eco.sdc

eco_run = /usr/bin/time -f "$(1) %e s" -a -o $(ECO_TOP_REPORTS)/stage_times.txt taskset -c $(ECO_TOP_CPUS)
eco_openroad = $(ECO_TOP_ENV) $(call eco_run,$(1)) openroad -no_init -no_splash -exit
eco_python = $(ECO_TOP_ENV) $(call eco_run,$(1)) openroad -python -exit

.PHONY: eco-map eco-route eco-final eco-gds eco-signoff eco-top-inputs
eco-top-inputs:

eco-map: $(ECO_TOP_BUILD)/6_0_map.odb
eco-route: $(ECO_TOP_BUILD)/6_1_route.odb
eco-final: $(ECO_TOP_BUILD)/6_final.odb
eco-gds: $(ECO_TOP_BUILD)/6_final.gds

$(ECO_TOP_LOGS) $(ECO_TOP_REPORTS):
	mkdir -p $@

# the spares wired by the map on release 1.0.1's final database, and the chains that the new flops join
$(ECO_TOP_STAMPS)/6_0_map: $(TOP_BUILD)/6_final.odb eco-top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "DESIGN" -files "flow/eco/map.py flow/eco/map.txt flow/eco/chains.py \
	    flow/lib/level.py $(TOP_BUILD)/6_final.odb $(TOP_REPORTS)/scan_chains.txt"

$(ECO_TOP_BUILD)/6_0_map.odb: $(ECO_TOP_STAMPS)/6_0_map | $(ECO_TOP_LOGS) $(ECO_TOP_REPORTS)
	$(call eco_python,6_0_map) flow/eco/map.py $(TOP_BUILD)/6_final.odb flow/eco/map.txt $@.tmp $(ECO_TOP_REPORTS) \
	    > $(ECO_TOP_LOGS)/6_0_map.log 2>&1
	$(call eco_python,6_0_chains) flow/eco/chains.py $@.tmp $(TOP_REPORTS)/scan_chains.txt $(ECO_TOP_REPORTS)/scan_chains.txt \
	    > $(ECO_TOP_LOGS)/6_0_chains.log 2>&1
	mv $@.tmp $@

# the ECO's nets routed on Metal1 to Metal5 with every other net held
$(ECO_TOP_STAMPS)/6_1_route: $(ECO_TOP_BUILD)/6_0_map.odb eco-top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) ROUTE_* DRT_* ECO_*" -files "flow/eco/route.tcl \
	    flow/eco/wires.py flow/eco/scratch.tcl flow/eco/free_nets.txt flow/top/markers.tcl $(ECO_TOP_BUILD)/6_0_map.odb"

$(ECO_TOP_BUILD)/6_1_route.odb: $(ECO_TOP_STAMPS)/6_1_route | $(ECO_TOP_LOGS) $(ECO_TOP_REPORTS)
	{ cat $(ECO_TOP_REPORTS)/eco_nets.txt; grep -v '^#' flow/eco/free_nets.txt; } > $(ECO_TOP_REPORTS)/route_nets.txt
	ECO_DB_IN=$(ECO_TOP_BUILD)/6_0_map.odb ECO_NETS=$(ECO_TOP_REPORTS)/route_nets.txt ECO_DB_OUT=$@ \
	    $(call eco_openroad,6_1_route) flow/eco/route.tcl > $(ECO_TOP_LOGS)/6_1_route.log 2>&1

# final database, DEF, netlist and parasitics, the reports in both modes at both corners, the spare map,
# the wiring against release 1.0.1's and the picture
$(ECO_TOP_STAMPS)/6_final: $(ECO_TOP_BUILD)/6_1_route.odb eco-top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) $(TOP_TIMED_VARS) RCX_* SPARE_* IMAGE_*" \
	    -files "flow/eco/final.tcl flow/eco/report.tcl flow/eco/image.tcl flow/eco/compare_wires.py flow/top/markers.tcl flow/top/parasitics.tcl \
	    flow/eco/spare_cells.py $(ECO_TIMED_FILES) $(ECO_TOP_BUILD)/6_1_route.odb"

$(ECO_TOP_BUILD)/6_final.odb: $(ECO_TOP_STAMPS)/6_final | $(ECO_TOP_LOGS) $(ECO_TOP_REPORTS)
	$(call eco_openroad,6_final) flow/eco/final.tcl > $(ECO_TOP_LOGS)/6_final.log 2>&1
	for mode in func shift; do for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode REPORT_STAGE=6_final REPORT_CORNER=$$corner $(call eco_openroad,6_final_report_$${mode}_$$corner) \
	        flow/eco/report.tcl > $(ECO_TOP_LOGS)/6_final_report_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	SPARE_FUNCTIONS=$(ECO_TOP_REPORTS)/spare_functions.txt $(call eco_python,6_spares) flow/eco/spare_cells.py report $@ \
	    $(ECO_TOP_REPORTS)/spare_cells.txt > $(ECO_TOP_LOGS)/6_spares.log 2>&1
	QT_QPA_PLATFORM=offscreen $(call eco_openroad,6_image) -gui flow/eco/image.tcl > $(ECO_TOP_LOGS)/6_image.log 2>&1
	$(call eco_python,6_wires) flow/eco/compare_wires.py $(TOP_BUILD)/6_final.odb $@ --nets $(ECO_TOP_REPORTS)/route_nets.txt \
	    --report $(ECO_TOP_REPORTS)/wires.txt > $(ECO_TOP_LOGS)/6_wires.log 2>&1

# stream-out as the base's, with the tile merged in and metal fill made again on the ECO's DEF; the fill
# squares lie on one grid for the whole die, so they differ from release 1.0.1's only around the new wires
$(ECO_TOP_STAMPS)/6_final_gds: $(ECO_TOP_BUILD)/6_final.odb $(TOP_TILE_GDS) $(TOP_TILE_DEPS) eco-top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) TILE_* CELL_GDS KLAYOUT_* GDS_* METAL_FILL" \
	    -files "flow/tile/gds.py flow/eco/compare_gds.py $(TOP_BUILD)/6_final.gds $(ECO_TOP_BUILD)/6_final.def $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/tvd_tile.lef"

$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_STAMPS)/6_final_gds | $(ECO_TOP_LOGS) $(ECO_TOP_REPORTS)
	GDS_ALLOW_EMPTY='$(shell $(TOP_VALUE) 'set GDS_ALLOW_EMPTY')' $(call eco_run,7_gds) klayout -zz -r flow/tile/gds.py \
	    -rd design=$(shell $(TOP_VALUE) 'set DESIGN') \
	    -rd def_file=$(ECO_TOP_BUILD)/6_final.def -rd out_file=$@ \
	    -rd tech_file=$(shell $(TOP_VALUE) 'set KLAYOUT_TECH') -rd map_file=$(shell $(TOP_VALUE) 'set KLAYOUT_MAP') \
	    -rd lef_files="$(shell $(TOP_VALUE) 'concat $$TECH_LEF $$CELL_LEF [file normalize $$TILE_LEF]')" \
	    -rd gds_files="$(shell $(TOP_VALUE) 'concat $$CELL_GDS [file normalize $$TILE_GDS]')" \
	    -rd allow_empty='$(shell $(TOP_VALUE) 'set GDS_ALLOW_EMPTY')' \
	    -rd fill="$(shell $(TOP_VALUE) 'set METAL_FILL')" > $(ECO_TOP_LOGS)/7_gds.log 2>&1
	$(call eco_run,7_gds_compare) python3 flow/eco/compare_gds.py $(TOP_BUILD)/6_final.gds $@ \
	    --report $(ECO_TOP_REPORTS)/gds_compare.txt > $(ECO_TOP_LOGS)/7_gds_compare.log 2>&1

# the base constraints and the ECO's in one file, for the tools that read a single SDC
ECO_TOP_SDC := $(ECO_TOP_BUILD)/tvd_top_eco.sdc

$(ECO_TOP_SDC): constraints/tvd_top.sdc constraints/tvd_top_eco.sdc | $(ECO_TOP_LOGS)
	{ echo "# generated by flow/eco.mk from constraints/tvd_top.sdc and constraints/tvd_top_eco.sdc"; cat $^; } > $@.tmp
	mv $@.tmp $@

# Whole sign-off of release 1.1's top, after the tile's, whose report it reads. It is made again when the
# layout, the patched sources, the resynthesized netlist, the configuration or the tile's report change.
ECO_RUN_NAME ?= $(RUN_NAME)
ECO_SIGNOFF_SOURCES = $(sort $(wildcard eco/*.patch) $(wildcard rtl/*/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f)) \
    constraints/tvd_top.sdc constraints/tvd_top_eco.sdc designs/tvd_top_eco.json signoff/tvd_top_eco.toml \
    signoff/tvd_top.limits.toml signoff/pending

$(ECO_TOP_STAMPS)/signoff: $(ECO_TOP_BUILD)/6_final.gds $(ECO_TOP_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v \
    $(TILE_SIGNOFF)/report.json $(ECO_STAMPS)/src_done eco-top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "DESIGN" -files "$(ECO_SIGNOFF_SOURCES) $(ECO_TOP_BUILD)/6_final.gds \
	    $(ECO_TOP_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v $(TILE_SIGNOFF)/report.json"

$(ECO_TOP_BUILD)/signoff/report.json: $(ECO_TOP_STAMPS)/signoff
	signoff run signoff/tvd_top_eco.toml --record --out $(ECO_TOP_BUILD)/signoff -j 11; test -s $@
	python3 flow/handoff/run_name.py write --name '$(ECO_RUN_NAME)' --report $@ --out $(ECO_TOP_BUILD)/signoff_run.tsv

eco-signoff: $(ECO_TOP_BUILD)/signoff/report.json
	@python3 -c 'import json, sys; verdict = json.load(open("$<"))["verdict"]; print("tvd_top_eco:", verdict); \
	    sys.exit(verdict != "PASS")'

# the kit's extra DRC rules on the ECO's merged GDS, in a run of its own, as make top-drc-extra does for the base
.PHONY: eco-drc-extra
eco-drc-extra: $(ECO_TOP_BUILD)/6_final.gds
	mkdir -p $(ECO_TOP_BUILD)/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/tvd_top_eco.toml > $(ECO_TOP_BUILD)/drc_extra/tvd_top_eco.toml
	grep -q '^extra_rules = true$$' $(ECO_TOP_BUILD)/drc_extra/tvd_top_eco.toml
	signoff run $(ECO_TOP_BUILD)/drc_extra/tvd_top_eco.toml --only drc --out $(ECO_TOP_BUILD)/drc_extra/signoff -j 4

# the ECO's own checks time it with both constraint files
own-checks-eco: $(ECO_TOP_SDC)
