# RELEASE 3.0: SPARE PLAN OF THE GRADE
# The grade's spare clusters: the committed plan, which holds room from the
# floorplan on, the plan drawn again from the placed layout of the same
# run with the clusters built from it, and the floorplan and scan check
# with the grade's spare rules.
ifndef TOP_83_SPARES_MK
TOP_83_SPARES_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: grade-spare-plan

GRADE_SPARE_PLAN := flow/zse_top_83/spare_plan.tcl
GRADE_SPARE_LEFS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $(BUILD)/platform/$(SRAM_MASTER).lef $(STRIP)/views/zse_strip.lef

# SPARE PLAN
# GRADE_SPARE_BASE_DEF names the final DEF whose registers the plan
# covers, and GRADE_SPARE_SOURCE says in the plan's header what it is.
# The committed plan was written from the grade top's own final DEF.
GRADE_SPARE_BASE_DEF ?= $(BUILD)/grade83/zse_top_compact/final/zse_top.def
GRADE_SPARE_SOURCE ?= the grade top's final DEF

grade-spare-plan:
	@test -f "$(GRADE_SPARE_BASE_DEF)" || { echo "GRADE_SPARE_BASE_DEF must name a final DEF of the compact top"; exit 1; }
	python3 flow/zse_top_83/spare_plan.py --source "$(GRADE_SPARE_SOURCE)" $(GRADE_SPARE_BASE_DEF) $(GRADE_SPARE_LEFS) > $(GRADE_SPARE_PLAN).new
	mv $(GRADE_SPARE_PLAN).new $(GRADE_SPARE_PLAN)
	@tail -3 $(GRADE_SPARE_PLAN)

# SPARES FROM THE PLACED LAYOUT
# The committed plan's clusters hold room from the floorplan on. After
# placement the plan is drawn again from the placed layout of the same
# run, with every reach shortened by GRADE_SPARE_MARGIN for the moves of
# later stages, and the clusters are built again from it in free sites
# (flow/zse_top_83/respare.tcl). The H-tree stage starts from this stage
# when PLACED_STAGE is respare.
GRADE_SPARE_MARGIN := 5
$(COMPACT)/respare/inputs.md5: $(COMPACT)/place/zse_top.odb $(COMPACT)/global/scan_chains.txt $(TOP_FLOW_CONSTRAINTS) \
    $(TOP_VIEWS) $(FLOW_COMMON) flow/scan_stitch.tcl flow/zse_top_83/spare_plan.py flow/zse_top_83/respare.tcl FORCE
	$(stamp)
$(COMPACT)/respare/zse_top.odb: $(COMPACT)/respare/inputs.md5
	@mkdir -p $(@D)
	python3 flow/zse_top_83/spare_plan.py --margin $(GRADE_SPARE_MARGIN) --source "the placed layout of this run" \
	    $(COMPACT)/place/zse_top.def $(GRADE_SPARE_LEFS) > $(@D)/spare_plan.tcl
	@grep '^# ' $(@D)/spare_plan.tcl | tail -6
	$(call run_stage,zse_top,respare,$(COMPACT)/place/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top_83/respare.tcl,\
	    SPARE_PLAN=$(@D)/spare_plan.tcl CHAINS=$(COMPACT)/global/scan_chains.txt)
	@grep -E '^(floorplan clusters|spares|spare cells)' $(@D)/respare.log

# CONGESTION
# Global route alone on a clock-tree database, with the route stage's
# settings, then the overflow by region and the cells in the framer's
# channel against a reference layout (the compact top without spares).
# The router writes its congestion report only when an edge overflows.
.PHONY: grade-congestion
GRADE_CONGESTION_STAGE ?= $(BUILD)/zse_top_compact/cts
GRADE_CONGESTION_DIR ?= $(GRADE_CONGESTION_STAGE)/../congestion
GRADE_CONGESTION_REFERENCE ?= $(GRADE_CONGESTION_STAGE)/zse_top.def
GRADE_CONGESTION_WINDOWS ?= framer:1100,1075,1200,1200 trunk_mouths:700,490,840,650

grade-congestion:
	@mkdir -p $(GRADE_CONGESTION_DIR)
	@env DESIGN=zse_top BUILD=$(BUILD) INPUT=$(GRADE_CONGESTION_STAGE)/zse_top.odb OUTPUT_DIR=$(GRADE_CONGESTION_DIR) \
	    SDC_FILE=$(TOP_FLOW_SDC) $(TOP_STAGE_ENV) $(ROUTER) flow/zse_top_83/congestion.tcl > $(GRADE_CONGESTION_DIR)/groute.log 2>&1 \
	    || { tail -20 $(GRADE_CONGESTION_DIR)/groute.log; exit 1; }
	@grep '^overflow:' $(GRADE_CONGESTION_DIR)/groute.log
	@python3 flow/zse_top_83/congestion_map.py --def $(GRADE_CONGESTION_STAGE)/zse_top.def \
	    $$(test -f $(GRADE_CONGESTION_DIR)/congestion.rpt && echo --report $(GRADE_CONGESTION_DIR)/congestion.rpt) \
	    --guides $(GRADE_CONGESTION_DIR)/route.guide --lef $(GRADE_SPARE_LEFS) --against $(GRADE_CONGESTION_REFERENCE) \
	    $(addprefix --window ,$(GRADE_CONGESTION_WINDOWS)) | tee $(GRADE_CONGESTION_DIR)/regions.txt

# A picture of the overflowing edges (red) over the macros and the spare
# cells (blue), from the DEF and report of grade-congestion.
.PHONY: grade-congestion-picture
GRADE_CONGESTION_IMAGE ?= $(GRADE_CONGESTION_DIR)/congestion.png
PYTHON_EXE ?= python3

grade-congestion-picture:
	$(PYTHON_EXE) flow/zse_top_83/congestion_picture.py --def $(GRADE_CONGESTION_STAGE)/zse_top.def \
	    $$(test -f $(GRADE_CONGESTION_DIR)/congestion.rpt && echo --report $(GRADE_CONGESTION_DIR)/congestion.rpt) \
	    --lef $(GRADE_SPARE_LEFS) --image $(GRADE_CONGESTION_IMAGE) --width 480

# FLOORPLAN AND SCAN CHECK WITH THE GRADE'S SPARE RULES
# The released check with SPARE_RULE=grade on the layout that
# GRADE_SPARE_DEF names, by default the compact top's placed layout in this
# build folder. The grade's build points the three files at its own.
.PHONY: check-grade-spares check-grade-spares-bad

GRADE_SPARE_DEF ?= $(BUILD)/zse_top_compact/place/zse_top.def
GRADE_SPARE_FLOORPLAN_DEF ?= $(BUILD)/zse_top_compact/floorplan/zse_top.def
GRADE_SPARE_CHAINS ?= $(COMPACT_CHAINS)
GRADE_CHECKS_DIR ?= $(BUILD)/checks_grade
GRADE_SPARE_SETTINGS = CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECK_COMPACT=1 CHECK_TOP_DEF=$(GRADE_SPARE_DEF) \
    CHECK_TOP_FLOORPLAN_DEF=$(GRADE_SPARE_FLOORPLAN_DEF) CHECK_TOP_CHAINS=$(GRADE_SPARE_CHAINS) CHECK_SPARE_RULE=grade

check-grade-spares:
	@$(MAKE) --no-print-directory check-floorplan-top $(GRADE_SPARE_SETTINGS)

# Each grade rule must fail on a layout made from the one under test with
# one fault, and the log must name that rule.
GRADE_BAD_FAILS_mouth_spare := ^FAIL spare cells in a gap.s mouth by its width
GRADE_BAD_FAILS_redundant_cluster := ^FAIL redundant spare clusters
GRADE_BAD_FAILS_spare_among_control := ^FAIL spare clusters among the control logic
GRADE_BAD_CASES := mouth_spare redundant_cluster spare_among_control

check-grade-spares-bad:
	@$(MAKE) --no-print-directory check-grade-spares $(GRADE_SPARE_SETTINGS) > /dev/null || true
	@status=0; \
	for case in $(GRADE_BAD_CASES); do \
	    echo "== $$case"; \
	    $(MAKE) --no-print-directory grade-bad-$$case $(GRADE_SPARE_SETTINGS) || status=1; \
	done; \
	[ $$status = 0 ]

# The layout under test may miss a target already, so the bad layout must
# also raise that target's count above the one of make check-grade-spares.
grade_count = $$(grep -h -E '^(ok|FAIL) +$(subst ^FAIL ,,$(GRADE_BAD_FAILS_$(1)))' $(2) | awk '{ print $$(NF - 1) }')

grade-bad-%: $(CHECK_BAD_DIR)/compact_%.def
	@$(call compact_expect_fail,$(call check_top_targets,$<,$(CHECK_BAD_DIR)/grade_$*.log),$(CHECK_BAD_DIR)/grade_$*.log,$(subst _, ,$*),$(GRADE_BAD_FAILS_$*))
	@good=$(call grade_count,$*,$(GRADE_CHECKS_DIR)/floorplan/zse_top_targets.log); bad=$(call grade_count,$*,$(CHECK_BAD_DIR)/grade_$*.log); \
	if [ -z "$$good" ] || [ -z "$$bad" ]; then echo "no count of $(subst _, ,$*) in the logs"; exit 1; fi; \
	if [ "$$bad" -le "$$good" ]; then echo "the bad layout gives $$bad, the layout under test $$good"; exit 1; fi; \
	echo "$(subst _, ,$*): $$bad against $$good on the layout under test"

endif
