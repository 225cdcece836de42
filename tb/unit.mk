UNIT_BUILD ?= $(or $(BUILD),build)/unit
UNIT_COLLECT_DIR := $(UNIT_BUILD)/collect
UNIT_COLLECT_SEEDS ?= 1 2 3 4
UNIT_COLLECT_WIDTHS ?= 32 16
UNIT_COLLECT_GROUPS ?= 500
UNIT_COLLECT_RTL := rtl/common/tvd_clock_gate.sv rtl/top/tvd_collect.sv rtl/top/tvd_axis_out.sv

.PHONY: unit-collect unit-collect-bad

# clock gate model written from the kit's Liberty, as the own checks do
$(UNIT_COLLECT_DIR)/cells.sv: scripts/kit.py
	mkdir -p $(@D)
	python3 -c "import sys; sys.path.insert(0, 'scripts'); import kit; \
	    print(kit.Library([kit.cell_lib('typ')]).models({'sg13g2_slgcp_1'}), end='')" > $@

$(UNIT_COLLECT_DIR)/w%/tvd_collect_tb: tb/tvd_collect_tb.sv $(UNIT_COLLECT_RTL) $(UNIT_COLLECT_DIR)/cells.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique --top-module tvd_collect_tb -GTILE_COLS=$* \
	    -j 4 --build-jobs 4 --Mdir $(@D)/obj -o ../tvd_collect_tb \
	    $(UNIT_COLLECT_DIR)/cells.sv $(UNIT_COLLECT_RTL) tb/tvd_collect_tb.sv > $(@D)/build.log 2>&1 \
	    || { tail -n 20 $(@D)/build.log; exit 1; }

# every seed at every width runs, and the target fails at the end if one of them did not print BENCH PASS last
unit-collect: $(foreach width,$(UNIT_COLLECT_WIDTHS),$(UNIT_COLLECT_DIR)/w$(width)/tvd_collect_tb)
	@failed=""; \
	for width in $(UNIT_COLLECT_WIDTHS); do \
	    for seed in $(UNIT_COLLECT_SEEDS); do \
	        log=$(UNIT_COLLECT_DIR)/w$$width/seed$$seed.log; \
	        $(UNIT_COLLECT_DIR)/w$$width/tvd_collect_tb +seed=$$seed +groups=$(UNIT_COLLECT_GROUPS) \
	            +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; status=$$?; \
	        verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	        if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	            echo "PASS TILE_COLS $$width seed $$seed: $$(grep '^seed' $$log)"; \
	        else \
	            echo "FAIL TILE_COLS $$width seed $$seed: see $$log"; grep '^ERROR' $$log | head -n 5; \
	            failed="$$failed w$$width/seed$$seed"; \
	        fi; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL unit-collect:$$failed"; exit 1; fi; \
	echo "PASS unit-collect"

# the model loses one beat of the first group, so the bench must report a mismatch and fail
unit-collect-bad: $(UNIT_COLLECT_DIR)/w32/tvd_collect_tb
	@log=$(UNIT_COLLECT_DIR)/w32/drop_beat.log; \
	$(UNIT_COLLECT_DIR)/w32/tvd_collect_tb +seed=1 +groups=20 +drop_beat \
	    +verilator+seed+1 +verilator+rand+reset+2 > $$log 2>&1; \
	grep '^ERROR' $$log | head -n 3; grep '^BENCH' $$log; \
	if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && grep -q '^ERROR.*expected tuser' $$log; then \
	    echo "PASS unit-collect-bad: the bench failed on the dropped beat"; \
	else \
	    echo "FAIL unit-collect-bad: the bench did not report the dropped beat, see $$log"; exit 1; \
	fi
