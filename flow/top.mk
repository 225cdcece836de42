TOP_BUILD := build/tvd_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_TILE_VIEWS := build/tvd_tile/views

TOP_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
TOP_TILE_RTL ?= $(wildcard rtl/tile/*.sv)
TOP_TILE_ODB ?= $(firstword $(wildcard build/tvd_tile/3_2_place.odb build/tvd_tile/2_floorplan.odb))
TOP_TILE_SDC ?= constraints/tvd_tile.sdc
TOP_CPUS ?= 0-3

TOP_CONFIG := flow/top/config.tcl

# each step pinned to its cores and timed under its own name
top_run = /usr/bin/time -f "$(1) %e s" -a -o $(TOP_REPORTS)/stage_times.txt taskset -c $(TOP_CPUS)
top_openroad = $(call top_run,$(1)) openroad -no_init -no_splash -exit
top_python = $(call top_run,$(1)) openroad -python -exit

.PHONY: top-synth top-floorplan top-place tile-views

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_2_place.odb
tile-views: $(TOP_TILE_VIEWS)/tvd_tile.lef $(TOP_TILE_VIEWS)/tvd_tile_slow.lib $(TOP_TILE_VIEWS)/tvd_tile_typ.lib $(TOP_TILE_VIEWS)/tvd_tile_fast.lib

$(TOP_LOGS) $(TOP_REPORTS):
	mkdir -p $@

# tile views, one corner per session
$(TOP_TILE_VIEWS)/tvd_tile_%.lib: $(TOP_TILE_ODB) $(TOP_TILE_SDC) flow/top/tile_views.tcl $(TOP_CONFIG) | $(TOP_LOGS) $(TOP_REPORTS)
	@test -n "$(TOP_TILE_ODB)" || { echo "tile-views: no tile database in build/tvd_tile"; exit 1; }
	VIEW_CORNER=$* TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) \
	    $(call top_openroad,tile_views_$*) flow/top/tile_views.tcl > $(TOP_LOGS)/tile_views_$*.log 2>&1

$(TOP_TILE_VIEWS)/tvd_tile.lef: $(TOP_TILE_VIEWS)/tvd_tile_typ.lib

# synthesis
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_TILE_RTL) flow/top/synth.tcl $(TOP_CONFIG) | $(TOP_LOGS) $(TOP_REPORTS)
	TMPDIR=/tmp TOP_RTL="$(TOP_RTL)" TILE_RTL="$(TOP_TILE_RTL)" \
	    $(call top_run,1_synth) yosys -q -l $(TOP_LOGS)/1_synth.log -c flow/top/synth.tcl

# floorplan, scan flops and power grid
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_TILE_VIEWS)/tvd_tile.lef $(TOP_TILE_VIEWS)/tvd_tile_slow.lib \
		flow/top/floorplan.tcl flow/top/floorplan.py flow/top/power.py flow/top/power.tcl \
		flow/top/check_tm2_spacing.py $(TOP_CONFIG) | $(TOP_LOGS) $(TOP_REPORTS)
	$(call top_openroad,2_1_link) flow/top/floorplan.tcl > $(TOP_LOGS)/2_1_link.log 2>&1
	$(call top_python,2_2_floorplan) flow/top/floorplan.py $(TOP_BUILD)/2_1_link.odb $(TOP_BUILD)/2_2_floorplan.odb \
	    > $(TOP_LOGS)/2_2_floorplan.log 2>&1
	$(call top_python,2_3_straps) flow/top/power.py $(TOP_BUILD)/2_2_floorplan.odb $(TOP_BUILD)/2_3_straps.odb \
	    > $(TOP_LOGS)/2_3_straps.log 2>&1
	$(call top_openroad,2_4_pdn) flow/top/power.tcl > $(TOP_LOGS)/2_4_pdn.log 2>&1
	$(call top_python,2_5_tm2_spacing) flow/top/check_tm2_spacing.py $(TOP_BUILD)/2_4_pdn.odb \
	    > $(TOP_LOGS)/2_5_tm2_spacing.log 2>&1
	cp $(TOP_BUILD)/2_4_pdn.odb $@

# placement and timing repair
$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_TILE_VIEWS)/tvd_tile_slow.lib $(TOP_TILE_VIEWS)/tvd_tile_fast.lib \
		constraints/tvd_top.sdc flow/top/place.tcl flow/top/report.tcl flow/top/image.tcl $(TOP_CONFIG) | $(TOP_LOGS) $(TOP_REPORTS)
	$(call top_openroad,3_place) flow/top/place.tcl > $(TOP_LOGS)/3_place.log 2>&1
	REPORT_STAGE=3_2_place REPORT_CORNER=slow \
	    $(call top_openroad,3_3_report_slow) flow/top/report.tcl > $(TOP_LOGS)/3_3_report_slow.log 2>&1
	REPORT_STAGE=3_2_place REPORT_CORNER=fast \
	    $(call top_openroad,3_3_report_fast) flow/top/report.tcl > $(TOP_LOGS)/3_3_report_fast.log 2>&1
	SIGNOFF_MODE=shift REPORT_STAGE=3_2_place REPORT_CORNER=slow \
	    $(call top_openroad,3_3_report_shift) flow/top/report.tcl > $(TOP_LOGS)/3_3_report_shift.log 2>&1
	IMAGE_STAGE=3_2_place $(call top_openroad,3_4_image) flow/top/image.tcl > $(TOP_LOGS)/3_4_image.log 2>&1
