# THE 83.33 MHZ SPEED GRADE
# Both levels from the repaired copy (eco/strip_enable, eco/clear_dropped,
# then eco/repairs, in flow/zse_top_83/repairs.mk), synthesized and laid
# out at 12.000 ns with the grade's own constraints, tap table and spare
# plan. Every stage and check is the released one, run in a make of its own
# on the build folder $(BUILD)/grade83, so that no released result is
# touched, but for one stage of the grade's own after placement, which
# builds the spare clusters again from the placed layout
# (PLACED_STAGE=respare, in flow/zse_top_83/spares.mk).
ifndef GRADE_MK
GRADE_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: grade-strip-synth grade-strip-place grade-strip-final grade-top-synth grade-top-place grade-top-cts \
        grade-top-route grade-top-final grade-views check-grade-views grade-own-checks grade-own-checks-bad \
        grade-check-floorplan grade-check-floorplan-bad grade-released-runs signoff-early-grade-strip signoff-early-grade-top

GRADE_BUILD := $(BUILD)/grade83
GRADE_SPARE_PLAN ?= flow/zse_top_83/spare_plan.tcl
GRADE_SETTINGS := BUILD=$(GRADE_BUILD) STRIP_SDC_STEM=constraints/zse_strip_83 TOP_SDC_STEM=constraints/zse_top_83 \
    COMPACT_NETLIST=$(GRADE_BUILD)/eco/repairs/synth/zse_top.v SPARE_PLAN=$(GRADE_SPARE_PLAN) PLACED_STAGE=respare \
    STRIP_RTL='$$(REPAIR_STRIP_RTL)' COMPACT_ECO_ENV=RESET_BOUND=1 \
    PERIOD_NS=12.0 STRIP_FLOORPLAN_ENV='STRIP_CORE="286 1147"' HALF_RATE_GATE=root \
    TOP_CLOCK_BUFFERS='sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16'
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_SETTINGS)

# PARTITION
# The repaired copy first, in a make of its own, so that its files exist
# when the partition's rules are read.
grade-strip-synth:
	$(GRADE_MAKE) repair-sources
	$(GRADE_MAKE) synth-strip
grade-strip-place grade-strip-final: grade-strip-%:
	$(GRADE_MAKE) repair-sources
	$(GRADE_MAKE) strip-$*

# TOP
# The partition's views and the repaired copy's netlist first, each in a
# make of its own, then the compact top's stages.
grade-top-synth:
	$(GRADE_MAKE) repair-sources
	$(GRADE_MAKE) strip-views
	$(GRADE_MAKE) repair-synth

grade-top-place grade-top-cts grade-top-route: grade-top-%: grade-top-synth
	$(GRADE_MAKE) $(GRADE_BUILD)/zse_top_compact/$*/zse_top.odb

grade-top-final: grade-top-synth
	$(GRADE_MAKE) $(GRADE_BUILD)/zse_top_compact/final/zse_top.odb $(GRADE_BUILD)/zse_top_compact/final/zse_top.gds

# VIEWS AND THEIR READ-BACK
grade-views: grade-top-final
	$(GRADE_MAKE) top-views TOP_VIEWS_DIR=$(GRADE_BUILD)/zse_top_compact/views \
	    TOP_VIEWS_DB=$(GRADE_BUILD)/zse_top_compact/final/zse_top.odb

check-grade-views:
	$(GRADE_MAKE) check-top-views TOP_VIEWS_DIR=$(GRADE_BUILD)/zse_top_compact/views \
	    TOP_VIEWS_DB=$(GRADE_BUILD)/zse_top_compact/final/zse_top.odb

# OWN CHECKS
# The compact top's checks on the grade's final layout, with the repaired
# testbench and RTL, the released feed points and the spare rule of the
# grade.
GRADE_COMPACT := $(GRADE_BUILD)/zse_top_compact
GRADE_SRC := $(GRADE_BUILD)/eco/repairs/src
GRADE_CHECK_SETTINGS := CHECKS_DIR=$(GRADE_BUILD)/checks CHECK_LEVEL=zse_top_83 CHECK_COMPACT=1 CHECK_SPARE_RULE=grade \
    CHECK_TOP_NETLIST=$(GRADE_COMPACT)/final/zse_top.v CHECK_TOP_DEF=$(GRADE_COMPACT)/final/zse_top.def \
    CHECK_TOP_SPEF_ss=$(GRADE_COMPACT)/final/zse_top_ss.spef CHECK_TOP_SPEF_tt=$(GRADE_COMPACT)/final/zse_top_tt.spef \
    CHECK_TOP_SPEF_ff=$(GRADE_COMPACT)/final/zse_top_ff.spef CHECK_TOP_CHAINS=$(GRADE_COMPACT)/respare/scan_chains.txt \
    CHECK_TOP_FLOORPLAN_DEF=$(GRADE_COMPACT)/floorplan/zse_top.def CHECK_BENCH=$(GRADE_SRC)/tb/zse_tb.sv \
    POWER_SOURCES=signoff/zse_top_compact.sources.toml POWER_SOURCES_DEF=$(GRADE_COMPACT)/final/zse_top.def

grade-own-checks:
	$(GRADE_MAKE) repair-sources
	$(GRADE_MAKE) own-checks $(GRADE_CHECK_SETTINGS) CHECK_RTL="$$(ls $(GRADE_SRC)/rtl/*/*.v | sort | tr '\n' ' ')"

# One own check alone, such as make grade-check-clock-tree
grade-check-%:
	$(GRADE_MAKE) check-$* $(GRADE_CHECK_SETTINGS) CHECK_RTL="$$(ls $(GRADE_SRC)/rtl/*/*.v | sort | tr '\n' ' ')"

# The worst slack of every group of paths on the grade's final layout
grade-path-groups:
	$(GRADE_MAKE) report-path-groups $(GRADE_CHECK_SETTINGS)

grade-own-checks-bad:
	$(GRADE_MAKE) own-checks-bad $(GRADE_CHECK_SETTINGS) CHECK_RTL="$$(ls $(GRADE_SRC)/rtl/*/*.v | sort | tr '\n' ' ')"

# FLOORPLAN AND SCAN CHECK
# On the final layout, or on the stage that GRADE_STAGE names (place, in CI).
GRADE_STAGE ?= final
grade-check-floorplan:
	$(GRADE_MAKE) check-compact-floorplan COMPACT_STAGE=$(GRADE_STAGE) CHECK_SPARE_RULE=grade
grade-check-floorplan-bad:
	$(GRADE_MAKE) check-compact-floorplan-bad COMPACT_STAGE=$(GRADE_STAGE) CHECK_SPARE_RULE=grade
	$(GRADE_MAKE) check-grade-spares-bad GRADE_SPARE_DEF=$(GRADE_COMPACT)/$(GRADE_STAGE)/zse_top.def \
	    GRADE_CHECKS_DIR=$(GRADE_BUILD)/checks_spares

# BENCH RUNS AT THE GRADE
# Every run of the repaired testbench with its clock at 12.0 ns, on the
# repaired RTL, its synthesis at the grade and the final netlists of both
# levels.
grade-released-runs:
	$(GRADE_MAKE) repair-sources
	$(GRADE_MAKE) repair-released-runs REPAIR_DESIGNS="rtl synth final"

# THROUGHPUT AT THE GRADE
# The workload and moderate runs of the bench, with its clock at 12.0 ns,
# on the grade's repaired RTL, held to the grade's goal of
# 5,067 Mb/s. The bench prints both figures without a bound, so sign-off's
# mutant check cannot kill a mutant that only slows the link; this check
# fails on one, mutant 97 of the grade partition's sample
# (tests/cases/grade_mutant97.patch on a copy of the same RTL).
.PHONY: check-grade-throughput check-grade-throughput-bad
GRADE_THROUGHPUT_GOAL := 5067
GRADE_THROUGHPUT_DIR := $(GRADE_BUILD)/checks/throughput

# RTL copy, log folder
define grade_throughput
mkdir -p $(2) && sed -e 's#^-y #-y $(1)/#' -e 's#^tb/#$(1)/tb/#' $(1)/tb/files.f > $(2)/rtl.f && \
{ PERIOD_NS=12.0 BENCH_LOGS=$(2) TB_FILES=$(2)/rtl.f tools/sim/bench.sh "workload moderate" x > $(2)/bench.txt 2>&1 || true; } && \
cat $(2)/bench.txt && \
python3 flow/check/throughput.py --goal $(GRADE_THROUGHPUT_GOAL) $(2)/workload.x.log:link_mbps $(2)/moderate.x.log:moderate_mbps
endef

check-grade-throughput:
	$(GRADE_MAKE) repair-sources
	@$(call grade_throughput,$(GRADE_SRC),$(GRADE_THROUGHPUT_DIR)/rtl)

check-grade-throughput-bad:
	$(GRADE_MAKE) repair-sources
	@rm -rf $(GRADE_THROUGHPUT_DIR)/mutant97/src && mkdir -p $(GRADE_THROUGHPUT_DIR)/mutant97/src
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_THROUGHPUT_DIR)/mutant97/src/
	@patch -d $(GRADE_THROUGHPUT_DIR)/mutant97/src -p1 -s --no-backup-if-mismatch < tests/cases/grade_mutant97.patch
	@if $(call grade_throughput,$(GRADE_THROUGHPUT_DIR)/mutant97/src,$(GRADE_THROUGHPUT_DIR)/mutant97); then \
	    echo "the check passed a bad input: mutant 97"; exit 1; fi; \
	echo "the check failed on mutant 97, as it must"

# MUTANT PROOFS
# The proofs of the mutant check's lock-up latch and frame queue survivors
# (formal/formal.mk), on the repaired copy.
.PHONY: grade-mutant-proofs grade-mutant-proofs-bad
grade-mutant-proofs grade-mutant-proofs-bad: grade-%: grade-repair-sources
	MUTANT_SOURCES=$(GRADE_SRC) $(MAKE) --no-print-directory $* \
	    FORMAL_DIR=$(GRADE_BUILD)/formal MUTANT_EQUIV_DIR=$(GRADE_BUILD)/formal/equiv

# DENSITY
# The kit's chip-level density deck on the grade top's final GDS, and on a
# copy with met1 over the whole die, which must fail (flow/check/checks.mk).
.PHONY: check-grade-density check-grade-density-bad
check-grade-density check-grade-density-bad: grade-top-final
	@$(MAKE) --no-print-directory $(patsubst check-grade-%,check-%,$@) DENSITY_GDS=$(GRADE_COMPACT)/final/zse_top.gds DENSITY_DIR=$(GRADE_BUILD)/checks/density

# PICTURE
# The grade top's final layout, drawn as the 2.1 fix's, for the README.
.PHONY: grade-images
grade-images:
	@mkdir -p doc/images
	$(KLAYOUT) -zz -rd def_file=$(GRADE_COMPACT)/final/zse_top.def \
	    -rd sram_lef=$(GRADE_BUILD)/platform/$(SRAM_MASTER).lef -rd strip_lef=$(GRADE_BUILD)/zse_strip/views/zse_strip.lef \
	    -rd image=doc/images/zse_top_83.png,doc/images/zse_top_83_large.png -rd width=420,1200 \
	    -r flow/picture.py > $(GRADE_COMPACT)/final/picture.log 2>&1 \
	    || { grep -v '^Warning' $(GRADE_COMPACT)/final/picture.log | tail -20; exit 1; }

# CI
# The repaired copy in the grade's build folder, which the sign-off
# configurations name, the sign-off command's function checks of both
# levels, and the partition's flow through global placement held to its
# targets, with its bad input and the proof of that netlist against the
# RTL.
.PHONY: grade-repair-sources signoff-function-grade-strip signoff-function-grade-top grade-ci-flow grade-equiv-strip
grade-repair-sources:
	$(GRADE_MAKE) repair-sources

signoff-function-grade-strip: grade-repair-sources
	$(SIGNOFF_RUN) signoff/zse_strip_83.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_zse_strip_83

signoff-function-grade-top: grade-repair-sources
	$(SIGNOFF_RUN) signoff/zse_top_83.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_zse_top_83

grade-ci-flow: grade-repair-sources
	$(GRADE_MAKE) strip-global
	$(GRADE_MAKE) check-strip STAGE=global
	$(GRADE_MAKE) check-bad-input STAGE=global

grade-equiv-strip: grade-repair-sources
	$(GRADE_MAKE) equiv-strip EQUIV_NETLIST=$(GRADE_BUILD)/zse_strip/global/zse_strip.v

# EARLY SIGN-OFF
# On the synthesized netlists, in CI.
signoff-early-grade-strip:
	$(GRADE_MAKE) repair-sources
	$(GRADE_MAKE) synth-strip
	$(SIGNOFF_RUN) signoff/zse_strip_83.toml --early $(GRADE_BUILD)/zse_strip/synth/zse_strip.v --out $(BUILD)/signoff/early_zse_strip_83

signoff-early-grade-top: grade-top-synth
	$(SIGNOFF_RUN) signoff/zse_top_83.toml --early $(GRADE_BUILD)/eco/repairs/synth/zse_top.v --out $(BUILD)/signoff/early_zse_top_83

endif
