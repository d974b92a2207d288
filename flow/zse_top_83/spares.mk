# RELEASE 3.0: SPARE PLAN OF THE GRADE
# The grade's spare clusters, written from the release 2.1 base's final
# layout, and the floorplan and scan check with the grade's spare rules.
ifndef TOP_83_SPARES_MK
TOP_83_SPARES_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: grade-spare-plan

GRADE_SPARE_PLAN := flow/zse_top_83/spare_plan.tcl
GRADE_SPARE_LEFS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $(BUILD)/platform/$(SRAM_MASTER).lef $(STRIP)/views/zse_strip.lef

# SPARE PLAN
# GRADE_SPARE_BASE_DEF names the release 2.1 base's final DEF, which make
# compact-final builds at that release's commit.
GRADE_SPARE_BASE_DEF ?= $(BUILD)/zse_top_compact/final/zse_top.def

grade-spare-plan:
	@test -f "$(GRADE_SPARE_BASE_DEF)" || { echo "GRADE_SPARE_BASE_DEF must name the release 2.1 base's final DEF"; exit 1; }
	python3 flow/zse_top_83/spare_plan.py $(GRADE_SPARE_BASE_DEF) $(GRADE_SPARE_LEFS) > $(GRADE_SPARE_PLAN).new
	mv $(GRADE_SPARE_PLAN).new $(GRADE_SPARE_PLAN)
	@tail -3 $(GRADE_SPARE_PLAN)

endif
