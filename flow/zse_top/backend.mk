# TOP BACK END
# From the placed top to its H-tree, clock trees, routes, GDS and final
# views. The stage rules and stamps come from the root Makefile and
# tools.mk. A second reading of this file is skipped.
ifndef TOP_BACKEND_MK
TOP_BACKEND_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: top-htree top-cts top-route top-eco top-final top-gds

TOP_BACKEND_COMMON := flow/settings.tcl flow/checks.tcl flow/zse_top/corners.tcl
TOP_FINAL_DIR := $(TOP)/final

# The partition's final views, which its own back end brings up to date.
TOP_STRIP_VIEWS := $(STRIP)/views/zse_strip.lef $(STRIP)/views/zse_strip_ss.lib $(STRIP)/views/zse_strip_ff.lib
TOP_VIEW_ENV := STRIP_VIEW_LEF=$(word 1,$(TOP_STRIP_VIEWS)) STRIP_VIEW_SS=$(word 2,$(TOP_STRIP_VIEWS)) \
    STRIP_VIEW_FF=$(word 3,$(TOP_STRIP_VIEWS))

# Options of the router's own, set with the tool settings: extra ones for
# the top's trees, and those that extract the drawn H-tree while the rest
# is still open.
TOP_CTS_ARGS ?=
PARTIAL_EXTRACT_ARGS ?=
TOP_STAGE_ENV = $(TOP_VIEW_ENV) CTS_ARGS="$(TOP_CTS_ARGS)" PARTIAL_EXTRACT_ARGS="$(PARTIAL_EXTRACT_ARGS)"
TOP_BACKEND_INPUTS := $(TOP_FLOW_CONSTRAINTS) $(TOP_STRIP_VIEWS) $(SRAM_VIEWS) $(TOP_BACKEND_COMMON)

# Summary lines of the back-end stages
define top_figures
@grep -E '^(tap |trunk|branch on|slew at|latency|.* branch:|setup|hold|tns|overflow|drc|antenna|insertion|H-tree|matrix nets|channel rows)' $(1) || true
endef

# H-TREE
# The placed DEF is read with the partition's current LEF.
$(TOP)/htree/inputs.md5: $(TOP)/place/zse_top.odb $(TOP_BACKEND_INPUTS) flow/zse_top/htree.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS))
$(TOP)/htree/zse_top.odb: $(TOP)/htree/inputs.md5
	$(call run_stage,zse_top,htree,$(TOP)/place/zse_top.def,$(TOP_FLOW_SDC),flow/zse_top/htree.tcl,$(TOP_STAGE_ENV))
	$(call top_figures,$(@D)/htree.log)

# CLOCK TREES
$(TOP)/cts/inputs.md5: $(TOP)/htree/zse_top.odb $(TOP_BACKEND_INPUTS) flow/zse_top/cts.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS))
$(TOP)/cts/zse_top.odb: $(TOP)/cts/inputs.md5
	$(call run_stage,zse_top,cts,$(TOP)/htree/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/cts.tcl,$(TOP_STAGE_ENV))
	$(call top_figures,$(@D)/cts.log)

# ROUTE
$(TOP)/route/inputs.md5: $(TOP)/cts/zse_top.odb $(TOP_BACKEND_INPUTS) flow/zse_top/route.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS))
$(TOP)/route/zse_top.odb: $(TOP)/route/inputs.md5
	$(call run_stage,zse_top,route,$(TOP)/cts/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/route.tcl,$(TOP_STAGE_ENV))
	$(call top_figures,$(@D)/route.log)

# ECO
# Repair against the extracted wires of the routed database, with the
# partition's final views, and an incremental route of what changed. The
# margins are the partition's.
$(TOP)/eco/inputs.md5: $(TOP)/route/zse_top.odb $(TOP_BACKEND_INPUTS) flow/eco.tcl flow/zse_top/eco.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(PARTIAL_EXTRACT_ARGS) $(ECO_SETTINGS))
$(TOP)/eco/zse_top.odb: $(TOP)/eco/inputs.md5
	$(call run_stage,zse_top,eco,$(TOP)/route/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/eco.tcl,$(TOP_STAGE_ENV) $(ECO_SETTINGS))
	@grep -E '^(eco [a-z]+:|drc|antenna)' $(@D)/eco.log

# FINAL VIEWS
# Parasitics for each corner, the netlist, the SDC as read and the final
# database, with the tap arrivals, insertion and skew from extracted wires.
$(TOP_FINAL_DIR)/inputs.md5: $(TOP)/eco/zse_top.odb $(TOP_BACKEND_INPUTS) flow/zse_top/finish.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS))
$(TOP_FINAL_DIR)/zse_top.odb: $(TOP_FINAL_DIR)/inputs.md5
	$(call run_stage,zse_top,finish,$(TOP)/eco/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/finish.tcl,$(TOP_STAGE_ENV))
	$(call top_figures,$(@D)/finish.log)

# GDS
# Needs the partition's own GDS, so it never stands on the abstract.
$(TOP_FINAL_DIR)/zse_top.gds: $(TOP_FINAL_DIR)/zse_top.odb $(STRIP)/views/zse_strip.gds $(STRIP)/views/zse_strip.lef \
    $(BUILD)/platform/$(SRAM_MASTER).lef flow/zse_top/gds.py
	klayout -zz -rd def_file=$(TOP_FINAL_DIR)/zse_top.def -rd gds_file=$@ \
	    -rd sram_lef=$(BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(STRIP)/views/zse_strip.lef \
	    -rd strip_gds=$(STRIP)/views/zse_strip.gds -r flow/zse_top/gds.py > $(TOP_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(TOP_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -E '^(pin shapes|GDS written)' $(TOP_FINAL_DIR)/gds.log

# The placed top is made first in a make of its own, as for the earlier
# stages, so that its synthesis sees the partition's views.
TOP_BACKEND_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(TOP_BACKEND_MK)
top-htree top-cts top-route top-eco:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-place
	$(TOP_BACKEND_MAKE) $(TOP)/$(patsubst top-%,%,$@)/zse_top.odb
top-gds top-final:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-place
	$(TOP_BACKEND_MAKE) $(TOP_FINAL_DIR)/zse_top.odb $(TOP_FINAL_DIR)/zse_top.gds

endif
