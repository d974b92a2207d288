# RELEASE 2.0: CHECKS OF THE COMPACT TOP
# The released top's own checks, views and feed points on the compact top,
# and its early sign-off. The settings are passed to a make of their own,
# so that the released targets keep theirs.
ifndef TOP_COMPACT_CHECKS_MK
TOP_COMPACT_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: compact-own-checks compact-views check-compact-views compact-power-sources signoff-early-compact \
        check-compact-floorplan check-compact-floorplan-bad

TOP_COMPACT := $(BUILD)/zse_top_compact

# OWN CHECKS
# The compact top's final netlist, layout, parasitics and stitching report,
# its floorplan for the floorplan and scan check, its own feed points, and
# the ECO's RTL and testbench, in a folder of their own. Both floorplan
# checks judge the two rows of SRAMs.
COMPACT_CHECKS_DIR := $(BUILD)/checks_compact
COMPACT_POWER_SOURCES := signoff/zse_top_compact.sources.toml
COMPACT_CHECK_SETTINGS = CHECKS_DIR=$(COMPACT_CHECKS_DIR) CHECK_COMPACT=1 CHECK_TOP_NETLIST=$(TOP_COMPACT)/final/zse_top.v \
    CHECK_TOP_DEF=$(TOP_COMPACT)/final/zse_top.def CHECK_TOP_SPEF_ss=$(TOP_COMPACT)/final/zse_top_ss.spef \
    CHECK_TOP_SPEF_tt=$(TOP_COMPACT)/final/zse_top_tt.spef CHECK_TOP_SPEF_ff=$(TOP_COMPACT)/final/zse_top_ff.spef \
    CHECK_TOP_CHAINS=$(COMPACT_CHAINS) CHECK_TOP_FLOORPLAN_DEF=$(TOP_COMPACT)/floorplan/zse_top.def \
    CHECK_BENCH=$(ECO_SRC)/tb/zse_tb.sv POWER_SOURCES=$(COMPACT_POWER_SOURCES) POWER_SOURCES_DEF=$(TOP_COMPACT)/final/zse_top.def

compact-own-checks: eco-sources
	@$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_SETTINGS) CHECK_RTL="$$(ls $(ECO_SRC)/rtl/*/*.v | sort | tr '\n' ' ')"

# FLOORPLAN CHECKS ALONE
# Both floorplan checks on the final layout, or on the layout of the stage
# that COMPACT_STAGE names (place, for one), with logs in a folder of that
# stage.
COMPACT_STAGE ?= final
COMPACT_FLOORPLAN_SETTINGS = $(filter-out CHECKS_DIR=% CHECK_TOP_DEF=%,$(COMPACT_CHECK_SETTINGS)) \
    CHECKS_DIR=$(COMPACT_CHECKS_DIR)$(if $(filter-out final,$(COMPACT_STAGE)),/$(COMPACT_STAGE)) \
    CHECK_TOP_DEF=$(TOP_COMPACT)/$(COMPACT_STAGE)/zse_top.def

check-compact-floorplan:
	@status=0; \
	for check in floorplan-figures floorplan-top; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory check-$$check $(COMPACT_FLOORPLAN_SETTINGS) || status=1; \
	done; \
	[ $$status = 0 ]

# Each target of the two SRAM rows must fail on a layout made from the
# compact top's own with one fault, and the log must name that target. The
# released bad inputs, u_strip3 moved right, run on it too.
COMPACT_BAD_FAILS_lowered_sram := ^FAIL SRAM rows
COMPACT_BAD_FAILS_raised_row := ^FAIL upper SRAMs below the partitions
COMPACT_BAD_FAILS_flipped_sram := ^FAIL upper SRAM at middle
COMPACT_BAD_FAILS_swapped_srams := ^FAIL frame-buffer SRAM under u_strip1
COMPACT_BAD_FAILS_sram_in_gap := ^FAIL lower row gap 1
COMPACT_BAD_FAILS_shifted_sram := ^FAIL gap 2 offset between the rows
COMPACT_BAD_FAILS_cut_gap_rows := ^FAIL farthest row from an SRAM side pin
COMPACT_BAD_FAILS_dropped_blockage := ^FAIL SRAM gaps and mouths off the soft blockages
COMPACT_BAD_FAILS_added_cells := ^the cells fill more of the rows
COMPACT_BAD_FAILS_spare_in_gap := ^FAIL spare cells in a gap, mouth or corridor
COMPACT_BAD_FAILS_untied_spare := ^FAIL free spare inputs off their cluster.s tie cell
COMPACT_BAD_CASES := lowered_sram raised_row flipped_sram swapped_srams sram_in_gap shifted_sram cut_gap_rows \
    dropped_blockage added_cells spare_in_gap untied_spare

check-compact-floorplan-bad:
	@status=0; \
	for check in check-floorplan-figures-bad check-floorplan-top-bad $(addprefix compact-bad-,$(COMPACT_BAD_CASES)); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check $(COMPACT_FLOORPLAN_SETTINGS) || status=1; \
	done; \
	[ $$status = 0 ]

# The rules below take the settings of the make above.
$(CHECK_BAD_DIR)/compact_%.def: $(CHECK_TOP_DEF) tests/cases/compact_floorplan_def.py
	@mkdir -p $(@D)
	python3 tests/cases/compact_floorplan_def.py $< $@ $*

# A session: bad layout, log, what the layout is and the line that must
# be in the log.
define compact_expect_fail
if $(1); then cat $(2); echo "the check passed a bad input: $(3)"; exit 1; fi; \
grep -h -E '^(FIGURE|ERROR|FAIL)' $(2); \
if grep -q -E '$(4)' $(2); then echo "the check failed on $(3), as it must"; \
else echo "the check failed on $(3), but not on the target that it breaks"; exit 1; fi
endef

compact-bad-%: $(CHECK_BAD_DIR)/compact_%.def
	@$(call compact_expect_fail,$(if $(filter added_cells,$*),$(call check_floorplan_session,zse_top,$<,$(CHECK_BAD_DIR)/compact_$*.log),$(call check_top_targets,$<,$(CHECK_BAD_DIR)/compact_$*.log)),$(CHECK_BAD_DIR)/compact_$*.log,$(subst _, ,$*),$(COMPACT_BAD_FAILS_$*))

# VIEWS
COMPACT_VIEW_SETTINGS = TOP_VIEWS_DIR=$(TOP_COMPACT)/views TOP_VIEWS_DB=$(TOP_COMPACT)/final/zse_top.odb

compact-views: compact-final
	$(MAKE) --no-print-directory top-views $(COMPACT_VIEW_SETTINGS)

check-compact-views:
	$(MAKE) --no-print-directory check-top-views $(COMPACT_VIEW_SETTINGS)

# MET5 FEED POINTS
# signoff/zse_top_compact.sources.toml, written from the compact top's
# final DEF as the released top's file is from its own.
compact-power-sources:
	$(MAKE) --no-print-directory power-sources POWER_SOURCES=$(COMPACT_POWER_SOURCES) POWER_SOURCES_DEF=$(TOP_COMPACT)/final/zse_top.def

# EARLY SIGN-OFF
# In CI on the ECO's reference netlist, which the compact top lays out, as
# for the released top. COMPACT_EARLY=place takes the placed layout, in
# which the chains are stitched, so that every scan input drives its chain
# and the exceptions on the chains are judged. That needs the partition's
# views, which CI does not build.
COMPACT_EARLY ?= synth
ifeq ($(COMPACT_EARLY),place)
signoff-early-compact: compact-place
	$(SIGNOFF_RUN) signoff/zse_top_compact.toml --early $(TOP_COMPACT)/place/zse_top.def --out $(BUILD)/signoff/early_zse_top_compact
else
signoff-early-compact: eco-synth
	$(SIGNOFF_RUN) signoff/zse_top_compact.toml --early $(ECO_DIR)/synth/zse_top.v --out $(BUILD)/signoff/early_zse_top_compact
endif

endif
