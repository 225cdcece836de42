ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_CPUS ?= $(TOP_CPUS)
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

# committed files, or without git every file outside build/ and .git but those that .gitignore names
ECO_TREE := $(shell if [ -e .git ]; then git ls-files; else find . \( -path ./build -o -path ./.git -o -name __pycache__ \) \
    -prune -o -type f ! -name '*.pyc' -print | sed 's|^\./||' | LC_ALL=C sort; fi)

.PHONY: eco-src eco-model-test eco-synth eco-inputs

eco-src: $(ECO_STAMPS)/src_done
eco-synth: $(ECO_BUILD)/1_synth.v

# the copy is made again when a file of the tree, the list of files or a patch changes
$(ECO_STAMPS)/src: eco-inputs
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(ECO_TREE) $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patches in name order, with no fuzz, so that a hunk that does not match exactly stops the copy
$(ECO_STAMPS)/src_done: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	@echo "copy $(words $(ECO_TREE)) files to $(ECO_SRC)"
	@cp -P --parents $(ECO_TREE) $(ECO_SRC)
	@for file in $(ECO_PATCHES); do \
	    echo "patch $$file"; \
	    patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file \
	        || { echo "FAIL eco-src: $$file does not apply" >&2; exit 1; }; \
	done
	touch $@

eco-model-test: $(ECO_STAMPS)/src_done
	cd $(ECO_SRC) && python3 tests/test_model.py

# The copy is synthesized by its own flow/top/synth.tcl, which reads its own flow/top/config.tcl, from
# inside the copy, because the script writes to the configuration's BUILD_DIR and would otherwise replace
# build/tvd_top/1_synth.v. Both files must equal the base tree's, so the netlist comes from the base's script.
$(ECO_STAMPS)/1_synth: $(ECO_STAMPS)/src_done eco-inputs
	@$(TOP_STAMP) $@ $(ECO_SRC)/$(TOP_CONFIG) -vars "$(TOP_KIT_VARS) CLOCK_PERIOD SYNTH_* DONT_USE* TIE_* BUFFER_CELL" \
	    -files "$(ECO_SRC)/flow/top/synth.tcl $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/top/*.sv $(ECO_SRC)/rtl/tile/*.sv"

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/1_synth
	cmp flow/top/synth.tcl $(ECO_SRC)/flow/top/synth.tcl
	cmp $(TOP_CONFIG) $(ECO_SRC)/$(TOP_CONFIG)
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	cd $(ECO_SRC) && TMPDIR=/tmp TOP_RTL="$$(LC_ALL=C; echo rtl/common/*.sv rtl/top/*.sv)" \
	    TILE_RTL="$$(LC_ALL=C; echo rtl/tile/*.sv)" \
	    taskset -c $(ECO_CPUS) yosys -q -l $(CURDIR)/$(ECO_LOGS)/1_synth.log -c flow/top/synth.tcl
	cp $(ECO_SRC)/$(TOP_BUILD)/reports/synth_stat.txt $(ECO_SRC)/$(TOP_BUILD)/reports/synth_check.txt $(ECO_REPORTS)/
	cp $(ECO_SRC)/$(TOP_BUILD)/1_synth.v $@
