# RELEASE 2.0 AND 2.1: COMPACT TOP
# The release 1.1 function in a smaller outline, with the spare clusters
# of release 2.1 placed at the floorplan. The ECO's reference
# netlist (the patched RTL with the released synthesis settings) is laid
# out with the compact top's own floorplan, H-tree and clock matching
# scripts, and the released stages for scan, placement, routing, the
# post-route ECO and the final views. The partition and its views are
# those of release 1.0.
ifndef TOP_COMPACT_MK
TOP_COMPACT_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: compact-floorplan compact-place compact-htree compact-cts compact-route compact-taps compact-final

COMPACT := $(BUILD)/zse_top_compact
COMPACT_NETLIST ?= $(ECO_DIR)/synth/zse_top.v
SPARE_PLAN ?= flow/zse_top_compact/spare_plan.tcl
# The stage whose placed layout the H-tree stage starts from, and the scan
# chains as that layout has them. The grade builds its spares again after
# placement (flow/zse_top_83/spares.mk).
PLACED_STAGE ?= place
COMPACT_CHAINS ?= $(COMPACT)/$(if $(filter place,$(PLACED_STAGE)),global,$(PLACED_STAGE))/scan_chains.txt

# FLOORPLAN TO PLACEMENT
$(COMPACT)/floorplan/inputs.md5: $(COMPACT_NETLIST) $(TOP_FLOW_CONSTRAINTS) $(TOP_VIEWS) $(FLOW_COMMON) \
    flow/zse_top_compact/floorplan.tcl flow/zse_top/pin_cells.tcl flow/zse_top_compact/spares.tcl \
    $(SPARE_PLAN) FORCE
	$(stamp)
$(COMPACT)/floorplan/zse_top.odb: $(COMPACT)/floorplan/inputs.md5
	$(call run_stage,zse_top,floorplan,$(COMPACT_NETLIST),$(TOP_FLOW_SDC),flow/zse_top_compact/floorplan.tcl,SPARE_PLAN=$(SPARE_PLAN))

$(COMPACT)/scan/inputs.md5: $(COMPACT)/floorplan/zse_top.odb $(TOP_FLOW_CONSTRAINTS) $(TOP_VIEWS) $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(stamp)
$(COMPACT)/scan/zse_top.odb: $(COMPACT)/scan/inputs.md5
	$(call run_stage,zse_top,scan,$(COMPACT)/floorplan/zse_top.odb,$(TOP_FLOW_SDC),flow/scan_swap.tcl)

$(COMPACT)/global/inputs.md5: $(COMPACT)/scan/zse_top.odb $(TOP_FLOW_CONSTRAINTS) $(TOP_VIEWS) $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
$(COMPACT)/global/zse_top.odb: $(COMPACT)/global/inputs.md5
	$(call run_stage,zse_top,global,$(COMPACT)/scan/zse_top.odb,$(TOP_FLOW_SDC),flow/global_place.tcl)

$(COMPACT)/place/inputs.md5: $(COMPACT)/global/zse_top.odb $(TOP_FLOW_CONSTRAINTS) $(TOP_VIEWS) $(FLOW_COMMON) flow/place.tcl FORCE
	$(stamp)
$(COMPACT)/place/zse_top.odb: $(COMPACT)/place/inputs.md5
	$(call run_stage,zse_top,place,$(COMPACT)/global/zse_top.odb,$(TOP_FLOW_SDC),flow/place.tcl)

# SPARE PLAN
# flow/zse_top_compact/spare_plan.tcl is written from the release 2.0
# final DEF, which make compact-final builds at that release's commit;
# SPARE_PLAN_DEF names it.
.PHONY: spare-plan
spare-plan:
	@test -f "$(SPARE_PLAN_DEF)" || { echo "SPARE_PLAN_DEF must name the release 2.0 final DEF"; exit 1; }
	python3 flow/zse_top_compact/spare_plan.py $(SPARE_PLAN_DEF) $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	    $(BUILD)/platform/$(SRAM_MASTER).lef $(STRIP)/views/zse_strip.lef > flow/zse_top_compact/spare_plan.tcl

# H-TREE AND CLOCK TREES
# The compact top's own H-tree with its trunk through an inner gap, then
# the top's trees and the matching step that lands the taps on the
# partition's table.
$(COMPACT)/htree/inputs.md5: $(COMPACT)/$(PLACED_STAGE)/zse_top.odb $(TOP_BACKEND_INPUTS) flow/zse_top_compact/htree.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS)$(if $(HALF_RATE_GATE), HALF_RATE_GATE=$(HALF_RATE_GATE)))
$(COMPACT)/htree/zse_top.odb: $(COMPACT)/htree/inputs.md5
	$(call run_stage,zse_top,htree,$(COMPACT)/$(PLACED_STAGE)/zse_top.def,$(TOP_FLOW_SDC),flow/zse_top_compact/htree.tcl,$(TOP_STAGE_ENV) HALF_RATE_GATE=$(HALF_RATE_GATE))
	$(call top_figures,$(@D)/htree.log)

$(COMPACT)/cts/inputs.md5: $(COMPACT)/htree/zse_top.odb $(TOP_BACKEND_INPUTS) $(STRIP_TAP_SDC) \
    flow/zse_top_compact/matching.tcl flow/zse_top_compact/cts.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS)$(if $(TOP_CLOCK_BUFFERS), $(TOP_CLOCK_BUFFERS)))
$(COMPACT)/cts/zse_top.odb: $(COMPACT)/cts/inputs.md5
	$(call run_stage,zse_top,cts,$(COMPACT)/htree/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top_compact/cts.tcl,$(TOP_STAGE_ENV) TAP_SDC=$(STRIP_TAP_SDC) TOP_CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)")
	$(call top_figures,$(@D)/cts.log)
	@grep -E '^(match|tap aim|top branch)' $(@D)/cts.log || true

# ROUTE, TAPS, POST-ROUTE ECO AND FINAL VIEWS
# The released stages, and the matching step on the routed wires.
$(COMPACT)/route/inputs.md5: $(COMPACT)/cts/zse_top.odb $(TOP_BACKEND_INPUTS) flow/zse_top/route.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS))
$(COMPACT)/route/zse_top.odb: $(COMPACT)/route/inputs.md5
	$(call run_stage,zse_top,route,$(COMPACT)/cts/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/route.tcl,$(TOP_STAGE_ENV))
	$(call top_figures,$(@D)/route.log)

# The compact top's matching step once more, on the routed wires.
$(COMPACT)/taps/inputs.md5: $(COMPACT)/route/zse_top.odb $(TOP_BACKEND_INPUTS) $(STRIP_TAP_SDC) flow/eco.tcl \
    flow/zse_top_compact/matching.tcl flow/zse_top_compact/taps.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(PARTIAL_EXTRACT_ARGS))
$(COMPACT)/taps/zse_top.odb: $(COMPACT)/taps/inputs.md5
	$(call run_stage,zse_top,taps,$(COMPACT)/route/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top_compact/taps.tcl,$(TOP_STAGE_ENV) TAP_SDC=$(STRIP_TAP_SDC))
	@grep -E '^(tap aim|match|eco changes|drc|antenna)' $(@D)/taps.log

# COMPACT_ECO_ENV adds settings of a speed grade's own to this stage.
COMPACT_ECO_ENV ?=
$(COMPACT)/eco/inputs.md5: $(COMPACT)/taps/zse_top.odb $(TOP_BACKEND_INPUTS) flow/eco.tcl flow/zse_top/eco.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(PARTIAL_EXTRACT_ARGS) $(ECO_SETTINGS) $(COMPACT_ECO_ENV))
$(COMPACT)/eco/zse_top.odb: $(COMPACT)/eco/inputs.md5
	$(call run_stage,zse_top,eco,$(COMPACT)/taps/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/eco.tcl,$(TOP_STAGE_ENV) $(ECO_SETTINGS) $(COMPACT_ECO_ENV))
	@grep -E '^(eco [a-z]+:|drc|antenna)' $(@D)/eco.log

$(COMPACT)/final/inputs.md5: $(COMPACT)/eco/zse_top.odb $(TOP_BACKEND_INPUTS) flow/zse_top/finish.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS))
$(COMPACT)/final/zse_top.odb: $(COMPACT)/final/inputs.md5
	$(call run_stage,zse_top,finish,$(COMPACT)/eco/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/finish.tcl,$(TOP_STAGE_ENV))
	$(call top_figures,$(@D)/finish.log)

$(COMPACT)/final/zse_top.gds: $(COMPACT)/final/zse_top.odb $(STRIP)/views/zse_strip.gds $(STRIP)/views/zse_strip.lef \
    $(BUILD)/platform/$(SRAM_MASTER).lef flow/zse_top/gds.py
	klayout -zz -rd def_file=$(COMPACT)/final/zse_top.def -rd gds_file=$@ \
	    -rd sram_lef=$(BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(STRIP)/views/zse_strip.lef \
	    -rd strip_gds=$(STRIP)/views/zse_strip.gds -r flow/zse_top/gds.py > $(COMPACT)/final/gds.log 2>&1 \
	    || { tail -20 $(COMPACT)/final/gds.log; rm -f $@; exit 1; }
	@grep -E '^(pin shapes|GDS written)' $(COMPACT)/final/gds.log

# PICTURE
# The compact top's final layout, drawn as the released top's in make
# images, for the README.
.PHONY: compact-images
compact-images: compact-final
	@mkdir -p doc/images
	$(KLAYOUT) -zz -rd def_file=$(COMPACT)/final/zse_top.def \
	    -rd sram_lef=$(BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(STRIP)/views/zse_strip.lef \
	    -rd image=doc/images/zse_top_compact.png,doc/images/zse_top_compact_large.png -rd width=420,1200 \
	    -r flow/picture.py > $(COMPACT)/final/picture.log 2>&1 \
	    || { grep -v '^Warning' $(COMPACT)/final/picture.log | tail -20; exit 1; }

# The partition's views and the ECO's reference netlist first, each in a
# make of its own, then the compact top's stages.
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
compact-floorplan compact-place compact-htree compact-cts compact-route compact-taps:
	$(MAKE) --no-print-directory strip-views
	$(MAKE) --no-print-directory eco-synth
	$(COMPACT_MAKE) $(COMPACT)/$(patsubst compact-%,%,$@)/zse_top.odb
compact-final:
	$(MAKE) --no-print-directory strip-views
	$(MAKE) --no-print-directory eco-synth
	$(COMPACT_MAKE) $(COMPACT)/final/zse_top.odb $(COMPACT)/final/zse_top.gds

endif
