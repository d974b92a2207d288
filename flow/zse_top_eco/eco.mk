# RELEASE 1.1: STRIP ENABLE
# A functional ECO of the released top. The patches in eco/strip_enable
# change a copy of the RTL, testbench and model under build/, whose
# synthesis with the released settings is the ECO's reference netlist. The
# patch stage changes the released top's final database to that function,
# and the later stages are the released ones on the changed database. The
# partition is not touched.
ifndef TOP_ECO_MK
TOP_ECO_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: eco-sources eco-synth eco-final eco-views eco-own-checks check-eco-views signoff-function-eco eco-released-runs eco-model-test

ECO_DIR := $(BUILD)/eco/strip_enable
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/strip_enable/rtl.patch eco/strip_enable/tb.patch eco/strip_enable/model.patch
ECO_COPIED := $(sort $(wildcard rtl/*/*.v tb/*.* tb/scan/*.sv model/*.py))
TOP_ECO := $(BUILD)/zse_top_eco

# PATCHED COPY
$(ECO_SRC)/inputs.md5: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

# REFERENCE NETLIST
# The released synthesis settings on the patched RTL, in a make of its own
# so that the copy's files are listed once they exist.
ECO_TOP_RTL = $$(ls $(ECO_SRC)/rtl/common/*.v | sort) $(ECO_SRC)/rtl/strip/zse_strip.v $$(ls $(ECO_SRC)/rtl/top/*.v | sort)

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth-top TOP_RTL="$$(echo $(ECO_TOP_RTL))" TOP_SYNTH_DIR=$(ECO_DIR)/synth

# PATCH
# Copies the changed cones into the released top's final database, sweeps
# the dead gates, places the new cells with every other cell locked,
# stitches the new flops into the chains and routes what changed.
TOP_ECO_STAGE_ENV = $(TOP_STAGE_ENV) RELEASED_NETLIST=$(TOP)/synth/zse_top.v \
    CHANGED_NETLIST=$(ECO_DIR)/synth/zse_top.v RELEASED_CHAINS=$(TOP)/global/scan_chains.txt

$(TOP_ECO)/patch/inputs.md5: $(TOP_FINAL_DIR)/zse_top.odb $(TOP)/synth/zse_top.v $(ECO_DIR)/synth/zse_top.v \
    $(TOP)/global/scan_chains.txt $(TOP_BACKEND_INPUTS) flow/eco.tcl flow/zse_top_eco/patch.tcl flow/zse_top_eco/cones.py FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS))
$(TOP_ECO)/patch/zse_top.odb: $(TOP_ECO)/patch/inputs.md5
	$(call run_stage,zse_top,patch,$(TOP_FINAL_DIR)/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top_eco/patch.tcl,$(TOP_ECO_STAGE_ENV))
	@grep -E '^(roots|cells copied|patch:|drc|antenna)' $(@D)/patch.log

# POST-ROUTE ECO AND FINAL VIEWS
# The released stages, on the patched database.
$(TOP_ECO)/eco/inputs.md5: $(TOP_ECO)/patch/zse_top.odb $(TOP_BACKEND_INPUTS) flow/eco.tcl flow/zse_top/eco.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(PARTIAL_EXTRACT_ARGS) $(ECO_SETTINGS))
$(TOP_ECO)/eco/zse_top.odb: $(TOP_ECO)/eco/inputs.md5
	$(call run_stage,zse_top,eco,$(TOP_ECO)/patch/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/eco.tcl,$(TOP_STAGE_ENV) $(ECO_SETTINGS))
	@grep -E '^(eco [a-z]+:|drc|antenna)' $(@D)/eco.log

$(TOP_ECO)/final/inputs.md5: $(TOP_ECO)/eco/zse_top.odb $(TOP_BACKEND_INPUTS) flow/zse_top/finish.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS))
$(TOP_ECO)/final/zse_top.odb: $(TOP_ECO)/final/inputs.md5
	$(call run_stage,zse_top,finish,$(TOP_ECO)/eco/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/finish.tcl,$(TOP_STAGE_ENV))
	$(call top_figures,$(@D)/finish.log)

$(TOP_ECO)/final/zse_top.gds: $(TOP_ECO)/final/zse_top.odb $(STRIP)/views/zse_strip.gds $(STRIP)/views/zse_strip.lef \
    $(BUILD)/platform/$(SRAM_MASTER).lef flow/zse_top/gds.py
	klayout -zz -rd def_file=$(TOP_ECO)/final/zse_top.def -rd gds_file=$@ \
	    -rd sram_lef=$(BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(STRIP)/views/zse_strip.lef \
	    -rd strip_gds=$(STRIP)/views/zse_strip.gds -r flow/zse_top/gds.py > $(TOP_ECO)/final/gds.log 2>&1 \
	    || { tail -20 $(TOP_ECO)/final/gds.log; rm -f $@; exit 1; }
	@grep -E '^(pin shapes|GDS written)' $(TOP_ECO)/final/gds.log

# The released top first, in a make of its own as for its own stages, then
# the reference netlist, then the ECO's stages.
eco-final:
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(TOP_BACKEND_MK) -f $(TOP_ECO_MK) \
	    $(TOP_ECO)/final/zse_top.odb $(TOP_ECO)/final/zse_top.gds

ECO_VIEW_SETTINGS = TOP_VIEWS_DIR=$(TOP_ECO)/views TOP_VIEWS_DB=$(TOP_ECO)/final/zse_top.odb

eco-views: eco-final
	$(MAKE) --no-print-directory top-views $(ECO_VIEW_SETTINGS)

check-eco-views:
	$(MAKE) --no-print-directory check-top-views $(ECO_VIEW_SETTINGS)

# The patched model's self-test and its corruption test
eco-model-test: eco-sources
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/model/test_model.py --corrupt

# The ECO's function checks, on the patched copy, for CI
signoff-function-eco: eco-sources
	$(SIGNOFF_RUN) signoff/zse_top_eco.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_zse_top_eco

# OWN CHECKS ON THE ECO'D TOP
# The released top's checks with the ECO's netlist, layout, parasitics,
# stitching report, RTL and testbench, in a folder of their own.
ECO_CHECKS_DIR := $(BUILD)/checks_eco
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_TOP_NETLIST=$(TOP_ECO)/final/zse_top.v \
    CHECK_TOP_DEF=$(TOP_ECO)/final/zse_top.def CHECK_TOP_SPEF_ss=$(TOP_ECO)/final/zse_top_ss.spef \
    CHECK_TOP_SPEF_tt=$(TOP_ECO)/final/zse_top_tt.spef CHECK_TOP_SPEF_ff=$(TOP_ECO)/final/zse_top_ff.spef \
    CHECK_TOP_CHAINS=$(TOP_ECO)/patch/scan_chains.txt CHECK_BENCH=$(ECO_SRC)/tb/zse_tb.sv \
    POWER_SOURCES_DEF=$(TOP_ECO)/final/zse_top.def

eco-own-checks: eco-sources
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS) CHECK_RTL="$$(ls $(ECO_SRC)/rtl/*/*.v | sort | tr '\n' ' ')"

# RELEASED RUNS ON THE ECO
# Every run of the released testbench, in the patched bench, on the
# patched RTL, on the reference netlist and on the final netlists of the
# changed top and the partition, from an unknown start. The simulator's
# logs go to one folder for each design.
ECO_RUNS_DIR := $(ECO_DIR)/runs
ECO_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ECO_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM_MASTER).v

define eco_netlist_files
{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; echo $(ECO_CELL_MODELS)/primitives.v; echo $(ECO_CELL_MODELS)/sky130_fd_sc_hd.v; \
  echo $(ECO_SRAM_MODEL); echo $(1); echo $(2); echo $(ECO_SRC)/tb/zse_tb.sv; } > $(3)
endef

eco-released-runs: eco-sources
	@mkdir -p $(ECO_RUNS_DIR)
	@sed -e 's#^-y #-y $(ECO_SRC)/#' -e 's#^tb/#$(ECO_SRC)/tb/#' $(ECO_SRC)/tb/files.f > $(ECO_RUNS_DIR)/rtl.f
	@$(call eco_netlist_files,$(ECO_DIR)/synth/zse_top.v,$(STRIP)/synth/zse_strip.v,$(ECO_RUNS_DIR)/synth.f)
	@$(call eco_netlist_files,$(TOP_ECO)/final/zse_top.v,$(STRIP)/views/zse_strip.v,$(ECO_RUNS_DIR)/final.f)
	@status=0; \
	for design in rtl synth final; do \
	    echo "== released runs on the $$design files of the ECO"; \
	    BENCH_LOGS=$(ECO_RUNS_DIR)/$$design TB_FILES=$(ECO_RUNS_DIR)/$$design.f tools/sim/bench.sh all x || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "released runs on the ECO PASS"; else echo "released runs on the ECO FAIL"; exit 1; fi


# The patch stage's own check of its netlist must fail on the patched
# database with one added AND gate made an OR gate.
.PHONY: check-eco-patch-bad
check-eco-patch-bad:
	@mkdir -p $(ECO_CHECKS_DIR)/bad
	python3 tests/cases/changed_gate_dump.py $(TOP_ECO)/patch/patched.txt $(ECO_CHECKS_DIR)/bad/patched.txt
	@if python3 flow/zse_top_eco/cones.py --verify $(CELL_LIB_SLOW) $(ECO_DIR)/synth/zse_top.v \
	    $(ECO_CHECKS_DIR)/bad/patched.txt > $(ECO_CHECKS_DIR)/bad/verify.log 2>&1; then \
	    cat $(ECO_CHECKS_DIR)/bad/verify.log; echo "the check passed a bad input"; exit 1; fi
	@head -3 $(ECO_CHECKS_DIR)/bad/verify.log
	@echo "the check found the changed gate, as it must"


# PICTURE
# The ECO'd top's final layout, drawn as the released top's in make images.
.PHONY: eco-images
eco-images: eco-final
	@mkdir -p doc/images
	$(KLAYOUT) -zz -rd def_file=$(TOP_ECO)/final/zse_top.def \
	    -rd sram_lef=$(BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(STRIP)/views/zse_strip.lef \
	    -rd image=doc/images/zse_top_eco.png,doc/images/zse_top_eco_large.png -rd width=420,1200 \
	    -r flow/picture.py > $(TOP_ECO)/final/picture.log 2>&1 \
	    || { grep -v '^Warning' $(TOP_ECO)/final/picture.log | tail -20; exit 1; }


# FROZEN TABLE
# The cells that the patch removes and the registers that it adds are
# listed in signoff/zse_top_eco.frozen.toml, which eco-frozen writes from
# the patch stage and check-eco-frozen compares with it.
ECO_FROZEN := signoff/zse_top_eco.frozen.toml
ECO_FROZEN_START := build/zse_top/final/zse_top.def

.PHONY: eco-frozen check-eco-frozen check-eco-frozen-bad
eco-frozen:
	python3 flow/zse_top_eco/frozen.py $(TOP_ECO)/patch/frozen.txt $(ECO_FROZEN_START) > $(ECO_FROZEN)

# The table must differ from a patch list that lacks one removed gate.
check-eco-frozen-bad:
	@mkdir -p $(ECO_CHECKS_DIR)/bad
	@tail -n +2 $(TOP_ECO)/patch/frozen.txt > $(ECO_CHECKS_DIR)/bad/frozen.txt
	@python3 flow/zse_top_eco/frozen.py $(ECO_CHECKS_DIR)/bad/frozen.txt $(ECO_FROZEN_START) > $(ECO_CHECKS_DIR)/bad/frozen.toml
	@if cmp -s $(ECO_FROZEN) $(ECO_CHECKS_DIR)/bad/frozen.toml; then echo "the check passed a bad input"; exit 1; fi
	@echo "the frozen table differs from a list without $$(head -1 $(TOP_ECO)/patch/frozen.txt | cut -d' ' -f2), as it must"

check-eco-frozen:
	@mkdir -p $(ECO_CHECKS_DIR)
	@python3 flow/zse_top_eco/frozen.py $(TOP_ECO)/patch/frozen.txt $(ECO_FROZEN_START) > $(ECO_CHECKS_DIR)/frozen.toml
	@if cmp -s $(ECO_FROZEN) $(ECO_CHECKS_DIR)/frozen.toml; then echo "frozen table PASS"; \
	else diff $(ECO_FROZEN) $(ECO_CHECKS_DIR)/frozen.toml | head -20; echo "frozen table FAIL: $(ECO_FROZEN) differs from the patch stage's list"; exit 1; fi

endif
