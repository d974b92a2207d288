# RELEASE 2.1: CLEAR OF THE DROPPED-TRIGGER COUNT
# The patches in eco/clear_dropped change a copy of the release 1.1 copy
# (eco/strip_enable applied to rtl/, tb/ and model/). Its synthesis with the
# released settings is the reference netlist of the compact top's
# metal-only fix.
ifndef COMPACT_ECO_FUNCTION_MK
COMPACT_ECO_FUNCTION_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: fix-sources fix-synth fix-model-test signoff-function-fix fix-released-runs

FIX_DIR := $(BUILD)/eco/clear_dropped
FIX_SRC := $(FIX_DIR)/src
FIX_PATCHES := eco/clear_dropped/rtl.patch eco/clear_dropped/tb.patch eco/clear_dropped/model.patch
COMPACT_FIX := $(BUILD)/zse_top_compact_eco

# PATCHED COPY
$(FIX_SRC)/inputs.md5: $(ECO_SRC)/applied $(ECO_PATCHES) $(ECO_COPIED) $(FIX_PATCHES) FORCE
	$(stamp)

$(FIX_SRC)/applied: $(FIX_SRC)/inputs.md5
	rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/model
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do \
	    patch -d $(FIX_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

fix-sources: eco-sources
	$(MAKE) --no-print-directory $(FIX_SRC)/applied

# REFERENCE NETLIST
FIX_TOP_RTL = $$(ls $(FIX_SRC)/rtl/common/*.v | sort) $(FIX_SRC)/rtl/strip/zse_strip.v $$(ls $(FIX_SRC)/rtl/top/*.v | sort)

fix-synth: fix-sources
	$(MAKE) --no-print-directory synth-top TOP_RTL="$$(echo $(FIX_TOP_RTL))" TOP_SYNTH_DIR=$(FIX_DIR)/synth

# The patched model's self-test and its corruption test
fix-model-test: fix-sources
	python3 $(FIX_SRC)/model/test_model.py
	python3 $(FIX_SRC)/model/test_model.py --corrupt

# The fix's function checks, on the patched copy, for CI
signoff-function-fix: fix-sources
	$(SIGNOFF_RUN) signoff/zse_top_compact_eco.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_zse_top_compact_eco

# RELEASED RUNS ON THE FIX
# Every run of the released testbench and the fix's own run, in the
# doubly patched bench, on the patched RTL and on its reference netlist,
# from an unknown start. FIX_DESIGNS may add "final" once the fix's
# layout stands.
FIX_RUNS_DIR := $(FIX_DIR)/runs
FIX_DESIGNS ?= rtl synth

fix-released-runs: fix-synth
	@mkdir -p $(FIX_RUNS_DIR)
	@sed -e 's#^-y #-y $(FIX_SRC)/#' -e 's#^tb/#$(FIX_SRC)/tb/#' $(FIX_SRC)/tb/files.f > $(FIX_RUNS_DIR)/rtl.f
	@{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; echo $(ECO_CELL_MODELS)/primitives.v; echo $(ECO_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  echo $(ECO_SRAM_MODEL); echo $(FIX_DIR)/synth/zse_top.v; echo $(STRIP)/synth/zse_strip.v; echo $(FIX_SRC)/tb/zse_tb.sv; } > $(FIX_RUNS_DIR)/synth.f
	@{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; echo $(ECO_CELL_MODELS)/primitives.v; echo $(ECO_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  echo $(ECO_SRAM_MODEL); echo $(COMPACT_FIX)/final/zse_top.v; echo $(STRIP)/views/zse_strip.v; echo $(FIX_SRC)/tb/zse_tb.sv; } > $(FIX_RUNS_DIR)/final.f
	@status=0; \
	for design in $(FIX_DESIGNS); do \
	    echo "== released runs and clear_dropped on the $$design files of the fix"; \
	    BENCH_LOGS=$(FIX_RUNS_DIR)/$$design TB_FILES=$(FIX_RUNS_DIR)/$$design.f tools/sim/bench.sh all x || status=1; \
	    BENCH_LOGS=$(FIX_RUNS_DIR)/$$design TB_FILES=$(FIX_RUNS_DIR)/$$design.f tools/sim/bench.sh clear_dropped x || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "released runs on the fix PASS"; else echo "released runs on the fix FAIL"; exit 1; fi

endif
