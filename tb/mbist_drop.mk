MBIST_DROP_DIR ?= $(or $(BUILD),build)/unit/mbist_drop
MBIST_DROP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MBIST_DROP_SRAM := $(shell python3 -c "import sys; sys.path.insert(0, 'scripts'); import kit; print(' '.join(kit.sram_models()))")
MBIST_DROP_RUNS := test=raise_again,inject=1,seed=1 test=raise_again,inject=0,seed=2 \
    test=raise_again,inject=1,seed=3,tck_phase_ns=31.9 test=drop_write,seed=1 test=drop_trst,seed=2,tck_phase_ns=31.9 test=reopen

.PHONY: mbist-drop

$(MBIST_DROP_DIR)/cells.sv: scripts/kit.py
	mkdir -p $(@D)
	python3 -c "import sys; sys.path.insert(0, 'scripts'); import kit; \
	    print(kit.Library([kit.cell_lib('typ')]).models({'sg13g2_slgcp_1'}), end='')" > $@

$(MBIST_DROP_DIR)/tvd_mbist_drop_tb: tb/tvd_mbist_drop_tb.sv $(MBIST_DROP_RTL) $(MBIST_DROP_DIR)/cells.sv
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-assign unique --x-initial unique --top-module tvd_mbist_drop_tb \
	    -j 4 --build-jobs 4 --Mdir $(@D)/obj -o ../tvd_mbist_drop_tb \
	    $(MBIST_DROP_DIR)/cells.sv $(MBIST_DROP_SRAM) $(MBIST_DROP_RTL) tb/tvd_mbist_drop_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# runs as the extra bench in signoff/tvd_top.toml does, and fails unless every run ends in BENCH PASS with no ERROR line
mbist-drop: $(MBIST_DROP_DIR)/tvd_mbist_drop_tb
	@failed=""; \
	for run in $(MBIST_DROP_RUNS); do \
	    log=$(MBIST_DROP_DIR)/$$(echo $${run#test=} | tr ',=' '__').log; \
	    $(MBIST_DROP_DIR)/tvd_mbist_drop_tb $$(echo ,$$run | sed 's/,/ +/g') +period_ns=9.708 \
	        +verilator+seed+1 +verilator+rand+reset+2 > $$log 2>&1; status=$$?; \
	    verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	        echo "PASS mbist-drop $$run: $$(grep '^run .* checks' $$log)"; \
	    else \
	        grep '^ERROR' $$log | head -n 5; \
	        echo "FAIL mbist-drop $$run: exit $$status, last line '$$verdict', see $$log"; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL mbist-drop:$$failed"; exit 1; fi; \
	echo "PASS mbist-drop"
