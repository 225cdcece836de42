TOP_BUILD := build/tvd_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_TILE_VIEWS := build/tvd_tile/views

TOP_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
TOP_TILE_RTL ?= $(wildcard rtl/tile/*.sv)
TOP_TILE_GDS := build/tvd_tile/6_final.gds
TOP_CPUS ?= 0-7

TOP_CONFIG := flow/top/config.tcl
TOP_VALUE := tclsh flow/lib/value.tcl $(TOP_CONFIG)
TOP_STAMP := tclsh flow/lib/stamp.tcl
TOP_KIT_VARS := KIT_DIR TECH_LEF CELL_LEF CELL_LIB DESIGN TILE THREADS
TOP_TIMED_VARS := CORNERS SDC* CLOCK_PERIOD KIT_RC DONT_USE TILE_* PLACE_*
TOP_TIMED_FILES := constraints/tvd_top.sdc flow/top/open.tcl flow/top/report.tcl $(TOP_TILE_VIEWS)/tvd_tile_slow.lib \
    $(TOP_TILE_VIEWS)/tvd_tile_fast.lib $(TOP_TILE_VIEWS)/tvd_tile.lef
# the tile's views, made by flow/tile.mk before any top stage that reads them
TOP_TILE_DEPS := $(TOP_TILE_VIEWS)/tvd_tile.lef $(TOP_TILE_VIEWS)/tvd_tile_slow.lib $(TOP_TILE_VIEWS)/tvd_tile_typ.lib \
    $(TOP_TILE_VIEWS)/tvd_tile_fast.lib

# each step pinned to its cores and timed under its own name
top_run = /usr/bin/time -f "$(1) %e s" -a -o $(TOP_REPORTS)/stage_times.txt taskset -c $(TOP_CPUS)
top_openroad = $(call top_run,$(1)) openroad -no_init -no_splash -exit
top_python = $(call top_run,$(1)) openroad -python -exit

# reports of one stage in every mode at both corners, with extracted parasitics where given
define top_reports
	REPORT_STAGE=$(1) REPORT_CORNER=slow $(2) \
	    $(call top_openroad,$(1)_report_slow) flow/top/report.tcl > $(TOP_LOGS)/$(1)_report_slow.log 2>&1
	REPORT_STAGE=$(1) REPORT_CORNER=fast $(2) \
	    $(call top_openroad,$(1)_report_fast) flow/top/report.tcl > $(TOP_LOGS)/$(1)_report_fast.log 2>&1
	SIGNOFF_MODE=shift REPORT_STAGE=$(1) REPORT_CORNER=slow $(2) \
	    $(call top_openroad,$(1)_report_shift_slow) flow/top/report.tcl > $(TOP_LOGS)/$(1)_report_shift_slow.log 2>&1
	SIGNOFF_MODE=shift REPORT_STAGE=$(1) REPORT_CORNER=fast $(2) \
	    $(call top_openroad,$(1)_report_shift_fast) flow/top/report.tcl > $(TOP_LOGS)/$(1)_report_shift_fast.log 2>&1
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-fix top-eco top-shift top-setup top-final top-gds top-signoff top-inputs

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_2_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-fix: $(TOP_BUILD)/5_3_fix.odb
top-eco: $(TOP_BUILD)/5_4_eco.odb
top-shift: $(TOP_BUILD)/5_5_shift.odb
top-setup: $(TOP_BUILD)/5_7_setup.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

$(TOP_LOGS) $(TOP_REPORTS):
	mkdir -p $@

# Each stage reruns when the digest of its settings and input files changes, never on a date alone.
# The tile's views and layout are prerequisites, made first by the tile's own rules, and enter the
# stamps by content.

# synthesis
$(TOP_STAMPS)/1_synth: top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) CLOCK_PERIOD SYNTH_* DONT_USE* TIE_* BUFFER_CELL" \
	    -files "flow/top/synth.tcl $(TOP_RTL) $(TOP_TILE_RTL)"

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/1_synth | $(TOP_LOGS) $(TOP_REPORTS)
	TMPDIR=/tmp TOP_RTL="$(TOP_RTL)" TILE_RTL="$(TOP_TILE_RTL)" \
	    $(call top_run,1_synth) yosys -q -l $(TOP_LOGS)/1_synth.log -c flow/top/synth.tcl

# floorplan, scan flops and power grid
$(TOP_STAMPS)/2_floorplan: $(TOP_BUILD)/1_synth.v $(TOP_TILE_DEPS) top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) TILE_* FP_* PDN_* SCAN_ENABLE SCAN_TWIN SITE* ROW_HEIGHT MFG_GRID TIE_*" \
	    -files "flow/top/floorplan.tcl flow/top/floorplan.py flow/top/power.py flow/top/power.tcl \
	    flow/top/check_tm2_spacing.py flow/lib/level.py flow/lib/pins.py flow/lib/scan.py $(TOP_BUILD)/1_synth.v \
	    $(TOP_TILE_VIEWS)/tvd_tile.lef $(TOP_TILE_VIEWS)/tvd_tile_slow.lib"

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan | $(TOP_LOGS) $(TOP_REPORTS)
	$(call top_openroad,2_1_link) flow/top/floorplan.tcl > $(TOP_LOGS)/2_1_link.log 2>&1
	$(call top_python,2_2_floorplan) flow/top/floorplan.py $(TOP_BUILD)/2_1_link.odb $(TOP_BUILD)/2_2_floorplan.odb \
	    > $(TOP_LOGS)/2_2_floorplan.log 2>&1
	$(call top_python,2_3_straps) flow/top/power.py $(TOP_BUILD)/2_2_floorplan.odb $(TOP_BUILD)/2_3_straps.odb \
	    > $(TOP_LOGS)/2_3_straps.log 2>&1
	$(call top_openroad,2_4_pdn) flow/top/power.tcl > $(TOP_LOGS)/2_4_pdn.log 2>&1
	$(call top_python,2_5_tm2_spacing) flow/top/check_tm2_spacing.py $(TOP_BUILD)/2_4_pdn.odb \
	    > $(TOP_LOGS)/2_5_tm2_spacing.log 2>&1
	cp $(TOP_BUILD)/2_4_pdn.odb $@

# global placement, scan chains by location, spare cells, then repair
$(TOP_STAMPS)/3_2_place: $(TOP_BUILD)/2_floorplan.odb $(TOP_TILE_DEPS) top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) $(TOP_TIMED_VARS) SCAN_* SPARE_* ROW_HEIGHT" \
	    -files "flow/top/place_global.tcl flow/top/scan_chains.py flow/top/spare_cells.py flow/lib/scan.py \
	    flow/lib/level.py flow/top/place.tcl flow/top/image.tcl $(TOP_TIMED_FILES) $(TOP_BUILD)/2_floorplan.odb"

$(TOP_BUILD)/3_2_place.odb: $(TOP_STAMPS)/3_2_place | $(TOP_LOGS) $(TOP_REPORTS)
	$(call top_openroad,3_1_gpl) flow/top/place_global.tcl > $(TOP_LOGS)/3_1_gpl.log 2>&1
	$(call top_python,3_1_scan) flow/top/scan_chains.py $(TOP_BUILD)/3_1_gpl.odb $(TOP_BUILD)/3_1_scan.odb \
	    > $(TOP_LOGS)/3_1_scan.log 2>&1
	$(call top_python,3_1_spares) flow/top/spare_cells.py insert $(TOP_BUILD)/3_1_scan.odb $(TOP_BUILD)/3_1_spares.odb \
	    > $(TOP_LOGS)/3_1_spares.log 2>&1
	$(call top_openroad,3_2_place) flow/top/place.tcl > $(TOP_LOGS)/3_2_place.log 2>&1
	$(call top_reports,3_2_place)
	IMAGE_STAGE=3_2_place $(call top_openroad,3_4_image) flow/top/image.tcl > $(TOP_LOGS)/3_4_image.log 2>&1


# clock trees, the tile trunk and balance, repair at both corners and in shift mode
$(TOP_STAMPS)/4_cts: $(TOP_BUILD)/3_2_place.odb $(TOP_TILE_DEPS) top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) $(TOP_TIMED_VARS) CTS_* ROUTE_*" \
	    -files "flow/top/cts.tcl flow/top/cts_balance.tcl flow/top/cts_shift.tcl flow/top/cts_rc.tcl flow/top/clock_split.tcl flow/top/clock_hold.tcl flow/lib/clock.tcl $(TOP_TIMED_FILES) $(TOP_BUILD)/3_2_place.odb"

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/4_cts | $(TOP_LOGS) $(TOP_REPORTS)
	$(call top_openroad,4_1_tree) flow/top/cts.tcl > $(TOP_LOGS)/4_1_tree.log 2>&1
	$(call top_openroad,4_2_balance) flow/top/cts_balance.tcl > $(TOP_LOGS)/4_2_balance.log 2>&1
	$(call top_openroad,4_3_shift) flow/top/cts_shift.tcl > $(TOP_LOGS)/4_3_shift.log 2>&1
	$(call top_reports,4_cts)

# tile-edge diodes, decap, global route, antenna repair; the router's congestion and the channel reported
$(TOP_STAMPS)/5_1_grt: $(TOP_BUILD)/4_cts.odb $(TOP_TILE_DEPS) top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) $(TOP_TIMED_VARS) ROUTE_* ANTENNA_* DECAP_* GRT_* FILL_CELLS" \
	    -files "flow/top/global_route.tcl flow/top/channel.py $(TOP_TIMED_FILES) $(TOP_BUILD)/4_cts.odb"

$(TOP_BUILD)/5_1_grt.odb: $(TOP_STAMPS)/5_1_grt | $(TOP_LOGS) $(TOP_REPORTS)
	$(call top_openroad,5_1_grt) flow/top/global_route.tcl > $(TOP_LOGS)/5_1_grt.log 2>&1
	$(call top_python,5_1_channel) flow/top/channel.py $@ > $(TOP_LOGS)/5_1_channel.log 2>&1

$(TOP_STAMPS)/5_2_route: $(TOP_BUILD)/5_1_grt.odb $(TOP_TILE_DEPS) top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) $(TOP_TIMED_VARS) ROUTE_* DRT_*" \
	    -files "flow/top/detail_route.tcl $(TOP_TIMED_FILES) $(TOP_BUILD)/5_1_grt.odb"

$(TOP_BUILD)/5_2_route.odb: $(TOP_STAMPS)/5_2_route | $(TOP_LOGS) $(TOP_REPORTS)
	$(call top_openroad,5_2_route) flow/top/detail_route.tcl > $(TOP_LOGS)/5_2_route.log 2>&1

# A repair pass on a routed database's extraction: slew, capacitance, hold and setup repaired, far clock
# pins buffered, antenna pins given diodes, and the touched nets routed again (flow/top/route_fix.tcl).
# Arguments: the routed database, the pass's result, the prefix of its extraction's log, and the
# environment of a pass in another mode than the flow's.
define top_repair_pass
$$(TOP_STAMPS)/$(2): $$(TOP_BUILD)/$(1).odb $$(TOP_TILE_DEPS) top-inputs
	@$$(TOP_STAMP) $$@ $$(TOP_CONFIG) -vars "$$(TOP_KIT_VARS) $$(TOP_TIMED_VARS) ROUTE_* DRT_* FIX_* ANTENNA_* GRT_ANTENNA_* RCX_*" \
	    -files "flow/top/route_extract.tcl flow/top/route_fix.tcl flow/top/setup_eco.tcl flow/top/markers.tcl flow/top/parasitics.tcl flow/lib/eco.tcl flow/lib/clock.tcl flow/top/clock_split.tcl \
	    $$(TOP_TIMED_FILES) $$(TOP_BUILD)/$(1).odb"

$$(TOP_BUILD)/$(2).odb: $$(TOP_STAMPS)/$(2) | $$(TOP_LOGS) $$(TOP_REPORTS)
	$(4) FIX_FROM=$(1) FIX_TO=$(2) $$(call top_openroad,$(3)_extract) flow/top/route_extract.tcl > $$(TOP_LOGS)/$(3)_extract.log 2>&1
	$(4) FIX_FROM=$(1) FIX_TO=$(2) $$(call top_openroad,$(2)) flow/top/route_fix.tcl > $$(TOP_LOGS)/$(2).log 2>&1
endef

# the first pass on the detailed routes, and a second on the first pass's routes for what their
# extraction still shows
$(eval $(call top_repair_pass,5_2_route,5_3_fix,5_3))
$(eval $(call top_repair_pass,5_3_fix,5_4_eco,5_4))
# A third pass in shift mode, since the passes in the flow's mode see rst_n's path to the flops only through
# its synchronizers: R23's first pass split a reset fanout net with a buffer 373 um from its loads, which
# took rst_n's 5 ns bound in shift mode from +0.54 ns at the tree to -0.48 ns.
$(eval $(call top_repair_pass,5_4_eco,5_5_shift,5_5,SIGNOFF_MODE=shift))
# Two setup ECO stages in the flow's mode on the last routes (flow/top/setup_eco.tcl); the second judges the
# first's moves on their extracted routes, and each leaves the database as it is when no path misses.
$(eval $(call top_repair_pass,5_5_shift,5_6_setup,5_6,FIX_ECO=1))
$(eval $(call top_repair_pass,5_6_setup,5_7_setup,5_7,FIX_ECO=1))

# fill cells, final database, DEF, netlist and parasitics, then the final reports
$(TOP_STAMPS)/6_final: $(TOP_BUILD)/5_7_setup.odb $(TOP_TILE_DEPS) top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) $(TOP_TIMED_VARS) ROUTE_* CTS_* FILL_* RCX_* SPARE_* IMAGE_*" \
	    -files "flow/top/final.tcl flow/top/markers.tcl flow/top/parasitics.tcl flow/top/clock_report.tcl flow/top/spare_cells.py \
	    flow/top/image_routed.tcl $(TOP_TIMED_FILES) $(TOP_BUILD)/5_7_setup.odb $(TOP_TILE_GDS:.gds=.odb)"

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/6_final | $(TOP_LOGS) $(TOP_REPORTS)
	$(call top_openroad,6_final) flow/top/final.tcl > $(TOP_LOGS)/6_final.log 2>&1
	$(call top_reports,6_final,REPORT_EXTRACTED=1)
	REPORT_CORNER=slow $(call top_openroad,6_clock_slow) flow/top/clock_report.tcl > $(TOP_LOGS)/6_clock_slow.log 2>&1
	REPORT_CORNER=fast $(call top_openroad,6_clock_fast) flow/top/clock_report.tcl > $(TOP_LOGS)/6_clock_fast.log 2>&1
	$(call top_python,6_spares) flow/top/spare_cells.py report $@ $(TOP_REPORTS)/spare_cells.txt \
	    > $(TOP_LOGS)/6_spares.log 2>&1
	QT_QPA_PLATFORM=offscreen $(call top_openroad,6_image) -gui flow/top/image_routed.tcl > $(TOP_LOGS)/6_image.log 2>&1

# stream-out with the kit's cells and the tile's layout merged in, metal fill in the top cell only
$(TOP_STAMPS)/6_final_gds: $(TOP_BUILD)/6_final.odb $(TOP_TILE_GDS) $(TOP_TILE_DEPS) top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "$(TOP_KIT_VARS) TILE_* CELL_GDS KLAYOUT_* GDS_* METAL_FILL" \
	    -files "flow/tile/gds.py $(TOP_BUILD)/6_final.def $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/tvd_tile.lef"

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/6_final_gds | $(TOP_LOGS) $(TOP_REPORTS)
	GDS_ALLOW_EMPTY='$(shell $(TOP_VALUE) 'set GDS_ALLOW_EMPTY')' $(call top_run,7_gds) klayout -zz -r flow/tile/gds.py \
	    -rd design=$(shell $(TOP_VALUE) 'set DESIGN') \
	    -rd def_file=$(TOP_BUILD)/6_final.def -rd out_file=$@ \
	    -rd tech_file=$(shell $(TOP_VALUE) 'set KLAYOUT_TECH') -rd map_file=$(shell $(TOP_VALUE) 'set KLAYOUT_MAP') \
	    -rd lef_files="$(shell $(TOP_VALUE) 'concat $$TECH_LEF $$CELL_LEF [file normalize $$TILE_LEF]')" \
	    -rd gds_files="$(shell $(TOP_VALUE) 'concat $$CELL_GDS [file normalize $$TILE_GDS]')" \
	    -rd allow_empty='$(shell $(TOP_VALUE) 'set GDS_ALLOW_EMPTY')' \
	    -rd fill="$(shell $(TOP_VALUE) 'set METAL_FILL')" > $(TOP_LOGS)/7_gds.log 2>&1

# Whole sign-off of the top, after the tile's, whose report it reads. It is made again when the layout,
# netlist, configuration, sources or the tile's report change. top-signoff fails unless it passed.
TOP_SIGNOFF_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f)) constraints/tvd_top.sdc \
    signoff/tvd_top.toml signoff/tvd_top.limits.toml signoff/pending design.json

$(TOP_STAMPS)/signoff: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/1_synth.v $(TILE_SIGNOFF)/report.json \
    top-inputs
	@$(TOP_STAMP) $@ $(TOP_CONFIG) -vars "DESIGN" -files "$(TOP_SIGNOFF_SOURCES) $(TOP_BUILD)/6_final.gds \
	    $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/1_synth.v $(TILE_SIGNOFF)/report.json"

$(TOP_BUILD)/signoff/report.json: $(TOP_STAMPS)/signoff
	signoff run signoff/tvd_top.toml --record --out $(TOP_BUILD)/signoff -j 11; test -s $@
	python3 flow/handoff/run_name.py write --name '$(TOP_RUN_NAME)' --report $@ --out $(TOP_BUILD)/signoff_run.tsv

top-signoff: $(TOP_BUILD)/signoff/report.json
	@python3 -c 'import json, sys; verdict = json.load(open("$<"))["verdict"]; print("tvd_top:", verdict); \
	    sys.exit(verdict != "PASS")'


# The kit's extra DRC rules on the top's merged GDS, in a run of its own, since they take over an hour on
# this die and the whole run leaves them out. Its configuration is the top's with those rules switched on.
.PHONY: top-drc-extra

top-drc-extra: $(TOP_BUILD)/6_final.gds
	mkdir -p $(TOP_BUILD)/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/tvd_top.toml > $(TOP_BUILD)/drc_extra/tvd_top.toml
	grep -q '^extra_rules = true$$' $(TOP_BUILD)/drc_extra/tvd_top.toml
	signoff run $(TOP_BUILD)/drc_extra/tvd_top.toml --only drc --out $(TOP_BUILD)/drc_extra/signoff -j 4

# The router marker check of the repair passes and the final stage (flow/top/markers.tcl) must stop on a
# routed database with one planted Metal3 short to VSS, naming the planted net, and pass the database it
# was made from.
TOP_MARKER_SOURCE ?= $(TOP_BUILD)/5_7_setup.odb
TOP_MARKER_WORK := $(TOP_BUILD)/marker_bad
top_marker_check = MARKER_DB=$(1) MARKER_NAME=$(2) MARKER_REPORTS=$(TOP_MARKER_WORK) taskset -c $(TOP_CPUS) \
    openroad -no_init -no_splash -exit tests/route_markers.tcl > $(TOP_MARKER_WORK)/$(2).log 2>&1

.PHONY: top-marker-bad
top-marker-bad:
	mkdir -p $(TOP_MARKER_WORK)
	taskset -c $(TOP_CPUS) openroad -python -exit tests/route_short.py $(TOP_MARKER_SOURCE) $(TOP_MARKER_WORK)/short.odb \
	    > $(TOP_MARKER_WORK)/plant.log 2>&1
	@net=$$(sed -n 's/^route_short: \(\S*\) drawn .*/\1/p' $(TOP_MARKER_WORK)/plant.log); \
	$(call top_marker_check,$(TOP_MARKER_WORK)/short.odb,short); status=$$?; \
	cat $(TOP_MARKER_WORK)/short_markers.txt; \
	if [ -z "$$net" ] || [ $$status -eq 0 ] || ! grep -q "^Short on Metal3 .*net:VSS.*net:$$net\|^Short on Metal3 .*net:$$net.*net:VSS" \
	    $(TOP_MARKER_WORK)/short_markers.txt; then \
	    echo "FAIL top-marker-bad: the check did not stop on the short planted on $$net"; exit 1; fi
	@$(call top_marker_check,$(TOP_MARKER_SOURCE),clean); status=$$?; \
	cat $(TOP_MARKER_WORK)/clean_markers.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^router markers 0$$' $(TOP_MARKER_WORK)/clean_markers.txt; then \
	    echo "FAIL top-marker-bad: the check did not pass $(TOP_MARKER_SOURCE)"; exit 1; fi; \
	echo "PASS top-marker-bad"
