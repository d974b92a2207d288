# RELEASE 3.1: REPAIRS OF THE MERGER AND THE SEQUENCER
# The patches in eco/repairs change a copy of the release 2.1 copy
# (eco/strip_enable, then eco/clear_dropped, on rtl/, tb/ and model/). The
# partition and the top of the speed grade are synthesized and laid out
# again from that copy (flow/zse_top_83/grade.mk).
ifndef REPAIRS_MK
REPAIRS_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: repair-sources repair-synth repair-released-runs repair-runs-bad

REPAIR_DIR := $(BUILD)/eco/repairs
REPAIR_SRC := $(REPAIR_DIR)/src
REPAIR_PATCHES := eco/repairs/rtl.patch eco/repairs/tb.patch
REPAIR_RUNS := dense_strip dense_random reset_edges reset_first_frame

# PATCHED COPY
$(REPAIR_SRC)/inputs.md5: $(FIX_SRC)/applied $(ECO_PATCHES) $(FIX_PATCHES) $(ECO_COPIED) $(REPAIR_PATCHES) FORCE
	$(stamp)

$(REPAIR_SRC)/applied: $(REPAIR_SRC)/inputs.md5
	rm -rf $(REPAIR_SRC)/rtl $(REPAIR_SRC)/tb $(REPAIR_SRC)/model
	cp -r $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/model $(REPAIR_SRC)/
	for patch in $(REPAIR_PATCHES); do \
	    patch -d $(REPAIR_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

repair-sources: fix-sources
	$(MAKE) --no-print-directory $(REPAIR_SRC)/applied

# The partition's files of the copy, named before the copy exists
REPAIR_STRIP_RTL := $(addprefix $(REPAIR_SRC)/rtl/common/,$(notdir $(sort $(wildcard rtl/common/*.v)))) \
    $(addprefix $(REPAIR_SRC)/rtl/strip/,$(notdir $(sort $(wildcard rtl/strip/*.v))))
REPAIR_ADDED_TOP := zse_scan_mux.v
REPAIR_TOP_RTL := $(addprefix $(REPAIR_SRC)/rtl/common/,$(notdir $(sort $(wildcard rtl/common/*.v)))) \
    $(REPAIR_SRC)/rtl/strip/zse_strip.v \
    $(addprefix $(REPAIR_SRC)/rtl/top/,$(sort $(notdir $(wildcard rtl/top/*.v)) $(REPAIR_ADDED_TOP)))

# TOP NETLIST
repair-synth: repair-sources
	$(MAKE) --no-print-directory synth-top TOP_RTL="$(REPAIR_TOP_RTL)" TOP_SYNTH_DIR=$(REPAIR_DIR)/synth

# BENCH RUNS
# Every run of the testbench, the released ones, clear_dropped and the
# repairs' own, on the copy's RTL, on the synthesized netlists and on the
# final netlists of both levels, from an unknown start. REPAIR_DESIGNS
# names which, REPAIR_LAYOUT the build folder of the layout, and
# REPAIR_PERIOD_NS the bench's clock.
REPAIR_RUNS_DIR := $(REPAIR_DIR)/runs
REPAIR_DESIGNS ?= rtl synth
REPAIR_LAYOUT ?= $(BUILD)
REPAIR_PERIOD_NS ?= 12.0

repair-released-runs: repair-synth
	@mkdir -p $(REPAIR_RUNS_DIR)
	@sed -e 's#^-y #-y $(REPAIR_SRC)/#' -e 's#^tb/#$(REPAIR_SRC)/tb/#' $(REPAIR_SRC)/tb/files.f > $(REPAIR_RUNS_DIR)/rtl.f
	@{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; echo $(ECO_CELL_MODELS)/primitives.v; echo $(ECO_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  echo $(ECO_SRAM_MODEL); echo $(REPAIR_DIR)/synth/zse_top.v; echo $(STRIP)/synth/zse_strip.v; echo $(REPAIR_SRC)/tb/zse_tb.sv; } > $(REPAIR_RUNS_DIR)/synth.f
	@{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; echo $(ECO_CELL_MODELS)/primitives.v; echo $(ECO_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  echo $(ECO_SRAM_MODEL); echo $(REPAIR_LAYOUT)/zse_top_compact/final/zse_top.v; echo $(REPAIR_LAYOUT)/zse_strip/views/zse_strip.v; \
	  echo $(REPAIR_SRC)/tb/zse_tb.sv; } > $(REPAIR_RUNS_DIR)/final.f
	@status=0; \
	for design in $(REPAIR_DESIGNS); do \
	    echo "== every run on the $$design files of the repaired copy"; \
	    for runs in all "strip_off strip_rate enable_timing enable_resets clear_dropped $(REPAIR_RUNS)"; do \
	        PERIOD_NS=$(REPAIR_PERIOD_NS) BENCH_LOGS=$(REPAIR_RUNS_DIR)/$$design TB_FILES=$(REPAIR_RUNS_DIR)/$$design.f \
	            tools/sim/bench.sh "$$runs" x || status=1; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "runs on the repaired copy PASS"; else echo "runs on the repaired copy FAIL"; exit 1; fi

# The repairs' own runs must fail on the RTL before the repairs, the
# doubly patched copy of release 3.0, with the repaired testbench.
repair-runs-bad: repair-sources
	@mkdir -p $(REPAIR_RUNS_DIR)/before
	@sed -e 's#^-y #-y $(FIX_SRC)/#' -e 's#^tb/#$(REPAIR_SRC)/tb/#' $(REPAIR_SRC)/tb/files.f > $(REPAIR_RUNS_DIR)/before/rtl.f
	@status=0; \
	for run in $(REPAIR_RUNS); do \
	    if PERIOD_NS=$(REPAIR_PERIOD_NS) BENCH_LOGS=$(REPAIR_RUNS_DIR)/before TB_FILES=$(REPAIR_RUNS_DIR)/before/rtl.f \
	        tools/sim/bench.sh $$run x; then \
	        echo "$$run passed on the RTL before the repairs"; status=1; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "every run of the repairs failed before them, as it must"; else exit 1; fi

endif
