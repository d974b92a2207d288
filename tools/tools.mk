# TOOLS
SYNTHESIS ?= gatesyn
ROUTER ?= laypnr -no_init -no_splash -exit -threads $(THREADS)
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
THREADS ?= 4
BUILD ?= build

# ROUTER OPTIONS
# The router's tree builder spends skew on timing unless its skew is bounded.
CTS_ARGS ?= -max_skew 0.25
# The top's H-tree stage extracts the drawn tree while the rest of the top is
# unrouted, and the router's extractor keeps no parasitics of such a layout
# without this option.
PARTIAL_EXTRACT_ARGS ?= -allow_connection_faults

# KIT
SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_MASTER).lef
CELL_LIB_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# SOURCES
STRIP_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/strip/*.v))
TOP_RTL = $(sort $(wildcard rtl/common/*.v)) rtl/strip/zse_strip.v $(sort $(wildcard rtl/top/*.v))
STRIP_SDC = $(STRIP_SDC_STEM).func.sdc
TOP_SDC = $(TOP_SDC_STEM).func.sdc

# The top takes the partition as a black box, timed by its slow view once
# the partition's layout has written one.
STRIP_VIEW_LIB ?= $(BUILD)/zse_strip/views/zse_strip_ss.lib
STRIP_VIEW_LEF ?= $(BUILD)/zse_strip/views/zse_strip.lef
STRIP_VIEWS = $(wildcard $(STRIP_VIEW_LIB) $(STRIP_VIEW_LEF))

# Extra words for a trial, such as STRIP_PARAMETERS=OUT_FIFO_DEPTH=16 with
# STRIP_SYNTH_DIR set to a scratch folder.
STRIP_PARAMETERS ?=
STRIP_SYNTH_DIR ?= $(BUILD)/zse_strip/synth
TOP_SYNTH_DIR ?= $(BUILD)/zse_top/synth

# CONTENT STAMPS
# A stage is redone when the sums of its inputs or its settings change, not
# when a file is merely touched. The stamp is rewritten only on a change.
define write_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth-strip synth-top equiv-strip equiv-strip-bad FORCE
FORCE:

# SYNTHESIS
synth-strip: $(STRIP_SYNTH_DIR)/zse_strip.v $(STRIP_SYNTH_DIR)/zse_strip.sdc
synth-top: $(TOP_SYNTH_DIR)/zse_top.v $(TOP_SYNTH_DIR)/zse_top.sdc

$(STRIP_SYNTH_DIR)/inputs.md5: $(STRIP_RTL) $(STRIP_SDC) tools/synth.tcl $(CELL_LIB_SLOW) FORCE
	$(call write_stamp,$(SYNTHESIS) $(STRIP_PARAMETERS))

$(STRIP_SYNTH_DIR)/zse_strip.v: $(STRIP_SYNTH_DIR)/inputs.md5
	DESIGN=zse_strip OUTPUT_DIR=$(@D) THREADS=$(THREADS) \
	RTL_FILES="$(STRIP_RTL)" SDC_FILE=$(STRIP_SDC) \
	BLACKBOXES= PARAMETERS="$(STRIP_PARAMETERS)" MACRO_LIBS= MACRO_LEFS= \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log || true

$(STRIP_SYNTH_DIR)/zse_strip.sdc: $(STRIP_SDC) $(STRIP_TAP_SDC)
	@mkdir -p $(@D)
	cp $(STRIP_SDC) $@
	cp $(STRIP_TAP_SDC) $(@D)/

$(TOP_SYNTH_DIR)/inputs.md5: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(CELL_LIB_SLOW) $(SRAM_LIB) $(SRAM_LEF) $(STRIP_VIEWS) FORCE
	$(call write_stamp,$(SYNTHESIS) $(STRIP_VIEWS))

$(TOP_SYNTH_DIR)/zse_top.v: $(TOP_SYNTH_DIR)/inputs.md5
	DESIGN=zse_top OUTPUT_DIR=$(@D) THREADS=$(THREADS) \
	RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
	BLACKBOXES=zse_strip PARAMETERS= \
	MACRO_LIBS="$(SRAM_LIB) $(filter %.lib,$(STRIP_VIEWS))" \
	MACRO_LEFS="$(SRAM_LEF) $(filter %.lef,$(STRIP_VIEWS))" \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log || true

$(TOP_SYNTH_DIR)/zse_top.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	cp $(TOP_SDC) $@

# EQUIVALENCE
# The strip's last netlist of the flow against its RTL, with scan held off.
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQUIV_NETLIST ?= $(BUILD)/zse_strip/place/zse_strip.v
EQUIV_DIR ?= $(BUILD)/zse_strip/equiv

equiv-strip: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.md5: $(EQUIV_NETLIST) $(STRIP_RTL) $(STRIP_SYNTH_DIR)/zse_strip.v tools/zse_strip.equiv.yaml tools/drop_outputs.tcl FORCE
	$(call write_stamp,$(EQUIVALENCE))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.md5
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	$(SYNTHESIS) ref --top zse_strip --lib $(CELL_LIB_SLOW) --remove-port scan_out \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(STRIP_RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(EQUIV_NETLIST) $(@D)/in/net.v scan_out
	cp -r $(STRIP_SYNTH_DIR)/stages $(@D)/in/stages
	sed -e 's|@THREADS@|$(THREADS)|' -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' tools/zse_strip.equiv.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
	touch $@

# The check must fail on a netlist with one gate changed.
EQUIV_BAD_DIR ?= $(BUILD)/zse_strip/equiv_bad

equiv-strip-bad: $(STRIP_SYNTH_DIR)/zse_strip.v
	mkdir -p $(EQUIV_BAD_DIR)
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $< > $(EQUIV_BAD_DIR)/zse_strip.v
	@if cmp -s $< $(EQUIV_BAD_DIR)/zse_strip.v; then echo "no gate was changed"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-strip \
	    EQUIV_NETLIST=$(EQUIV_BAD_DIR)/zse_strip.v EQUIV_DIR=$(EQUIV_BAD_DIR)/run; then \
	    echo "the check passed a changed netlist"; exit 1; fi
	@grep -q 'exit 1)' $(EQUIV_BAD_DIR)/run/eqcheck.log || { echo "the check failed without finding the difference"; exit 1; }
	@echo "the check found the changed gate, as it must"

# EQUIVALENCE OF THE RELEASE 2.1 FIX
# The mapped netlist of the compact top's fix against the doubly patched
# RTL, the partition a black box and the SRAMs by their Liberty, in
# functional mode from both resets. The scan outputs go, and each lock-up
# latch takes scan_in again (tools/scan_ends.tcl).
FIX_EQUIV_DIR ?= $(BUILD)/zse_top_compact_eco/equiv
FIX_EQUIV_NETLIST ?= $(BUILD)/zse_top_compact_eco/map/zse_top.v
FIX_EQUIV_RTL = $$(ls $(BUILD)/eco/clear_dropped/src/rtl/common/*.v | sort) $(BUILD)/eco/clear_dropped/src/rtl/strip/zse_strip.v \
    $$(ls $(BUILD)/eco/clear_dropped/src/rtl/top/*.v | sort)
SRAM_LIB_FLOW = $(BUILD)/platform/$(SRAM_MASTER)_TT_1p8V_25C.lib

$(FIX_EQUIV_DIR)/inputs.md5: $(FIX_EQUIV_NETLIST) $(BUILD)/eco/clear_dropped/src/applied tools/zse_top_fix.equiv.yaml \
    tools/drop_outputs.tcl tools/scan_ends.tcl FORCE
	$(call write_stamp,$(EQUIVALENCE))

$(FIX_EQUIV_DIR)/passed: $(FIX_EQUIV_DIR)/inputs.md5
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	$(SYNTHESIS) ref --top zse_top --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_FLOW) --blackbox zse_strip --remove-port scan_out \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(FIX_EQUIV_RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(FIX_EQUIV_NETLIST) $(@D)/in/open.v scan_out
	tclsh tools/scan_ends.tcl $(@D)/in/open.v $(@D)/in/net.v
	cp -r $(BUILD)/eco/clear_dropped/synth/stages $(@D)/in/stages
	sed -e 's|@THREADS@|$(THREADS)|' -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB_FLOW))|' \
	    tools/zse_top_fix.equiv.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -1 eqcheck.log | cut -c1-300; \
	    if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
	touch $@

.PHONY: fix-equiv fix-equiv-bad
fix-equiv: $(FIX_EQUIV_DIR)/passed

# The proof must fail on the mapped netlist with the ID bit's OR gate made
# an AND gate.
fix-equiv-bad: $(FIX_EQUIV_NETLIST)
	mkdir -p $(FIX_EQUIV_DIR)_bad
	sed '/spare_[0-9]*_or2_1_[0-9]/s/sky130_fd_sc_hd__or2_1/sky130_fd_sc_hd__and2_1/' $< > $(FIX_EQUIV_DIR)_bad/zse_top.v
	@if cmp -s $< $(FIX_EQUIV_DIR)_bad/zse_top.v; then echo "no gate was changed"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fix-equiv \
	    FIX_EQUIV_NETLIST=$(FIX_EQUIV_DIR)_bad/zse_top.v FIX_EQUIV_DIR=$(FIX_EQUIV_DIR)_bad/run; then \
	    echo "the proof passed a changed netlist"; exit 1; fi
	@echo "the proof failed on the changed gate, as it must"
