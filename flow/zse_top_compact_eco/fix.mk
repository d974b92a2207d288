# RELEASE 2.1: METAL-ONLY FIX OF THE COMPACT TOP
# The fix is mapped onto the base's spare cells in its final database,
# proved equivalent to the doubly patched RTL, and only its nets are
# routed.
ifndef COMPACT_FIX_MK
COMPACT_FIX_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: fix-map fix-route fix-frozen fix-final fix-views check-fix-views fix-own-checks check-fix-wires

FIX_STAGE_ENV = $(TOP_STAGE_ENV) BASE_NETLIST=$(COMPACT)/final/zse_top.v BASE_DEF=$(COMPACT)/final/zse_top.def

$(COMPACT_FIX)/map/inputs.md5: $(COMPACT)/final/zse_top.odb $(COMPACT)/final/zse_top.v $(COMPACT)/final/zse_top.def \
    $(FLOW_COMMON) flow/zse_top_compact_eco/map.tcl flow/zse_top_compact_eco/map_fix.py FORCE
	$(stamp)
$(COMPACT_FIX)/map/zse_top.odb: $(COMPACT_FIX)/map/inputs.md5
	$(call run_stage,zse_top,map,$(COMPACT)/final/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top_compact_eco/map.tcl,$(FIX_STAGE_ENV))
	@grep -E '^map:' $(@D)/map.log

fix-map: $(COMPACT_FIX)/map/zse_top.odb

# ROUTE
# Only the changed nets, on met1 to met4, with every other net held.
# Routing starts only once the mapped netlist is proved equivalent to the
# doubly patched RTL (make fix-equiv, in tools/tools.mk).
$(COMPACT_FIX)/route/inputs.md5: $(COMPACT_FIX)/map/zse_top.odb $(FIX_EQUIV_DIR)/passed $(FLOW_COMMON) flow/zse_top_compact_eco/route.tcl FORCE
	$(stamp)
$(COMPACT_FIX)/route/zse_top.odb: $(COMPACT_FIX)/route/inputs.md5
	$(call run_stage,zse_top,route,$(COMPACT_FIX)/map/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top_compact_eco/route.tcl,$(FIX_STAGE_ENV) CHANGED_NETS=$(COMPACT_FIX)/map/changed_nets.txt)
	@grep -E '^route:' $(@D)/route.log

fix-route: $(COMPACT_FIX)/route/zse_top.odb

# The wires of every net that the fix did not change, the power grid, the
# cells and the fill must equal the base's, and the rerouted nets must stay
# below met5.
check-fix-wires: $(COMPACT_FIX)/route/zse_top.odb
	python3 flow/zse_top_compact_eco/wires.py $(COMPACT)/final/zse_top.def $(COMPACT_FIX)/route/zse_top.def \
	    $(COMPACT_FIX)/map/changed_nets.txt

# FROZEN LAYERS
# The sign-off command's frozen check on the routed fix, in a folder of
# its own, before the GDS and the views are written.
$(COMPACT_FIX)/frozen/passed: $(COMPACT_FIX)/route/zse_top.odb signoff/zse_top_compact_eco.toml
	@mkdir -p $(@D)
	rm -f $@
	$(SIGNOFF_RUN) signoff/zse_top_compact_eco.toml --only frozen --out $(BUILD)/signoff/frozen_zse_top_compact_eco
	touch $@

fix-frozen: $(COMPACT_FIX)/frozen/passed

# FINAL DATABASE AND GDS
# The released finish stage: parasitics, timing, taps and insertion.
$(COMPACT_FIX)/final/inputs.md5: $(COMPACT_FIX)/route/zse_top.odb $(COMPACT_FIX)/frozen/passed $(TOP_BACKEND_INPUTS) flow/zse_top/finish.tcl FORCE
	$(call write_stamp,$(TOP_STRIP_VIEWS) $(TOP_CTS_ARGS) $(PARTIAL_EXTRACT_ARGS))
$(COMPACT_FIX)/final/zse_top.odb: $(COMPACT_FIX)/final/inputs.md5
	$(call run_stage,zse_top,finish,$(COMPACT_FIX)/route/zse_top.odb,$(TOP_FLOW_SDC),flow/zse_top/finish.tcl,$(TOP_STAGE_ENV))
	$(call top_figures,$(@D)/finish.log)

$(COMPACT_FIX)/final/zse_top.gds: $(COMPACT_FIX)/final/zse_top.odb $(STRIP)/views/zse_strip.gds $(STRIP)/views/zse_strip.lef \
    $(BUILD)/platform/$(SRAM_MASTER).lef flow/zse_top/gds.py
	klayout -zz -rd def_file=$(COMPACT_FIX)/final/zse_top.def -rd gds_file=$@ \
	    -rd sram_lef=$(BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(STRIP)/views/zse_strip.lef \
	    -rd strip_gds=$(STRIP)/views/zse_strip.gds -r flow/zse_top/gds.py > $(COMPACT_FIX)/final/gds.log 2>&1 \
	    || { tail -20 $(COMPACT_FIX)/final/gds.log; rm -f $@; exit 1; }
	@grep -E '^(pin shapes|GDS written)' $(COMPACT_FIX)/final/gds.log

# The partition's views, both patched copies and their reference netlists
# first, each in a make of its own, then the base and the fix.
fix-final:
	$(MAKE) --no-print-directory compact-final
	$(MAKE) --no-print-directory fix-synth
	$(COMPACT_MAKE) $(COMPACT_FIX)/final/zse_top.odb $(COMPACT_FIX)/final/zse_top.gds

# VIEWS AND OWN CHECKS
FIX_VIEW_SETTINGS = TOP_VIEWS_DIR=$(COMPACT_FIX)/views TOP_VIEWS_DB=$(COMPACT_FIX)/final/zse_top.odb

fix-views: fix-final
	$(MAKE) --no-print-directory top-views $(FIX_VIEW_SETTINGS)

check-fix-views:
	$(MAKE) --no-print-directory check-top-views $(FIX_VIEW_SETTINGS)

# The compact top's own checks on the fix's netlist, layout and
# parasitics, with the base's chains, floorplan and feed points and the
# doubly patched RTL and bench, in a folder of their own.
FIX_CHECKS_DIR := $(BUILD)/checks_fix
FIX_CHECK_SETTINGS = $(filter-out CHECKS_DIR=% CHECK_TOP_NETLIST=% CHECK_TOP_DEF=% CHECK_TOP_SPEF_%=% CHECK_BENCH=% POWER_SOURCES_DEF=%,$(COMPACT_CHECK_SETTINGS)) \
    CHECKS_DIR=$(FIX_CHECKS_DIR) CHECK_TOP_NETLIST=$(COMPACT_FIX)/final/zse_top.v CHECK_TOP_DEF=$(COMPACT_FIX)/final/zse_top.def \
    CHECK_TOP_SPEF_ss=$(COMPACT_FIX)/final/zse_top_ss.spef CHECK_TOP_SPEF_tt=$(COMPACT_FIX)/final/zse_top_tt.spef \
    CHECK_TOP_SPEF_ff=$(COMPACT_FIX)/final/zse_top_ff.spef CHECK_BENCH=$(FIX_SRC)/tb/zse_tb.sv \
    POWER_SOURCES_DEF=$(COMPACT_FIX)/final/zse_top.def CHECK_SPARE_EDITS=$(COMPACT_FIX)/map/edits.tcl

fix-own-checks: fix-sources
	@$(MAKE) --no-print-directory own-checks $(FIX_CHECK_SETTINGS) CHECK_RTL="$$(ls $(FIX_SRC)/rtl/*/*.v | sort | tr '\n' ' ')"

# DENSITY
# The kit's chip-level density deck on the fix's final GDS, and on a copy
# with met1 over the whole die, which must fail (flow/check/checks.mk).
.PHONY: check-fix-density check-fix-density-bad
check-fix-density check-fix-density-bad: fix-final
	@$(MAKE) --no-print-directory $(patsubst check-fix-%,check-%,$@) DENSITY_GDS=$(COMPACT_FIX)/final/zse_top.gds DENSITY_DIR=$(FIX_CHECKS_DIR)/density

# PICTURE
# The fix's final layout, drawn as the compact top's, with the spare
# clusters in purple, for the README.
.PHONY: fix-images
fix-images: fix-final
	@mkdir -p doc/images
	$(KLAYOUT) -zz -rd def_file=$(COMPACT_FIX)/final/zse_top.def \
	    -rd sram_lef=$(BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(STRIP)/views/zse_strip.lef \
	    -rd image=doc/images/zse_top_compact_eco.png,doc/images/zse_top_compact_eco_large.png -rd width=420,1200 \
	    -r flow/picture.py > $(COMPACT_FIX)/final/picture.log 2>&1 \
	    || { grep -v '^Warning' $(COMPACT_FIX)/final/picture.log | tail -20; exit 1; }

endif
