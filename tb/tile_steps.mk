TILE_STEPS_DIR ?= $(or $(BUILD),build)/unit/tile_steps
TILE_STEPS_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tvd_tile.json'))['files']))") rtl/top/tvd_halo.sv
TILE_STEPS_SRAM := $(shell python3 -c "import sys; sys.path.insert(0, 'scripts'); import kit; print(' '.join(kit.sram_models()))")
TILE_STEPS_RUNS ?= back_to_back:+gap=0 spaced:+gap=300,+stall_percent=30,+seed=2

.PHONY: tile-steps

$(TILE_STEPS_DIR)/cells.sv: scripts/kit.py
	mkdir -p $(@D)
	python3 -c "import sys; sys.path.insert(0, 'scripts'); import kit; \
	    print(kit.Library([kit.cell_lib('typ')]).models({'sg13g2_slgcp_1'}), end='')" > $@

$(TILE_STEPS_DIR)/tvd_tile_steps_tb: tb/tvd_tile_steps_tb.sv $(TILE_STEPS_RTL) $(TILE_STEPS_DIR)/cells.sv
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique --top-module tvd_tile_steps_tb -DTILE_STEPS_W16 \
	    -j 4 --build-jobs 4 --Mdir $(@D)/obj -o ../tvd_tile_steps_tb \
	    $(TILE_STEPS_DIR)/cells.sv $(TILE_STEPS_SRAM) $(TILE_STEPS_RTL) tb/tvd_tile_steps_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# each run must end in BENCH PASS with no ERROR line, and the target fails if any run did not
tile-steps: $(TILE_STEPS_DIR)/tvd_tile_steps_tb
	@failed=""; \
	for run in $(TILE_STEPS_RUNS); do \
	    name=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); log=$(TILE_STEPS_DIR)/$$name.log; \
	    $(TILE_STEPS_DIR)/tvd_tile_steps_tb $$plusargs +period_ns=9.708 \
	        +verilator+seed+1 +verilator+rand+reset+2 > $$log 2>&1; status=$$?; \
	    verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	        echo "PASS tile-steps $$name: $$(grep '^finished' $$log)"; \
	    else \
	        grep '^ERROR' $$log | head -n 5; grep '^ERROR.* unload: ' $$log | head -n 8; \
	        echo "FAIL tile-steps $$name: exit $$status, last line '$$verdict', see $$log"; \
	        failed="$$failed $$name"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL tile-steps:$$failed"; exit 1; fi; \
	echo "PASS tile-steps"
