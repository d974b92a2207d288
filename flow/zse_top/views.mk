# TOP VIEWS
# The top's abstract, its Liberty at each corner and its constraints as
# read, from its final database. TOP_VIEWS_DB names that database, and
# the parasitics, netlist and GDS of the same stage lie beside it.
.PHONY: top-views check-top-views check-top-views-bad

TOP_VIEWS_DIR ?= $(TOP)/views
TOP_VIEWS_DB ?= $(TOP_FINAL_DIR)/zse_top.odb
TOP_VIEWS_SOURCE = $(patsubst %/,%,$(dir $(TOP_VIEWS_DB)))
TOP_VIEW_CORNERS := ss tt ff
TOP_VIEW_FILES := $(TOP_VIEWS_DIR)/zse_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS_DIR)/zse_top_$(corner).lib) \
    $(TOP_VIEWS_DIR)/zse_top.sdc $(TOP_VIEWS_DIR)/zse_top_shift.sdc

# Each corner's Liberty is written in a session of its own, with only that
# corner's cells, the partition's view of that corner and the top's
# parasitics of that corner.
$(TOP_VIEWS_DIR)/inputs.md5: $(TOP_VIEWS_DB) $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS_SOURCE)/zse_top_$(corner).spef $(STRIP)/views/zse_strip_$(corner).lib) \
        $(BUILD)/platform/$(SRAM_MASTER)_TT_1p8V_25C.lib $(TOP_SDC_STEM).func.sdc $(TOP_SDC_STEM).shift.sdc \
        flow/settings.tcl flow/checks.tcl flow/zse_top/views.tcl FORCE
	$(stamp)

$(TOP_VIEWS_DIR)/zse_top.lef: $(TOP_VIEWS_DIR)/inputs.md5
	$(call run_stage,zse_top,abstract,$(TOP_VIEWS_DB),$(TOP_FLOW_SDC),flow/zse_top/views.tcl,VIEW=abstract)
	@grep -E '^abstract' $(@D)/abstract.log

$(TOP_VIEWS_DIR)/zse_top_%.lib: $(TOP_VIEWS_DIR)/inputs.md5
	$(call run_stage,zse_top,lib_$*,$(TOP_VIEWS_DB),$(TOP_FLOW_SDC),flow/zse_top/views.tcl,\
	    VIEW=liberty CORNER=$* SPEF_FILE=$(TOP_VIEWS_SOURCE)/zse_top_$*.spef STRIP_LIBERTY=$(STRIP)/views/zse_strip_$*.lib)
	@grep -E '^(AXI4-Lite|anchored|view)' $(@D)/lib_$*.log

# The constraints of both modes as sign-off reads them, at the slow corner.
$(TOP_VIEWS_DIR)/zse_top.sdc: $(TOP_VIEWS_DIR)/inputs.md5
	$(call run_stage,zse_top,sdc_func,$(TOP_VIEWS_DB),$(TOP_SDC_STEM).func.sdc,flow/zse_top/views.tcl,\
	    VIEW=constraints CORNER=ss SIGNOFF_MODE=func WRITE_SDC=$@ \
	    SPEF_FILE=$(TOP_VIEWS_SOURCE)/zse_top_ss.spef STRIP_LIBERTY=$(STRIP)/views/zse_strip_ss.lib)
	@grep -E '^constraints' $(@D)/sdc_func.log

$(TOP_VIEWS_DIR)/zse_top_shift.sdc: $(TOP_VIEWS_DIR)/inputs.md5
	$(call run_stage,zse_top,sdc_shift,$(TOP_VIEWS_DB),$(TOP_SDC_STEM).shift.sdc,flow/zse_top/views.tcl,\
	    VIEW=constraints CORNER=ss SIGNOFF_MODE=shift WRITE_SDC=$@ \
	    SPEF_FILE=$(TOP_VIEWS_SOURCE)/zse_top_ss.spef STRIP_LIBERTY=$(STRIP)/views/zse_strip_ss.lib)
	@grep -E '^constraints' $(@D)/sdc_shift.log

top-views: $(TOP_VIEW_FILES)

# READ-BACK
# The abstract against the database and the GDS, and the slow Liberty
# against flat timing of both levels at ss, as flow/check/flat_load.tcl
# loads them, with the model's own constraints.
TOP_VIEWS_GDS ?= $(TOP_VIEWS_SOURCE)/zse_top.gds
TOP_READBACK_DIR := $(TOP_VIEWS_DIR)/readback
TOP_READBACK_LIBERTY ?= $(TOP_VIEWS_DIR)/zse_top_ss.lib

define top_readback_liberty
env READBACK=liberty MODE=func CORNER=ss CORNER_NAME=$(CHECK_CORNER_ss) \
    CELL_LIBERTY=$(CHECK_LIBERTY_ss) SRAM_LIBERTY=$(CHECK_SRAM_LIBERTY) \
    TOP_NETLIST=$(TOP_VIEWS_SOURCE)/zse_top.v STRIP_NETLIST=$(STRIP)/views/zse_strip.v \
    TOP_SPEF=$(TOP_VIEWS_SOURCE)/zse_top_ss.spef STRIP_SPEF=$(STRIP)/views/zse_strip_ss.spef \
    SDC_FILE=$(TOP_SDC_STEM).func.sdc BLOCK_VIEWS=1 LIBERTY_FILE=$(1) OUTPUT_DIR=$(dir $(2)) \
    $(ROUTER) flow/zse_top/readback.tcl > $(2) 2>&1
endef

# Read-back lines without the tool's own
define top_readback_lines
grep -v -E '^(generated-by|read |\[INFO|\[WARNING|netlists:|parasitics:|mode func)' $(1) || true
endef

check-top-views: $(TOP_VIEW_FILES)
	@mkdir -p $(TOP_READBACK_DIR)
	@status=0; \
	$(KLAYOUT) -zz -r flow/zse_top/gds_pins.py -rd gds_file=$(TOP_VIEWS_GDS) -rd out_file=$(TOP_READBACK_DIR)/gds_pins.txt \
	    > $(TOP_READBACK_DIR)/gds_pins.log 2>&1 || status=1; \
	cat $(TOP_READBACK_DIR)/gds_pins.log; \
	env READBACK=abstract DATABASE=$(TOP_VIEWS_DB) LEF_FILE=$(TOP_VIEWS_DIR)/zse_top.lef GDS_PINS=$(TOP_READBACK_DIR)/gds_pins.txt \
	    $(ROUTER) flow/zse_top/readback.tcl > $(TOP_READBACK_DIR)/abstract.log 2>&1 || status=1; \
	$(call top_readback_lines,$(TOP_READBACK_DIR)/abstract.log); \
	$(call top_readback_liberty,$(TOP_READBACK_LIBERTY),$(TOP_READBACK_DIR)/liberty_ss.log) || status=1; \
	$(call top_readback_lines,$(TOP_READBACK_DIR)/liberty_ss.log); \
	if [ $$status = 0 ]; then echo "top views PASS"; else echo "top views FAIL"; exit 1; fi

# The read-back must fail on the slow Liberty with the late clock-to-output
# arc of one link bit 0.2 ns longer.
TOP_READBACK_BAD_PIN := link_data[5]

$(TOP_READBACK_DIR)/bad/zse_top_ss.lib: $(TOP_VIEWS_DIR)/zse_top_ss.lib tests/cases/shifted_arc_liberty.py
	@mkdir -p $(@D)
	python3 tests/cases/shifted_arc_liberty.py $< $@ '$(TOP_READBACK_BAD_PIN)' 0.2

check-top-views-bad: $(TOP_READBACK_DIR)/bad/zse_top_ss.lib $(TOP_VIEW_FILES)
	@if $(call top_readback_liberty,$<,$(TOP_READBACK_DIR)/bad/liberty_ss.log); then \
	    $(call top_readback_lines,$(TOP_READBACK_DIR)/bad/liberty_ss.log); echo "the read-back passed a bad input"; exit 1; fi
	@$(call top_readback_lines,$(TOP_READBACK_DIR)/bad/liberty_ss.log)
	@grep -q -F '$(TOP_READBACK_BAD_PIN)' $(TOP_READBACK_DIR)/bad/liberty_ss.log || { echo "the read-back failed without finding the changed arc"; exit 1; }
	@echo "the read-back found the changed arc of $(TOP_READBACK_BAD_PIN), as it must"
