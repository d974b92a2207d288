BUILD ?= build

# CONSTRAINTS
# Each level's files by mode, and the partition's tap table. A speed grade
# names its own.
STRIP_SDC_STEM ?= constraints/zse_strip
STRIP_TAP_SDC ?= $(STRIP_SDC_STEM).tap.sdc
TOP_SDC_STEM ?= constraints/zse_top

include tools/tools.mk
include flow/check/checks.mk
include formal/formal.mk

.PHONY: ci ci-function ci-layout signoff model-test signoff-lock signoff-function-strip signoff-function-top signoff-early-strip signoff-early-top \
        strip-floorplan strip-scan strip-global strip-place strip-abstract \
        top-floorplan top-scan top-global top-place \
        check-strip check-top check-bad-input images views FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage reruns only when the content of one of its inputs changes, not
# when a file is merely touched.
define stamp
@mkdir -p $(@D)
@tmp=$@.$$$$.new; md5sum $(filter-out FORCE,$^) > $$tmp; \
    if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

# A stage runs one script of flow/ in the router, with its log beside the
# database and any further settings as a sixth argument. The log's tail is
# shown when the stage fails.
define run_stage
@echo "== $(1) $(2)"
@mkdir -p $(@D)
@env DESIGN=$(1) BUILD=$(BUILD) INPUT=$(3) OUTPUT_DIR=$(@D) SDC_FILE=$(4) $(6) \
    $(ROUTER) $(5) > $(@D)/$(2).log 2>&1 || { tail -40 $(@D)/$(2).log; exit 1; }
@grep -E '^(check|chain|cell area|swapped|partition|SRAM|s_axi_aclk|scan buffers|H-tree|worst slack|tns|register path)' $(@D)/$(2).log || true
endef

FLOW_COMMON := flow/settings.tcl flow/checks.tcl flow/load.tcl

# SRAM VIEWS
SRAM_MASTER := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Run-time copies: the Liberty without the 0.04 ns slew limit on address
# and mask pins, which no cell meets, and the LEF with a gate area on each
# input, so that antenna repair sees the nets into the macro.
$(BUILD)/platform/$(SRAM_MASTER)_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(BUILD)/platform/$(SRAM_MASTER).lef: $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

SRAM_VIEWS := $(BUILD)/platform/$(SRAM_MASTER)_TT_1p8V_25C.lib $(BUILD)/platform/$(SRAM_MASTER).lef

# PARTITION
STRIP := $(BUILD)/zse_strip
STRIP_NETLIST := $(STRIP)/synth/zse_strip.v
STRIP_FLOW_SDC := $(STRIP_SDC_STEM).func.sdc
# The layout flow reads the tap table too, but takes nothing from it, so
# a new tap figure changes only the partition's timing sessions.
STRIP_FLOW_CONSTRAINTS := $(STRIP_FLOW_SDC)

$(STRIP)/floorplan/inputs.md5: $(STRIP_NETLIST) $(STRIP_FLOW_CONSTRAINTS) $(FLOW_COMMON) flow/zse_strip/floorplan.tcl FORCE
	$(stamp)
$(STRIP)/floorplan/zse_strip.odb: $(STRIP)/floorplan/inputs.md5
	$(call run_stage,zse_strip,floorplan,$(STRIP_NETLIST),$(STRIP_FLOW_SDC),flow/zse_strip/floorplan.tcl,$(STRIP_FLOORPLAN_ENV))

$(STRIP)/scan/inputs.md5: $(STRIP)/floorplan/zse_strip.odb $(STRIP_FLOW_CONSTRAINTS) $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(stamp)
$(STRIP)/scan/zse_strip.odb: $(STRIP)/scan/inputs.md5
	$(call run_stage,zse_strip,scan,$(STRIP)/floorplan/zse_strip.odb,$(STRIP_FLOW_SDC),flow/scan_swap.tcl)

$(STRIP)/global/inputs.md5: $(STRIP)/scan/zse_strip.odb $(STRIP_FLOW_CONSTRAINTS) $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
$(STRIP)/global/zse_strip.odb: $(STRIP)/global/inputs.md5
	$(call run_stage,zse_strip,global,$(STRIP)/scan/zse_strip.odb,$(STRIP_FLOW_SDC),flow/global_place.tcl)

$(STRIP)/place/inputs.md5: $(STRIP)/global/zse_strip.odb $(STRIP_FLOW_CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl FORCE
	$(stamp)
$(STRIP)/place/zse_strip.odb: $(STRIP)/place/inputs.md5
	$(call run_stage,zse_strip,place,$(STRIP)/global/zse_strip.odb,$(STRIP_FLOW_SDC),flow/place.tcl)

$(STRIP)/abstract/inputs.md5: $(STRIP)/place/zse_strip.odb $(STRIP_FLOW_CONSTRAINTS) flow/settings.tcl flow/checks.tcl flow/zse_strip/abstract.tcl FORCE
	$(stamp)
# One session for each corner's timing view. The constraints take the
# H-tree tap arrival of the corner that SIGNOFF_CORNER names.
$(STRIP)/abstract/zse_strip.lef: $(STRIP)/abstract/inputs.md5
	$(call run_stage,zse_strip,abstract_ss,$(STRIP)/place/zse_strip.odb,$(STRIP_FLOW_SDC),flow/zse_strip/abstract.tcl,VIEW_CORNER=ss)
	$(call run_stage,zse_strip,abstract_ff,$(STRIP)/place/zse_strip.odb,$(STRIP_FLOW_SDC),flow/zse_strip/abstract.tcl,VIEW_CORNER=ff SIGNOFF_CORNER=ff_n40C_1v95)

strip-floorplan: $(STRIP)/floorplan/zse_strip.odb
strip-scan: $(STRIP)/scan/zse_strip.odb
strip-global: $(STRIP)/global/zse_strip.odb
strip-place: $(STRIP)/place/zse_strip.odb
strip-abstract: $(STRIP)/abstract/zse_strip.lef

# TOP
TOP := $(BUILD)/zse_top
TOP_NETLIST := $(TOP)/synth/zse_top.v
TOP_FLOW_SDC := $(TOP_SDC_STEM).func.sdc
TOP_FLOW_CONSTRAINTS := $(TOP_FLOW_SDC)
TOP_VIEWS := $(SRAM_VIEWS) $(STRIP)/views/zse_strip.lef

$(TOP)/floorplan/inputs.md5: $(TOP_NETLIST) $(TOP_FLOW_CONSTRAINTS) $(TOP_VIEWS) $(FLOW_COMMON) flow/zse_top/floorplan.tcl flow/zse_top/pin_cells.tcl FORCE
	$(stamp)
$(TOP)/floorplan/zse_top.odb: $(TOP)/floorplan/inputs.md5
	$(call run_stage,zse_top,floorplan,$(TOP_NETLIST),$(TOP_FLOW_SDC),flow/zse_top/floorplan.tcl)

$(TOP)/scan/inputs.md5: $(TOP)/floorplan/zse_top.odb $(TOP_FLOW_CONSTRAINTS) $(TOP_VIEWS) $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(stamp)
$(TOP)/scan/zse_top.odb: $(TOP)/scan/inputs.md5
	$(call run_stage,zse_top,scan,$(TOP)/floorplan/zse_top.odb,$(TOP_FLOW_SDC),flow/scan_swap.tcl)

$(TOP)/global/inputs.md5: $(TOP)/scan/zse_top.odb $(TOP_FLOW_CONSTRAINTS) $(TOP_VIEWS) $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
$(TOP)/global/zse_top.odb: $(TOP)/global/inputs.md5
	$(call run_stage,zse_top,global,$(TOP)/scan/zse_top.odb,$(TOP_FLOW_SDC),flow/global_place.tcl)

$(TOP)/place/inputs.md5: $(TOP)/global/zse_top.odb $(TOP_FLOW_CONSTRAINTS) $(TOP_VIEWS) $(FLOW_COMMON) flow/place.tcl FORCE
	$(stamp)
$(TOP)/place/zse_top.odb: $(TOP)/place/inputs.md5
	$(call run_stage,zse_top,place,$(TOP)/global/zse_top.odb,$(TOP_FLOW_SDC),flow/place.tcl)

# The top's synthesis finds the partition's views when make reads its rules,
# so the views are made in a make of their own before the top's stages.
top-floorplan top-scan top-global top-place: top-%:
	$(MAKE) strip-views
	$(MAKE) $(TOP)/$*/zse_top.odb

# FLOORPLAN AND SCAN CHECK
# Holds a placed level to its floorplan and scan targets. STAGE may name
# global, the last stage that CI runs.
STAGE ?= place
CHECK := openroad -no_init -no_splash -exit flow/check/floorplan_check.tcl

check-strip: $(STRIP)/$(STAGE)/zse_strip.odb
	env DESIGN=zse_strip BUILD=$(BUILD) DEF=$(STRIP)/$(STAGE)/zse_strip.def \
	    FLOORPLAN_DEF=$(STRIP)/floorplan/zse_strip.def $(CHECK)

check-top: top-$(STAGE)
	env DESIGN=zse_top BUILD=$(BUILD) DEF=$(TOP)/$(STAGE)/zse_top.def \
	    FLOORPLAN_DEF=$(TOP)/floorplan/zse_top.def $(CHECK)

# The check must fail on a placed partition with a matrix pin moved to the
# bottom edge. The case is made from the real DEF by its generator.
$(BUILD)/cases/pin_on_wrong_edge.def: $(STRIP)/$(STAGE)/zse_strip.odb tests/cases/pin_on_wrong_edge.py
	@mkdir -p $(@D)
	python3 tests/cases/pin_on_wrong_edge.py $(STRIP)/$(STAGE)/zse_strip.def $@

check-bad-input: $(BUILD)/cases/pin_on_wrong_edge.def
	@if env DESIGN=zse_strip BUILD=$(BUILD) DEF=$< FLOORPLAN_DEF=$(STRIP)/floorplan/zse_strip.def \
	    $(CHECK) > $(BUILD)/cases/pin_on_wrong_edge.log 2>&1; then \
	    cat $(BUILD)/cases/pin_on_wrong_edge.log; echo "check passed a bad input"; exit 1; \
	else \
	    grep -E '^(FAIL|ERROR)' $(BUILD)/cases/pin_on_wrong_edge.log; echo "check failed on the bad input, as it must"; \
	fi

# PICTURES
# doc/images holds small copies of the placed and final layouts, made by
# this target. The top's final picture tells the partitions, the SRAMs, the
# top's own cells and the H-tree apart by colour.
PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

images: top-final
	@mkdir -p doc/images
	env DESIGN=zse_strip BUILD=$(BUILD) DEF=$(STRIP)/final/zse_strip.def IMAGE=doc/images/zse_strip_routed.png IMAGE_WIDTH=300 $(PICTURE)
	$(KLAYOUT) -zz -rd def_file=$(TOP)/final/zse_top.def \
	    -rd sram_lef=$(BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(STRIP)/views/zse_strip.lef \
	    -rd image=doc/images/zse_top.png,doc/images/zse_top_large.png -rd width=420,1200 \
	    -r flow/picture.py > $(TOP)/final/picture.log 2>&1 \
	    || { grep -v '^Warning' $(TOP)/final/picture.log | tail -20; exit 1; }
	env DESIGN=zse_strip BUILD=$(BUILD) DEF=$(STRIP)/place/zse_strip.def IMAGE=$(STRIP)/place/zse_strip.png IMAGE_WIDTH=2000 $(PICTURE)
	env DESIGN=zse_strip BUILD=$(BUILD) DEF=$(STRIP)/place/zse_strip.def IMAGE=doc/images/zse_strip_placed.png IMAGE_WIDTH=300 $(PICTURE)
	env DESIGN=zse_top BUILD=$(BUILD) DEF=$(TOP)/place/zse_top.def IMAGE=$(TOP)/place/zse_top.png IMAGE_WIDTH=2000 $(PICTURE)
	env DESIGN=zse_top BUILD=$(BUILD) DEF=$(TOP)/place/zse_top.def IMAGE=doc/images/zse_top_placed.png IMAGE_WIDTH=1000 $(PICTURE)

# MODEL
model-test:
	python3 model/test_model.py
	python3 model/test_model.py --corrupt
	python3 model/gen_cases.py --check

# HAND-OFF VIEWS
# Both levels' GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF for each
# extraction corner and SDC for func and shift, from the final databases,
# in build/zse_strip/views and build/zse_top/views. The top's views are made
# in a make of their own once its final database stands.
views: top-final
	@$(MAKE) --no-print-directory top-views
	@ls $(STRIP)/views/zse_strip.gds $(STRIP)/views/zse_strip.lef $(STRIP)/views/zse_strip_*.lib $(STRIP)/views/zse_strip.v \
	    $(STRIP)/views/zse_strip_*.spef $(STRIP)/views/zse_strip*.sdc \
	    $(TOP)/final/zse_top.gds $(TOP)/views/zse_top.lef $(TOP)/views/zse_top_*.lib $(TOP)/final/zse_top.v \
	    $(TOP)/final/zse_top_*.spef $(TOP)/views/zse_top*.sdc

# SIGN-OFF
# Each run of the sign-off command gets its own folder, since a run empties it.
SIGNOFF_CORES ?= 8
SIGNOFF_RUN = signoff run -j $(SIGNOFF_CORES)
# A whole run writes its figures to runs/signoff.csv
SIGNOFF_FLAGS ?= --record
CI_CHECKS ?= lock,design,bench,mutants,coverage

signoff-lock:
	signoff lock

signoff-function-strip:
	$(SIGNOFF_RUN) signoff/zse_strip.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_zse_strip

signoff-function-top:
	$(SIGNOFF_RUN) signoff/zse_top.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_zse_top

signoff-early-strip: strip-global
	$(SIGNOFF_RUN) signoff/zse_strip.toml --early $(STRIP)/global/zse_strip.def --out $(BUILD)/signoff/early_zse_strip

signoff-early-top: synth-top
	$(SIGNOFF_RUN) signoff/zse_top.toml --early $(TOP)/synth/zse_top.v --out $(BUILD)/signoff/early_zse_top

# WHOLE SIGN-OFF
# The delivered design, both levels of the speed grade with the repairs of
# release 3.1, from its RTL to GDS, the sign-off command on each level and
# every own check. The partition's run goes first, since the top's reads
# its report; the own checks run beside them. Outside CI. The earlier
# releases, their ECOs and the metal-only fix build at their own commits
# (README). SIGNOFF_FLAGS=--release applies the release bars; the command
# takes it only without --record (r35).
.PHONY: signoff-build-grade signoff-runs signoff-checks-grade

signoff:
	@$(MAKE) --no-print-directory signoff-build-grade
	@$(MAKE) --no-print-directory -k -j 2 -O signoff-runs signoff-checks-grade

# Each stream runs its steps in order in makes of their own (-j 1), since
# the stages' side outputs, such as a stage's netlist beside its database,
# have no rules of their own.
signoff-build-grade:
	@$(MAKE) --no-print-directory -j 1 grade-strip-final
	@$(MAKE) --no-print-directory -j 1 grade-views

SIGNOFF_CONFIGURATIONS := zse_strip_83 zse_top_83

signoff-runs:
	@status=0; \
	for name in $(SIGNOFF_CONFIGURATIONS); do \
	    $(SIGNOFF_RUN) signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name || status=1; \
	done; \
	exit $$status

signoff-checks-grade:
	@status=0; \
	for target in grade-own-checks grade-released-runs check-grade-views check-grade-throughput check-grade-throughput-bad \
	        check-grade-density check-grade-density-bad grade-mutant-proofs; do \
	    $(MAKE) --no-print-directory -j 1 $$target || status=1; \
	done; \
	exit $$status

# CI
# The README's test command, on the delivered design: the models'
# self-tests, the lock, the repaired copy (made once, before the two
# streams that read it), the sign-off command's function checks of both
# levels on the repaired copy, the partition's flow through global
# placement held to its targets, equivalence of that netlist with the RTL,
# and the early constraint checks of both levels. The function checks (the
# sign-off command on up to SIGNOFF_CORES cores) and the layout steps (the
# router on THREADS) run side by side, each stream in order and each with
# its output kept together.
ci: model-test
	$(MAKE) signoff-lock
	$(MAKE) fix-model-test
	$(MAKE) grade-repair-sources
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-layout

ci-function:
	$(MAKE) -j 1 signoff-function-grade-strip
	$(MAKE) -j 1 signoff-function-grade-top

ci-layout:
	$(MAKE) -j 1 grade-ci-flow
	$(MAKE) -j 1 grade-equiv-strip
	$(MAKE) -j 1 signoff-early-grade-strip
	$(MAKE) -j 1 signoff-early-grade-top

FORCE:

include flow/zse_strip/backend.mk
include flow/zse_top/backend.mk
include flow/zse_top/views.mk
include flow/zse_top_eco/eco.mk
include flow/zse_top_compact/backend.mk
include flow/zse_top_compact/checks.mk
include flow/zse_top_compact_eco/function.mk
include flow/zse_top_compact_eco/fix.mk
include flow/zse_top_83/repairs.mk
include flow/zse_top_83/grade.mk
include flow/zse_top_83/spares.mk
