.PHONY: strip-cts strip-route strip-eco strip-gds strip-views strip-final

STRIP_BACKEND_COMMON := flow/settings.tcl flow/checks.tcl flow/zse_strip/corners.tcl flow/zse_strip/report.tcl
STRIP_SIGNOFF_SDC := $(STRIP_SDC_STEM).func.sdc $(STRIP_SDC_STEM).shift.sdc $(STRIP_TAP_SDC)
STRIP_VIEWS_DIR := $(STRIP)/views
STRIP_FINAL_DIR := $(STRIP)/final

# Repair keeps 20% of each slew limit and 10% of each load limit in hand,
# and 50 ps of hold slack for the wires that routing adds.
SLEW_MARGIN ?= 20
CAP_MARGIN ?= 10
HOLD_SLACK_MARGIN ?= 0.05
STRIP_REPAIR_SETTINGS = SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN)

# Summary lines of the back-end stages
define strip_figures
@grep -E '^(setup|hold|clock tree|clock pins|limits|cells|overflow|antenna|drc|vias)' $(1) || true
endef

# CLOCK TREE
$(STRIP)/cts/inputs.md5: $(STRIP)/place/zse_strip.odb $(STRIP_FLOW_CONSTRAINTS) $(STRIP_BACKEND_COMMON) flow/zse_strip/cts.tcl FORCE
	$(call write_stamp,$(CTS_ARGS) $(STRIP_REPAIR_SETTINGS))
$(STRIP)/cts/zse_strip.odb: $(STRIP)/cts/inputs.md5
	$(call run_stage,zse_strip,cts,$(STRIP)/place/zse_strip.odb,$(STRIP_FLOW_SDC),flow/zse_strip/cts.tcl,CTS_ARGS="$(CTS_ARGS)" $(STRIP_REPAIR_SETTINGS))
	$(call strip_figures,$(@D)/cts.log)

strip-cts: $(STRIP)/cts/zse_strip.odb

# ROUTE
$(STRIP)/route/inputs.md5: $(STRIP)/cts/zse_strip.odb $(STRIP_FLOW_CONSTRAINTS) $(STRIP_BACKEND_COMMON) flow/zse_strip/route.tcl FORCE
	$(call write_stamp,$(STRIP_REPAIR_SETTINGS))
$(STRIP)/route/zse_strip.odb: $(STRIP)/route/inputs.md5
	$(call run_stage,zse_strip,route,$(STRIP)/cts/zse_strip.odb,$(STRIP_FLOW_SDC),flow/zse_strip/route.tcl,$(STRIP_REPAIR_SETTINGS))
	$(call strip_figures,$(@D)/route.log)

strip-route: $(STRIP)/route/zse_strip.odb

# ECO
# Repair against the extracted wires of the routed database, and an
# incremental route of what changed. Its database is the partition's
# final one.
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0.01
ECO_SETTINGS = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(STRIP)/eco/inputs.md5: $(STRIP)/route/zse_strip.odb $(STRIP_FLOW_CONSTRAINTS) $(STRIP_BACKEND_COMMON) flow/eco.tcl flow/zse_strip/eco.tcl FORCE
	$(call write_stamp,$(ECO_SETTINGS))
$(STRIP)/eco/zse_strip.odb: $(STRIP)/eco/inputs.md5
	$(call run_stage,zse_strip,eco,$(STRIP)/route/zse_strip.odb,$(STRIP_FLOW_SDC),flow/zse_strip/eco.tcl,$(ECO_SETTINGS))
	@grep -E '^(eco [a-z]+:|drc|antenna)' $(@D)/eco.log
	@mkdir -p $(STRIP_FINAL_DIR)
	cp $(@D)/zse_strip.odb $(@D)/zse_strip.def $(STRIP_FINAL_DIR)/

strip-eco: $(STRIP)/eco/zse_strip.odb

# GDS
# KLayout streams the routed DEF with the kit's cell layouts.
KLAYOUT ?= klayout

$(STRIP)/gds/inputs.md5: $(STRIP)/eco/zse_strip.odb flow/zse_strip/gds.py FORCE
	$(stamp)
$(STRIP_VIEWS_DIR)/zse_strip.gds: $(STRIP)/gds/inputs.md5
	@echo "== zse_strip gds"
	@mkdir -p $(@D) $(STRIP_FINAL_DIR)
	$(KLAYOUT) -zz -r flow/zse_strip/gds.py -rd def_file=$(STRIP)/eco/zse_strip.def -rd gds_file=$@ \
	    > $(STRIP)/gds/gds.log 2>&1 || { tail -20 $(STRIP)/gds/gds.log; exit 1; }
	@cat $(STRIP)/gds/gds.log
	cp $@ $(STRIP_FINAL_DIR)/zse_strip.gds

strip-gds: $(STRIP_VIEWS_DIR)/zse_strip.gds

# VIEWS
# Parasitics, abstract and netlist come from one session, each corner's
# Liberty from a session of its own. The timing sessions give the figures
# of each mode and corner with extracted wires.
STRIP_CORNERS := ss tt ff
corner_name = $(patsubst ss,ss_100C_1v60,$(patsubst tt,tt_025C_1v80,$(patsubst ff,ff_n40C_1v95,$(1))))
corner_role = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
STRIP_TIMING := func_ss func_tt func_ff shift_ss shift_ff
STRIP_VIEW_FILES := $(STRIP_VIEWS_DIR)/zse_strip.lef $(foreach corner,$(STRIP_CORNERS),$(STRIP_VIEWS_DIR)/zse_strip_$(corner).lib) \
    $(foreach run,$(STRIP_TIMING),$(STRIP_VIEWS_DIR)/timing/$(run)/summary.txt)

$(STRIP_VIEWS_DIR)/inputs.md5: $(STRIP)/eco/zse_strip.odb $(STRIP_SIGNOFF_SDC) $(STRIP_BACKEND_COMMON) \
        flow/zse_strip/extract.tcl flow/zse_strip/views.tcl flow/zse_strip/timing.tcl FORCE
	$(stamp)

$(STRIP_VIEWS_DIR)/zse_strip.lef: $(STRIP_VIEWS_DIR)/inputs.md5
	$(call run_stage,zse_strip,extract,$(STRIP)/eco/zse_strip.odb,$(STRIP_FLOW_SDC),flow/zse_strip/extract.tcl)
	@grep -E '^clock pin' $(@D)/extract.log

$(STRIP_VIEWS_DIR)/zse_strip_%.lib: $(STRIP_VIEWS_DIR)/zse_strip.lef
	$(call run_stage,zse_strip,lib_$*,$(STRIP)/eco/zse_strip.odb,$(STRIP_FLOW_SDC),flow/zse_strip/views.tcl,\
	    CORNERS=$* PARTITION_VIEWS=1 SIGNOFF_CORNER=$(call corner_name,$*) SPEF_DIR=$(@D))
	@grep -E '^view' $(@D)/lib_$*.log

# The constraints as read at the slow corner are handed off with the views.
$(STRIP_VIEWS_DIR)/timing/%/summary.txt: $(STRIP_VIEWS_DIR)/zse_strip.lef
	$(call run_stage,zse_strip,timing,$(STRIP)/eco/zse_strip.odb,$(STRIP_SDC_STEM).$(word 1,$(subst _, ,$*)).sdc,flow/zse_strip/timing.tcl,\
	    CORNERS=$(word 2,$(subst _, ,$*)) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) \
	    SIGNOFF_CORNER=$(call corner_name,$(word 2,$(subst _, ,$*))) SIGNOFF_ROLE=$(call corner_role,$(word 2,$(subst _, ,$*))) \
	    SPEF_DIR=$(STRIP_VIEWS_DIR) $(if $(filter %_ss,$*),WRITE_SDC=$(STRIP_VIEWS_DIR)/zse_strip$(if $(filter shift_%,$*),_shift).sdc))
	$(call strip_figures,$(@D)/timing.log)

strip-views: $(STRIP_VIEW_FILES)

# FINAL
strip-final: strip-eco strip-gds strip-views
	@echo "final database: $(STRIP_FINAL_DIR)/zse_strip.def, .odb and .gds"
	@cat $(foreach run,$(STRIP_TIMING),$(STRIP_VIEWS_DIR)/timing/$(run)/summary.txt)
