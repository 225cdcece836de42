CHECKS_BUILD ?= $(or $(BUILD),build)
CHECKS_SIGNOFF ?= $(CHECKS_BUILD)/signoff
CHECKS_WORK ?= $(CHECKS_BUILD)/own_checks
CHECKS_TILE_NETLIST ?= $(CHECKS_SIGNOFF)/tvd_tile/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_SIGNOFF)/tvd_top/layout/final.v
CHECKS_TILE_ODB ?= $(CHECKS_BUILD)/tvd_tile/6_final.odb
CHECKS_TOP_ODB ?= $(CHECKS_BUILD)/tvd_top/6_final.odb
CHECKS_TILE_CHAINS ?= $(CHECKS_BUILD)/tvd_tile/reports/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(CHECKS_BUILD)/tvd_top/reports/scan_chains.txt
CHECKS := scan-shift-tile scan-shift-top four-state flat-timing clock-tree layout-targets tm2-spacing mbist-netlist

.PHONY: own-checks $(CHECKS)

# every check runs, and own-checks fails at the end if any one failed
own-checks:
	@failed=""; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks"

scan-shift-tile:
	python3 scripts/scan_shift.py $(CHECKS_TILE_NETLIST) --chain-report $(CHECKS_TILE_CHAINS) \
	    --work $(CHECKS_WORK)/scan_shift_tile

scan-shift-top:
	python3 scripts/scan_shift.py $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) --chain-report $(CHECKS_TOP_CHAINS) \
	    --work $(CHECKS_WORK)/scan_shift_top

four-state:
	python3 scripts/four_state.py --work $(CHECKS_WORK)/four_state

flat-timing:
	python3 scripts/flat_timing.py --signoff $(CHECKS_SIGNOFF) --work $(CHECKS_WORK)/flat_timing

clock-tree:
	python3 scripts/clock_tree.py --signoff $(CHECKS_SIGNOFF) --work $(CHECKS_WORK)/clock_tree

layout-targets:
	openroad -python -exit scripts/layout_targets.py --tile $(CHECKS_TILE_ODB) --top $(CHECKS_TOP_ODB)

tm2-spacing:
	openroad -python -exit flow/top/check_tm2_spacing.py $(CHECKS_TOP_ODB)

mbist-netlist:
	python3 scripts/mbist_netlist.py --top-netlist $(CHECKS_TOP_NETLIST) --tile-netlist $(CHECKS_TILE_NETLIST) \
	    --work $(CHECKS_WORK)/mbist_netlist
