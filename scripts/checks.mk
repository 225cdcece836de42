CHECKS_BUILD ?= $(or $(BUILD),build)
CHECKS_WORK ?= $(CHECKS_BUILD)/own_checks
CHECKS_TILE_SIGNOFF ?= $(CHECKS_BUILD)/tvd_tile/signoff
CHECKS_TOP_SIGNOFF ?= $(CHECKS_BUILD)/tvd_top/signoff
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_SIGNOFF)/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
CHECKS_TILE_ODB ?= $(CHECKS_BUILD)/tvd_tile/6_final.odb
CHECKS_TOP_ODB ?= $(CHECKS_BUILD)/tvd_top/6_final.odb
CHECKS_TILE_CHAINS ?= $(CHECKS_BUILD)/tvd_tile/reports/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(CHECKS_BUILD)/tvd_top/reports/scan_chains.txt
CHECKS := scan-shift-tile scan-shift-top scan-capture four-state flat-timing clock-tree clock-slew layout-targets tm2-spacing \
    mbist-netlist antenna-strict-tile antenna-strict-top timing-model-check abstract-check

# the IDCODE and RTL that the four-state check reads, and flops beyond those named u_sync_* that the scan
# capture check must see capture as synchronizer first stages (none in this design; a metal ECO that
# builds a synchronizer from spare flops names them); empty takes each script's default
CHECKS_IDCODE ?=
CHECKS_RTL ?=
CHECKS_SYNC_FIRST ?=
CHECKS_TOP_SDC ?= constraints/tvd_top.sdc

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

# a spare flop given a design net and a clock but left off every chain must fail as a flop on no chain
.PHONY: scan-shift-bad
scan-shift-bad:
	@mkdir -p $(CHECKS_WORK)/scan_shift_bad
	python3 tests/spare_off_chain.py $(CHECKS_TOP_NETLIST) $(CHECKS_WORK)/scan_shift_bad/final.v \
	    > $(CHECKS_WORK)/scan_shift_bad/plant.log
	@spare=$$(sed -n 's/^spare_off_chain: \(\S*\) takes .*/\1/p' $(CHECKS_WORK)/scan_shift_bad/plant.log); \
	python3 scripts/scan_shift.py $(CHECKS_WORK)/scan_shift_bad/final.v $(CHECKS_TILE_NETLIST) --chain-report $(CHECKS_TOP_CHAINS) \
	    --work $(CHECKS_WORK)/scan_shift_bad > $(CHECKS_WORK)/scan_shift_bad/check.out; status=$$?; \
	cat $(CHECKS_WORK)/scan_shift_bad/plant.log $(CHECKS_WORK)/scan_shift_bad/check.out; \
	if [ -z "$$spare" ] || [ $$status -ne 1 ] \
	    || ! grep -qx "FAIL scan_shift: 1 scan flops are on no chain, first $$spare" $(CHECKS_WORK)/scan_shift_bad/check.out; then \
	    echo "FAIL scan-shift-bad: the shift check did not flag the used spare flop off its chain"; exit 1; fi; \
	echo "PASS scan-shift-bad"

scan-capture:
	python3 scripts/scan_capture.py $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST)$(if $(CHECKS_SYNC_FIRST), \
	    --extra-stages $(CHECKS_SYNC_FIRST)) --work $(CHECKS_WORK)/scan_capture

# a capture in which the held clocks shift too must fail on held flops and on synchronizer stages
.PHONY: scan-capture-bad
scan-capture-bad:
	@mkdir -p $(CHECKS_WORK)/scan_capture_bad
	@python3 scripts/scan_capture.py $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) --break-capture$(if $(CHECKS_SYNC_FIRST), \
	    --extra-stages $(CHECKS_SYNC_FIRST)) \
	    --work $(CHECKS_WORK)/scan_capture_bad > $(CHECKS_WORK)/scan_capture_bad/check.out; status=$$?; \
	cat $(CHECKS_WORK)/scan_capture_bad/check.out; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL scan_capture: .*held flops changed' $(CHECKS_WORK)/scan_capture_bad/check.out \
	    || ! grep -q 'synchronizer stages did not capture' $(CHECKS_WORK)/scan_capture_bad/check.out; then \
	    echo "FAIL scan-capture-bad: the capture check did not flag the early held clocks"; exit 1; fi; \
	echo "PASS scan-capture-bad"

four-state:
	python3 scripts/four_state.py$(if $(CHECKS_IDCODE), --idcode $(CHECKS_IDCODE))$(if $(CHECKS_RTL), \
	    --rtl $(CHECKS_RTL)) --work $(CHECKS_WORK)/four_state

flat-timing:
	python3 scripts/flat_timing.py --tile-signoff $(CHECKS_TILE_SIGNOFF) --top-signoff $(CHECKS_TOP_SIGNOFF) --sdc $(CHECKS_TOP_SDC) \
	    --work $(CHECKS_WORK)/flat_timing

clock-tree:
	python3 scripts/clock_tree.py --tile-signoff $(CHECKS_TILE_SIGNOFF) --top-signoff $(CHECKS_TOP_SIGNOFF) --sdc $(CHECKS_TOP_SDC) \
	    --work $(CHECKS_WORK)/clock_tree

layout-targets:
	openroad -python -exit scripts/layout_targets.py --tile $(CHECKS_TILE_ODB) --top $(CHECKS_TOP_ODB)

tm2-spacing:
	openroad -python -exit flow/top/check_tm2_spacing.py $(CHECKS_TOP_ODB)

mbist-netlist:
	python3 scripts/mbist_netlist.py --top-netlist $(CHECKS_TOP_NETLIST) --tile-netlist $(CHECKS_TILE_NETLIST) \
	    --work $(CHECKS_WORK)/mbist_netlist

CHECKS_TILE_GDS ?= $(CHECKS_BUILD)/tvd_tile/6_final.gds
CHECKS_TOP_GDS ?= $(CHECKS_BUILD)/tvd_top/6_final.gds
CHECKS_LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

antenna-strict-tile:
	python3 scripts/antenna_strict.py $(CHECKS_TILE_GDS) --top tvd_tile --work $(CHECKS_WORK)/antenna_strict_tile

antenna-strict-top:
	python3 scripts/antenna_strict.py $(CHECKS_TOP_GDS) --top tvd_top --work $(CHECKS_WORK)/antenna_strict_top

# the check must fail on the two unprotected gates of this layout and pass its third, diode-protected one
.PHONY: antenna-strict-bad
antenna-strict-bad:
	$(CHECKS_LAYOUT_PYTHON) tests/antenna_bad.py $(CHECKS_WORK)/antenna_bad/antenna_bad.gds
	@python3 scripts/antenna_strict.py $(CHECKS_WORK)/antenna_bad/antenna_bad.gds --top antenna_bad \
	    --work $(CHECKS_WORK)/antenna_bad > $(CHECKS_WORK)/antenna_bad/check.out; status=$$?; \
	cat $(CHECKS_WORK)/antenna_bad/check.out; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL antenna_strict: .* antenna markers in antenna_bad' $(CHECKS_WORK)/antenna_bad/check.out \
	    || ! grep -q ' markers at 2 places' $(CHECKS_WORK)/antenna_bad/check.out; then \
	    echo "FAIL antenna-strict-bad: the strict check did not flag exactly the two unprotected gates"; exit 1; fi; \
	echo "PASS antenna-strict-bad"

# the hand-off's timing models, made by make handoff
CHECKS_MODELS ?= $(HANDOFF)
CHECKS_HANDOFF ?= handoff

# make timing-model runs the model check alone
.PHONY: timing-model timing-model-check timing-model-bad
timing-model:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks CHECKS=timing-model-check

timing-model-check: $(CHECKS_HANDOFF)
	python3 scripts/timing_model_check.py --tile-signoff $(CHECKS_TILE_SIGNOFF) --top-signoff $(CHECKS_TOP_SIGNOFF) --sdc $(CHECKS_TOP_SDC) \
	    --models $(CHECKS_MODELS) --work $(CHECKS_WORK)/timing_model

# a copy of the slow model with the clock-to-output of m_axis_tvalid 0.5 ns late must fail on that port
timing-model-bad:
	@mkdir -p $(CHECKS_WORK)/timing_model_bad
	@python3 scripts/timing_model_check.py --tile-signoff $(CHECKS_TILE_SIGNOFF) --top-signoff $(CHECKS_TOP_SIGNOFF) --sdc $(CHECKS_TOP_SDC) \
	    --models $(CHECKS_MODELS) --corners slow --shift m_axis_tvalid rising_edge 0.5 \
	    --work $(CHECKS_WORK)/timing_model_bad > $(CHECKS_WORK)/timing_model_bad/check.out; status=$$?; \
	cat $(CHECKS_WORK)/timing_model_bad/check.out; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL timing_model: .*worst slow m_axis_tvalid ' $(CHECKS_WORK)/timing_model_bad/check.out \
	    || ! grep -Eq '^slow +m_axis_tvalid +max delay +1 .* -0\.5[0-9]{2}  FAIL$$' $(CHECKS_WORK)/timing_model_bad/check.out; then \
	    echo "FAIL timing-model-bad: the check did not flag the late clock-to-output of m_axis_tvalid"; exit 1; fi; \
	echo "PASS timing-model-bad"

.PHONY: clock-slew clock-slew-bad
clock-slew:
	python3 scripts/clock_slew.py --tile-signoff $(CHECKS_TILE_SIGNOFF) --top-signoff $(CHECKS_TOP_SIGNOFF) --sdc $(CHECKS_TOP_SDC) \
	    --work $(CHECKS_WORK)/clock_slew

# a limit of 50 ps must fail and name the pins over it
clock-slew-bad:
	@mkdir -p $(CHECKS_WORK)/clock_slew_bad
	@python3 scripts/clock_slew.py --tile-signoff $(CHECKS_TILE_SIGNOFF) --top-signoff $(CHECKS_TOP_SIGNOFF) --sdc $(CHECKS_TOP_SDC) --limit 0.05 \
	    --work $(CHECKS_WORK)/clock_slew_bad > $(CHECKS_WORK)/clock_slew_bad/check.out; status=$$?; \
	cat $(CHECKS_WORK)/clock_slew_bad/check.out; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL clock_slew: .* pins over 50 ps, worst [^ ]*/[^ ]* at ' $(CHECKS_WORK)/clock_slew_bad/check.out \
	    || [ ! -s $(CHECKS_WORK)/clock_slew_bad/pins_over.txt ]; then \
	    echo "FAIL clock-slew-bad: the slew check did not flag the pins over a 50 ps limit"; exit 1; fi; \
	echo "PASS clock-slew-bad"

# the hand-off abstract and port arrivals against those of release 1.1
# handoff.mk is read after this file, so the hand-off folder's default is repeated here for the prerequisite
CHECKS_TOP_LEF ?= $(or $(HANDOFF),$(BUILD)/handoff)/tvd_top.lef
CHECKS_ABSTRACT_REFERENCE ?= tests/cases/abstract/release_1.1.json

.PHONY: abstract-check-bad
abstract-check: $(CHECKS_TOP_LEF)
	python3 scripts/abstract_check.py --lef $(CHECKS_TOP_LEF) --report $(CHECKS_TOP_SIGNOFF)/report.json \
	    --reference $(CHECKS_ABSTRACT_REFERENCE)

# a copy of the abstract with m_axis_tvalid 0.48 um north must fail on that pin alone, and a copy of the
# report with the slow clk arrival 0.15 ns late on that arrival alone
abstract-check-bad: $(CHECKS_TOP_LEF)
	@mkdir -p $(CHECKS_WORK)/abstract_bad
	@python3 scripts/abstract_check.py --lef $(CHECKS_TOP_LEF) --report $(CHECKS_TOP_SIGNOFF)/report.json \
	    --reference $(CHECKS_ABSTRACT_REFERENCE) --move-pin m_axis_tvalid 0 0.48 \
	    --work $(CHECKS_WORK)/abstract_bad > $(CHECKS_WORK)/abstract_bad/pin.out; status=$$?; \
	grep -v '^PASS pin ' $(CHECKS_WORK)/abstract_bad/pin.out; \
	if [ $$status -ne 1 ] || [ $$(grep -c '^FAIL ' $(CHECKS_WORK)/abstract_bad/pin.out) -ne 2 ] \
	    || ! grep -q '^FAIL pin m_axis_tvalid: .* (moved 0 0.48 um)$$' $(CHECKS_WORK)/abstract_bad/pin.out \
	    || ! grep -qx 'FAIL abstract_check: 1 of [0-9]* items failed, first pin m_axis_tvalid' $(CHECKS_WORK)/abstract_bad/pin.out; then \
	    echo "FAIL abstract-check-bad: the check did not flag the moved m_axis_tvalid pin alone"; exit 1; fi
	@python3 scripts/abstract_check.py --lef $(CHECKS_TOP_LEF) --report $(CHECKS_TOP_SIGNOFF)/report.json \
	    --reference $(CHECKS_ABSTRACT_REFERENCE) --shift-arrival clk slow 0.15 \
	    --work $(CHECKS_WORK)/abstract_bad > $(CHECKS_WORK)/abstract_bad/arrival.out; status=$$?; \
	grep -v '^PASS pin ' $(CHECKS_WORK)/abstract_bad/arrival.out; \
	if [ $$status -ne 1 ] || [ $$(grep -c '^FAIL ' $(CHECKS_WORK)/abstract_bad/arrival.out) -ne 2 ] \
	    || ! grep -q '^FAIL arrival clk slow: .* difference +0.150 ns ' $(CHECKS_WORK)/abstract_bad/arrival.out \
	    || ! grep -qx 'FAIL abstract_check: 1 of [0-9]* items failed, first arrival clk slow' $(CHECKS_WORK)/abstract_bad/arrival.out; then \
	    echo "FAIL abstract-check-bad: the check did not flag the late slow clk arrival alone"; exit 1; fi
	@echo "PASS abstract-check-bad"

# power by group on each level's sign-off run, kept out of CHECKS because it judges no target
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECKS_WORK)/power_breakdown
	@python3 scripts/power_breakdown.py $(CHECKS_TILE_SIGNOFF) --detail --work $(CHECKS_WORK)/power_breakdown/tile \
	    > $(CHECKS_WORK)/power_breakdown/tile.txt; tile=$$?; \
	python3 scripts/power_breakdown.py $(CHECKS_TOP_SIGNOFF) --tile $(CHECKS_TILE_SIGNOFF) --detail \
	    --work $(CHECKS_WORK)/power_breakdown/top > $(CHECKS_WORK)/power_breakdown/top.txt; top=$$?; \
	cat $(CHECKS_WORK)/power_breakdown/tile.txt $(CHECKS_WORK)/power_breakdown/top.txt; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]
