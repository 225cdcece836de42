DECODER_HOLD_DIR ?= $(or $(BUILD),build)/unit/decoder_hold
DECODER_HOLD_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
DECODER_HOLD_SRAM := $(shell python3 -c "import sys; sys.path.insert(0, 'scripts'); import kit; print(' '.join(kit.sram_models()))")

.PHONY: decoder-hold

$(DECODER_HOLD_DIR)/cells.sv: scripts/kit.py
	mkdir -p $(@D)
	python3 -c "import sys; sys.path.insert(0, 'scripts'); import kit; \
	    print(kit.Library([kit.cell_lib('typ')]).models({'sg13g2_slgcp_1'}), end='')" > $@

$(DECODER_HOLD_DIR)/tvd_decoder_hold_tb: tb/tvd_decoder_hold_tb.sv $(DECODER_HOLD_RTL) $(DECODER_HOLD_DIR)/cells.sv
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-assign unique --x-initial unique --top-module tvd_decoder_hold_tb \
	    -j 4 --build-jobs 4 --Mdir $(@D)/obj -o ../tvd_decoder_hold_tb \
	    $(DECODER_HOLD_DIR)/cells.sv $(DECODER_HOLD_SRAM) $(DECODER_HOLD_RTL) tb/tvd_decoder_hold_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# the verdict needs BENCH PASS as the last line of the bench's own output and no ERROR line
decoder-hold: $(DECODER_HOLD_DIR)/tvd_decoder_hold_tb
	@log=$(DECODER_HOLD_DIR)/run.log; \
	$(DECODER_HOLD_DIR)/tvd_decoder_hold_tb +tck_phase_ns=7.3 +period_ns=9.708 \
	    +verilator+seed+1 +verilator+rand+reset+2 > $$log 2>&1; status=$$?; \
	verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	    echo "PASS decoder-hold: $$(grep -c '^PASS' $$log) checks, see $$log"; \
	else \
	    grep '^ERROR' $$log | head -n 5; \
	    echo "FAIL decoder-hold: exit $$status, last line '$$verdict', see $$log"; exit 1; \
	fi
