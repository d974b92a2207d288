# OWN SIGN-OFF CHECKS
# Each check prints FIGURE lines and a last line PASS or FAIL, and its
# target fails with it. The inputs are make variables, so that a check can
# be run on any stage that has them.
BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_TIMER := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_LAYOUT_READER := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: own-checks check-flat-timing check-clock-tree check-hold-area check-floorplan-figures \
        check-idle-power check-scan-shift check-four-state check-sram-slew check-floorplan-top own-checks-bad \
        check-flat-timing-bad check-clock-tree-bad check-hold-area-bad check-floorplan-figures-bad \
        check-idle-power-bad check-scan-shift-bad check-four-state-bad check-sram-slew-bad check-floorplan-top-bad

# LIBRARIES
CHECK_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHECK_LIBERTY_ss := $(CHECK_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
CHECK_LIBERTY_tt := $(CHECK_KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib
CHECK_LIBERTY_ff := $(CHECK_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CHECK_CORNER_ss := ss_100C_1v60
CHECK_CORNER_tt := tt_025C_1v80
CHECK_CORNER_ff := ff_n40C_1v95
CHECK_SRAM_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# INPUTS
# By default each level's final netlist, layout and extracted parasitics.
# CHECK_FROM=place takes the placed stage instead, with parasitics
# estimated from placement and ideal clocks, which is a preview and no
# sign-off.
CHECK_FROM ?= final
ifeq ($(CHECK_FROM),place)
CHECK_TOP_NETLIST ?= $(BUILD)/zse_top/place/zse_top.v
CHECK_STRIP_NETLIST ?= $(BUILD)/zse_strip/place/zse_strip.v
CHECK_TOP_DEF ?= $(BUILD)/zse_top/place/zse_top.def
CHECK_STRIP_DEF ?= $(BUILD)/zse_strip/place/zse_strip.def
CHECK_STRIP_LEF ?= $(BUILD)/zse_strip/abstract/zse_strip.lef
CHECK_TOP_SPEF_ss ?= $(CHECKS_DIR)/estimate/zse_top.spef
CHECK_TOP_SPEF_ff ?= $(CHECK_TOP_SPEF_ss)
CHECK_TOP_SPEF_tt ?= $(CHECK_TOP_SPEF_ss)
CHECK_STRIP_SPEF_ss ?= $(CHECKS_DIR)/estimate/zse_strip.spef
CHECK_STRIP_SPEF_ff ?= $(CHECK_STRIP_SPEF_ss)
CHECK_STRIP_SPEF_tt ?= $(CHECK_STRIP_SPEF_ss)
CHECK_CLOCKS ?= ideal
else
CHECK_TOP_NETLIST ?= $(BUILD)/zse_top/final/zse_top.v
CHECK_STRIP_NETLIST ?= $(BUILD)/zse_strip/views/zse_strip.v
CHECK_TOP_DEF ?= $(BUILD)/zse_top/final/zse_top.def
CHECK_STRIP_DEF ?= $(BUILD)/zse_strip/final/zse_strip.def
CHECK_STRIP_LEF ?= $(BUILD)/zse_strip/views/zse_strip.lef
CHECK_TOP_SPEF_ss ?= $(BUILD)/zse_top/final/zse_top_ss.spef
CHECK_TOP_SPEF_ff ?= $(BUILD)/zse_top/final/zse_top_ff.spef
CHECK_TOP_SPEF_tt ?= $(BUILD)/zse_top/final/zse_top_tt.spef
CHECK_STRIP_SPEF_ss ?= $(BUILD)/zse_strip/views/zse_strip_ss.spef
CHECK_STRIP_SPEF_ff ?= $(BUILD)/zse_strip/views/zse_strip_ff.spef
CHECK_STRIP_SPEF_tt ?= $(BUILD)/zse_strip/views/zse_strip_tt.spef
CHECK_CLOCKS ?= propagated
endif
CHECK_FLOORPLAN_DEF ?= $(BUILD)/zse_strip/floorplan/zse_strip.def
CHECK_TOP_CHAINS ?= $(BUILD)/zse_top/global/scan_chains.txt
CHECK_STRIP_CHAINS ?= $(BUILD)/zse_strip/global/scan_chains.txt

# Prints the figures and errors of the logs named, then one verdict from
# the shell variable status.
define check_verdict
grep -h -E '^(FIGURE|ERROR)' $(1) || true; \
if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi
endef

# A session of the timer on the flat design: script, mode, corner, log and
# any further settings, which win over the ones before them.
define check_flat_session
env MODE=$(2) CORNER=$(3) CORNER_NAME=$(CHECK_CORNER_$(3)) \
    CELL_LIBERTY=$(CHECK_LIBERTY_$(3)) SRAM_LIBERTY=$(CHECK_SRAM_LIBERTY) \
    TOP_NETLIST=$(CHECK_TOP_NETLIST) STRIP_NETLIST=$(CHECK_STRIP_NETLIST) \
    TOP_SPEF=$(CHECK_TOP_SPEF_$(3)) STRIP_SPEF=$(CHECK_STRIP_SPEF_$(3)) \
    SDC_FILE=$(TOP_SDC_STEM).$(2).sdc CLOCKS=$(CHECK_CLOCKS) OUTPUT_DIR=$(dir $(4)) $(5) \
    $(CHECK_TIMER) $(1) > $(4) 2>&1
endef

# The check must fail on the bad input: command, the log that it writes,
# and what the input is.
define check_expect_fail
if $(1); then cat $(2); echo "the check passed a bad input: $(3)"; exit 1; fi; \
grep -h -E '^(FIGURE|ERROR|FAIL)' $(2); echo "the check failed on $(3), as it must"
endef

# A check that fails while signoff/pending lists it as LEVEL/CHECK is
# open: it still runs and prints, and the verdict is OPEN. A listed check
# that passes fails the verdict, since its row must go.
CHECK_LEVEL ?= zse_top
CHECK_PENDING ?= signoff/pending
OWN_CHECKS ?= flat-timing clock-tree sram-slew hold-area floorplan-figures idle-power scan-shift four-state power-sources floorplan-top

own-checks:
	@status=0; open=0; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    listed=0; grep -q -E "^$(CHECK_LEVEL)/$$check[[:space:]]" $(CHECK_PENDING) && listed=1; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check; then \
	        if [ $$listed = 1 ]; then echo "$(CHECK_LEVEL)/$$check passes but is listed in $(CHECK_PENDING)"; status=1; fi; \
	    elif [ $$listed = 1 ]; then echo "$(CHECK_LEVEL)/$$check is open in $(CHECK_PENDING)"; open=1; \
	    else status=1; fi; \
	done; \
	if [ $$status != 0 ]; then echo "own checks FAIL"; exit 1; elif [ $$open != 0 ]; then echo "own checks OPEN"; else echo "own checks PASS"; fi

own-checks-bad:
	@status=0; \
	for check in flat-timing clock-tree sram-slew hold-area floorplan-figures idle-power scan-shift four-state power-sources floorplan-top; do \
	    echo "== $$check on a bad input"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check-bad || status=1; \
	done; \
	[ $$status = 0 ]

# ESTIMATED PARASITICS
# For CHECK_FROM=place only. They come from the placed layout and are no
# extraction.
$(CHECKS_DIR)/estimate/zse_strip.spef: $(BUILD)/zse_strip/place/zse_strip.def flow/check/estimate_spef.tcl
	@mkdir -p $(@D)
	@echo "estimating parasitics of zse_strip from $<"
	@env THREADS=$(CHECK_THREADS) BUILD=$(BUILD) DESIGN=zse_strip DEF=$< SPEF=$@ \
	    $(CHECK_LAYOUT_READER) flow/check/estimate_spef.tcl > $(@D)/zse_strip.log 2>&1 || { tail -5 $(@D)/zse_strip.log; exit 1; }

$(CHECKS_DIR)/estimate/zse_top.spef: $(BUILD)/zse_top/place/zse_top.def flow/check/estimate_spef.tcl
	@mkdir -p $(@D)
	@echo "estimating parasitics of zse_top from $<"
	@env THREADS=$(CHECK_THREADS) BUILD=$(BUILD) DESIGN=zse_top DEF=$< SPEF=$@ STRIP_LEF=$(CHECK_STRIP_LEF) \
	    STRIP_LIBERTY=$(BUILD)/zse_strip/abstract/zse_strip_ss.lib \
	    $(CHECK_LAYOUT_READER) flow/check/estimate_spef.tcl > $(@D)/zse_top.log 2>&1 || { tail -5 $(@D)/zse_top.log; exit 1; }

ifeq ($(CHECK_FROM),place)
CHECK_PARASITICS_INPUTS := $(CHECKS_DIR)/estimate/zse_top.spef $(CHECKS_DIR)/estimate/zse_strip.spef
endif

# FLAT TIMING
# Both levels at once, with each level's parasitics: setup and hold in
# both modes at ss and ff, one session each.
CHECK_FLAT_SESSIONS := func.ss func.ff shift.ss shift.ff

check-flat-timing: $(CHECK_PARASITICS_INPUTS)
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	$(foreach session,$(CHECK_FLAT_SESSIONS),$(call check_flat_session,flow/check/flat_timing.tcl,$(basename $(session)),$(subst .,,$(suffix $(session))),$(CHECKS_DIR)/flat_timing/$(session).log) || status=1; ) \
	$(call check_verdict,$(foreach session,$(CHECK_FLAT_SESSIONS),$(CHECKS_DIR)/flat_timing/$(session).log))

# PATH GROUPS
# A report, not a check: the worst setup and hold slack of every group of
# paths of the flat block (flow/check/path_groups.tcl), in functional mode
# at ss and ff, one session each.
.PHONY: report-path-groups
report-path-groups: $(CHECK_PARASITICS_INPUTS)
	@mkdir -p $(CHECKS_DIR)/path_groups
	@$(foreach session,func.ss func.ff,$(call check_flat_session,flow/check/path_groups.tcl,$(basename $(session)),$(subst .,,$(suffix $(session))),$(CHECKS_DIR)/path_groups/$(session).log) \
	    || { tail -20 $(CHECKS_DIR)/path_groups/$(session).log; exit 1; }; ) true
	@echo "logs in $(CHECKS_DIR)/path_groups"

# The strip's parasitics scaled up twenty times must give negative slack.
CHECK_BAD_DIR := $(CHECKS_DIR)/bad
CHECK_BAD_STRIP_SPEF := $(CHECK_BAD_DIR)/zse_strip.x20.spef

$(CHECK_BAD_STRIP_SPEF): $(CHECK_STRIP_SPEF_ss) tests/cases/scaled_spef.py
	@mkdir -p $(@D)
	python3 tests/cases/scaled_spef.py $< $@ 20

check-flat-timing-bad: $(CHECK_BAD_STRIP_SPEF) $(CHECK_PARASITICS_INPUTS)
	@mkdir -p $(CHECK_BAD_DIR)/flat_timing
	@$(call check_expect_fail,$(call check_flat_session,flow/check/flat_timing.tcl,func,ss,$(CHECK_BAD_DIR)/flat_timing/func.ss.log,STRIP_SPEF=$(CHECK_BAD_STRIP_SPEF)),$(CHECK_BAD_DIR)/flat_timing/func.ss.log,strip parasitics scaled twenty times)

# CLOCK TREE
# Insertion delay, skew and the H-tree taps over the flat block, in
# functional mode at each corner. Each tap is also held to the partition's
# tap-arrival table for the corner.
CHECK_CLOCK_SESSIONS := func.ss func.tt func.ff
CHECK_CLOCK_LOGS := $(foreach session,$(CHECK_CLOCK_SESSIONS),$(CHECKS_DIR)/clock_tree/$(session).log)
CHECK_TAP_SDC ?= $(STRIP_TAP_SDC)

check-clock-tree: $(CHECK_PARASITICS_INPUTS)
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@status=0; \
	$(foreach session,$(CHECK_CLOCK_SESSIONS),$(call check_flat_session,flow/check/clock_tree.tcl,$(basename $(session)),$(subst .,,$(suffix $(session))),$(CHECKS_DIR)/clock_tree/$(session).log,TAP_SDC=$(CHECK_TAP_SDC)) || status=1; ) \
	grep -h '^tap table' $(firstword $(CHECK_CLOCK_LOGS)) || true; \
	grep -h -E '^(tap u_strip|[0-9]+ taps differ)' $(CHECK_CLOCK_LOGS) || true; \
	$(call check_verdict,$(CHECK_CLOCK_LOGS))

# The scaled parasitics in u_strip2 alone must move its tap and its sinks,
# and a tap table with its slow value 0.1 ns late must fail at ss.
CHECK_BAD_TAP_SDC := $(CHECK_BAD_DIR)/zse_strip.tap_moved.sdc

$(CHECK_BAD_TAP_SDC): $(CHECK_TAP_SDC) tests/cases/moved_tap_arrival.py
	@mkdir -p $(@D)
	python3 tests/cases/moved_tap_arrival.py $< $@ slow 0.1

check-clock-tree-bad: $(CHECK_BAD_STRIP_SPEF) $(CHECK_BAD_TAP_SDC) $(CHECK_PARASITICS_INPUTS)
	@mkdir -p $(CHECK_BAD_DIR)/clock_tree
	@$(call check_expect_fail,$(call check_flat_session,flow/check/clock_tree.tcl,func,ss,$(CHECK_BAD_DIR)/clock_tree/func.ss.log,STRIP_SPEF_u_strip2=$(CHECK_BAD_STRIP_SPEF) TAP_SDC=$(CHECK_TAP_SDC)),$(CHECK_BAD_DIR)/clock_tree/func.ss.log,u_strip2 with scaled parasitics); \
	$(call check_expect_fail,$(call check_flat_session,flow/check/clock_tree.tcl,func,ss,$(CHECK_BAD_DIR)/clock_tree/tap_moved.ss.log,TAP_SDC=$(CHECK_BAD_TAP_SDC)),$(CHECK_BAD_DIR)/clock_tree/tap_moved.ss.log,a tap table with the slow value moved by 0.1 ns)

# SRAM PIN SLEW
# Worst transition at ss on the address and mask pins of the six SRAMs.
check-sram-slew: $(CHECK_PARASITICS_INPUTS)
	@mkdir -p $(CHECKS_DIR)/sram_slew
	@status=0; \
	$(call check_flat_session,flow/check/sram_slew.tcl,func,ss,$(CHECKS_DIR)/sram_slew/func.ss.log) || status=1; \
	grep -h -E '^(slew at|  |switching|constant|[0-9]+ pins over)' $(CHECKS_DIR)/sram_slew/func.ss.log || true; \
	$(call check_verdict,$(CHECKS_DIR)/sram_slew/func.ss.log)

# The top's parasitics scaled up twenty times must slow the pin drivers.
CHECK_BAD_TOP_SPEF := $(CHECK_BAD_DIR)/zse_top.x20.spef

$(CHECK_BAD_TOP_SPEF): $(CHECK_TOP_SPEF_ss) tests/cases/scaled_spef.py
	@mkdir -p $(@D)
	python3 tests/cases/scaled_spef.py $< $@ 20

check-sram-slew-bad: $(CHECK_BAD_TOP_SPEF) $(CHECK_PARASITICS_INPUTS)
	@mkdir -p $(CHECK_BAD_DIR)/sram_slew
	@$(call check_expect_fail,$(call check_flat_session,flow/check/sram_slew.tcl,func,ss,$(CHECK_BAD_DIR)/sram_slew/func.ss.log,TOP_SPEF=$(CHECK_BAD_TOP_SPEF)),$(CHECK_BAD_DIR)/sram_slew/func.ss.log,top parasitics scaled twenty times); \
	grep -h -E '^(switching|constant|[0-9]+ pins over)' $(CHECK_BAD_DIR)/sram_slew/func.ss.log || true

# HOLD-BUFFER AREA
define check_hold_session
env THREADS=$(CHECK_THREADS) BUILD=$(BUILD) DESIGN=$(1) DEF=$(2) STRIP_LEF=$(CHECK_STRIP_LEF) \
    $(CHECK_LAYOUT_READER) flow/check/hold_area.tcl > $(3) 2>&1
endef

check-hold-area:
	@mkdir -p $(CHECKS_DIR)/hold_area
	@status=0; \
	$(call check_hold_session,zse_strip,$(CHECK_STRIP_DEF),$(CHECKS_DIR)/hold_area/zse_strip.log) || status=1; \
	$(call check_hold_session,zse_top,$(CHECK_TOP_DEF),$(CHECKS_DIR)/hold_area/zse_top.log) || status=1; \
	grep -h -E '^(layout|cells|hold buffers|other delay)' $(CHECKS_DIR)/hold_area/*.log || true; \
	$(call check_verdict,$(CHECKS_DIR)/hold_area/zse_strip.log $(CHECKS_DIR)/hold_area/zse_top.log)

# 3,000 more hold buffers in the partition must pass 8%.
$(CHECK_BAD_DIR)/zse_strip.hold_cells.def: $(CHECK_STRIP_DEF) tests/cases/extra_hold_cells_def.py
	@mkdir -p $(@D)
	python3 tests/cases/extra_hold_cells_def.py $< $@ 3000

check-hold-area-bad: $(CHECK_BAD_DIR)/zse_strip.hold_cells.def
	@$(call check_expect_fail,$(call check_hold_session,zse_strip,$<,$(CHECK_BAD_DIR)/hold_area.log),$(CHECK_BAD_DIR)/hold_area.log,3000 more hold buffers)

# FLOORPLAN FIGURES
# CHECK_COMPACT=1 judges the top as the compact one, with two rows of
# SRAMs, in this check and in the floorplan and scan check below.
CHECK_COMPACT ?= 0
CHECK_SPARE_EDITS ?=
CHECK_SPARE_RULE ?=

define check_floorplan_session
env THREADS=$(CHECK_THREADS) BUILD=$(BUILD) DESIGN=$(1) DEF=$(2) STRIP_LEF=$(CHECK_STRIP_LEF) COMPACT=$(CHECK_COMPACT) \
    $(CHECK_LAYOUT_READER) flow/check/floorplan_figures.tcl > $(3) 2>&1
endef

check-floorplan-figures:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@status=0; \
	$(call check_floorplan_session,zse_strip,$(CHECK_FLOORPLAN_DEF),$(CHECKS_DIR)/floorplan/zse_strip.log) || status=1; \
	$(call check_floorplan_session,zse_top,$(CHECK_TOP_DEF),$(CHECKS_DIR)/floorplan/zse_top.log) || status=1; \
	grep -h -E '^(layout|cells|channel)' $(CHECKS_DIR)/floorplan/*.log || true; \
	$(call check_verdict,$(CHECKS_DIR)/floorplan/zse_strip.log $(CHECKS_DIR)/floorplan/zse_top.log)

# u_strip3 moved 20 um to the right must widen its channel past 30 um.
$(CHECK_BAD_DIR)/zse_top.wide_channel.def: $(CHECK_TOP_DEF) tests/cases/moved_partition_def.py
	@mkdir -p $(@D)
	python3 tests/cases/moved_partition_def.py $< $@ u_strip3 20

check-floorplan-figures-bad: $(CHECK_BAD_DIR)/zse_top.wide_channel.def
	@$(call check_expect_fail,$(call check_floorplan_session,zse_top,$<,$(CHECK_BAD_DIR)/floorplan.log),$(CHECK_BAD_DIR)/floorplan.log,u_strip3 moved right)

# IDLE POWER
# The testbench's idle and workload runs on the netlists write the activity
# of every net from cycle 100 on, after the resets. It is put on the cell
# pins and read at ss and at tt, each corner with its own library and
# parasitics, or with none when CHECK_POWER_PARASITICS=none. A run that
# fails its own checks still gives its figure, and the check fails with it.
CHECK_ACTIVITY_FROM_PS ?= 1333300
CHECK_BENCH ?= tb/zse_tb.sv
CHECK_POWER_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
CHECK_POWER_STRIP_NETLIST ?= $(CHECK_STRIP_NETLIST)
CHECK_POWER_PARASITICS ?= spef
CHECK_POWER_DIR := $(CHECKS_DIR)/power
CHECK_POWER_CORNERS := ss tt

$(CHECK_POWER_DIR)/%.nets.saif: $(CHECK_POWER_TOP_NETLIST) $(CHECK_POWER_STRIP_NETLIST) $(CHECK_BENCH) tools/sim/own_activity.sh
	@mkdir -p $(@D)
	@echo "running $* on the netlists"
	@BENCH_FILE=$(CHECK_BENCH) tools/sim/own_activity.sh $* $@ $(CHECK_ACTIVITY_FROM_PS) $(@D)/$*.sim.log \
	    $(CHECK_POWER_TOP_NETLIST) $(CHECK_POWER_STRIP_NETLIST) || true
	@grep -h -E '^BENCH (PASS|FAIL)' $(@D)/$*.sim.log > $(@D)/$*.verdict || { tail -5 $(@D)/$*.sim.log; echo "the $* run did not finish"; exit 1; }
	@test -s $@ || { echo "the $* run wrote no activity"; exit 1; }

.SECONDARY: $(CHECK_POWER_DIR)/idle.nets.saif $(CHECK_POWER_DIR)/workload.nets.saif

$(CHECK_POWER_DIR)/%.pins.saif: $(CHECK_POWER_DIR)/%.nets.saif flow/check/saif_pins.py
	@python3 flow/check/saif_pins.py $< zse_tb/dut $(CHECK_POWER_TOP_NETLIST) $(CHECK_POWER_STRIP_NETLIST) $@

# A power session: corner, idle activity, workload activity and log
define check_power_session
env MODE=func CORNER=$(1) CORNER_NAME=$(CHECK_CORNER_$(1)) \
    CELL_LIBERTY=$(CHECK_LIBERTY_$(1)) SRAM_LIBERTY=$(CHECK_SRAM_LIBERTY) \
    TOP_NETLIST=$(CHECK_POWER_TOP_NETLIST) STRIP_NETLIST=$(CHECK_POWER_STRIP_NETLIST) \
    TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) STRIP_SPEF=$(CHECK_STRIP_SPEF_$(1)) PARASITICS=$(CHECK_POWER_PARASITICS) \
    SDC_FILE=$(TOP_SDC_STEM).func.sdc CLOCKS=$(CHECK_CLOCKS) \
    IDLE_ACTIVITY=$(2) WORKLOAD_ACTIVITY=$(3) $(CHECK_TIMER) flow/check/idle_power.tcl > $(4) 2>&1
endef

check-idle-power: $(CHECK_POWER_DIR)/idle.pins.saif $(CHECK_POWER_DIR)/workload.pins.saif $(if $(filter spef,$(CHECK_POWER_PARASITICS)),$(CHECK_PARASITICS_INPUTS))
	@status=0; \
	$(foreach corner,$(CHECK_POWER_CORNERS),$(call check_power_session,$(corner),$(CHECK_POWER_DIR)/idle.pins.saif,$(CHECK_POWER_DIR)/workload.pins.saif,$(CHECK_POWER_DIR)/power.$(corner).log) || status=1; ) \
	for run in idle workload; do \
	    grep -q '^BENCH PASS' $(CHECK_POWER_DIR)/$$run.verdict || { echo "ERROR: the $$run run failed on the netlists"; status=1; }; \
	done; \
	echo "netlists: $(CHECK_POWER_TOP_NETLIST) $(CHECK_POWER_STRIP_NETLIST)"; \
	grep -h -E '^(parasitics|mode|[a-z]+\.pins\.saif|  )' $(foreach corner,$(CHECK_POWER_CORNERS),$(CHECK_POWER_DIR)/power.$(corner).log) || true; \
	$(call check_verdict,$(foreach corner,$(CHECK_POWER_CORNERS),$(CHECK_POWER_DIR)/power.$(corner).log))

# The workload's activity given as the idle run's must fail at each corner.
check-idle-power-bad: $(CHECK_POWER_DIR)/workload.pins.saif $(if $(filter spef,$(CHECK_POWER_PARASITICS)),$(CHECK_PARASITICS_INPUTS))
	@mkdir -p $(CHECK_BAD_DIR)
	@$(foreach corner,$(CHECK_POWER_CORNERS),$(call check_expect_fail,$(call check_power_session,$(corner),$(CHECK_POWER_DIR)/workload.pins.saif,$(CHECK_POWER_DIR)/workload.pins.saif,$(CHECK_BAD_DIR)/power.$(corner).log),$(CHECK_BAD_DIR)/power.$(corner).log,workload activity as idle at $(corner)); )

# SCAN SHIFT
# All eight chains through the top's segment and the four partitions, on
# the stitched netlists, with the lengths that the stitching reported.
CHECK_SCAN_DIR := $(CHECKS_DIR)/scan

define check_scan_session
plusargs=$$(sh flow/check/scan_plusargs.sh $(CHECK_TOP_CHAINS) $(CHECK_STRIP_CHAINS) $(1) $(2)) && \
    tools/sim/own_scan.sh $(3) $(1) $(2) $$plusargs && grep -q '^PASS$$' $(3)
endef

check-scan-shift:
	@mkdir -p $(CHECK_SCAN_DIR)
	@status=0; \
	$(call check_scan_session,$(CHECK_TOP_NETLIST),$(CHECK_STRIP_NETLIST),$(CHECK_SCAN_DIR)/scan.log) || status=1; \
	grep -h -E 'cycles shifted' $(CHECK_SCAN_DIR)/scan.log || true; \
	$(call check_verdict,$(CHECK_SCAN_DIR)/scan.log)

# One scan input of the partition tied low cuts a chain.
$(CHECK_BAD_DIR)/zse_strip.cut_chain.v: $(CHECK_STRIP_NETLIST) tests/cases/cut_scan_chain.py
	@mkdir -p $(@D)
	python3 tests/cases/cut_scan_chain.py $< $@ 100

check-scan-shift-bad: $(CHECK_BAD_DIR)/zse_strip.cut_chain.v
	@$(call check_expect_fail,$(call check_scan_session,$(CHECK_TOP_NETLIST),$<,$(CHECK_BAD_DIR)/scan.log),$(CHECK_BAD_DIR)/scan.log,a cut chain)

# FOUR-STATE RESET
# From all-x power-up on the RTL and on the netlists.
CHECK_FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
CHECK_RTL := $(sort $(wildcard rtl/*/*.v))

check-four-state:
	@mkdir -p $(CHECK_FOUR_STATE_DIR)
	@status=0; \
	tools/sim/own_four_state.sh $(CHECK_FOUR_STATE_DIR)/rtl.log $(CHECK_RTL) || status=1; \
	tools/sim/own_four_state.sh $(CHECK_FOUR_STATE_DIR)/netlist.log $(CHECK_TOP_NETLIST) $(CHECK_STRIP_NETLIST) || status=1; \
	for log in rtl netlist; do \
	    echo "$$log:"; grep -h '^ERROR' $(CHECK_FOUR_STATE_DIR)/$$log.log | head -5; grep -h '^FIGURE' $(CHECK_FOUR_STATE_DIR)/$$log.log; \
	done; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# The RTL with the reset of link_last taken out must leave it unknown.
$(CHECK_BAD_DIR)/rtl/zse_link_fifo.v: rtl/top/zse_link_fifo.v tests/cases/unreset_register.py
	@mkdir -p $(@D)
	python3 tests/cases/unreset_register.py $< $@ link_last

check-four-state-bad: $(CHECK_BAD_DIR)/rtl/zse_link_fifo.v
	@$(call check_expect_fail,tools/sim/own_four_state.sh $(CHECK_BAD_DIR)/four_state.log $(filter-out rtl/top/zse_link_fifo.v,$(CHECK_RTL)) $<,$(CHECK_BAD_DIR)/four_state.log,link_last without reset)

# FLOORPLAN AND SCAN TARGETS OF THE FINAL TOP
# The check that CI runs on the placed partition, here on the top's final
# layout against its floorplan, with the chains traced in the layout.
CHECK_TOP_FLOORPLAN_DEF ?= $(BUILD)/zse_top/floorplan/zse_top.def

define check_top_targets
env DESIGN=zse_top BUILD=$(BUILD) DEF=$(1) FLOORPLAN_DEF=$(CHECK_TOP_FLOORPLAN_DEF) COMPACT=$(CHECK_COMPACT) SPARE_EDITS=$(CHECK_SPARE_EDITS) SPARE_RULE=$(CHECK_SPARE_RULE) \
    $(CHECK_LAYOUT_READER) flow/check/floorplan_check.tcl > $(2) 2>&1
endef

check-floorplan-top:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@status=0; \
	$(call check_top_targets,$(CHECK_TOP_DEF),$(CHECKS_DIR)/floorplan/zse_top_targets.log) || status=1; \
	grep -h -E '^(FAIL|ERROR)|scan chain|chain length|flops on' $(CHECKS_DIR)/floorplan/zse_top_targets.log || true; \
	grep -h -E '^FAIL ' $(CHECKS_DIR)/floorplan/zse_top_targets.log || true; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# The top with u_strip3 moved 20 um right must fail on its channel.
check-floorplan-top-bad: $(CHECK_BAD_DIR)/zse_top.wide_channel.def
	@$(call check_expect_fail,$(call check_top_targets,$<,$(CHECK_BAD_DIR)/zse_top_targets.log),$(CHECK_BAD_DIR)/zse_top_targets.log,u_strip3 moved right)

# MET5 FEED POINTS
# The top's IR drop is signed off with the chip's supply at both ends of
# every met5 strap that reaches the left or right edge, as listed in
# signoff/zse_top.sources.toml. power-sources writes that file from the
# final DEF, and the check fails when the committed file differs from what
# the DEF gives.
.PHONY: power-sources check-power-sources check-power-sources-bad
POWER_SOURCES := signoff/zse_top.sources.toml
POWER_SOURCES_DEF ?= $(BUILD)/zse_top/final/zse_top.def
CHECK_SOURCES_DIR := $(CHECKS_DIR)/power_sources

power-sources: $(POWER_SOURCES_DEF) flow/zse_top/power_sources.py
	python3 flow/zse_top/power_sources.py $< > $(POWER_SOURCES).new
	mv $(POWER_SOURCES).new $(POWER_SOURCES)

# A session: DEF and folder. The points, their difference from the
# committed file and the verdict go to check.log there.
define check_sources_session
{ if ! python3 flow/zse_top/power_sources.py $(1) > $(2)/zse_top.sources.toml; then \
      echo "ERROR: no feed points from $(1)"; false; \
  elif diff -u $(POWER_SOURCES) $(2)/zse_top.sources.toml; then echo PASS; \
  else echo "FAIL: $(POWER_SOURCES) differs from the feed points of $(1)"; false; fi; } > $(2)/check.log 2>&1
endef

check-power-sources:
	@mkdir -p $(CHECK_SOURCES_DIR)
	@$(call check_sources_session,$(POWER_SOURCES_DEF),$(CHECK_SOURCES_DIR)) || { head -40 $(CHECK_SOURCES_DIR)/check.log; exit 1; }
	@cat $(CHECK_SOURCES_DIR)/check.log

# The straps moved 2.76 um up must give other points.
$(CHECK_BAD_DIR)/zse_top.moved_straps.def: $(POWER_SOURCES_DEF) tests/cases/moved_straps_def.py
	@mkdir -p $(@D)
	python3 tests/cases/moved_straps_def.py $< $@ 2.76

check-power-sources-bad: $(CHECK_BAD_DIR)/zse_top.moved_straps.def
	@mkdir -p $(CHECK_BAD_DIR)/power_sources
	@$(call check_expect_fail,$(call check_sources_session,$<,$(CHECK_BAD_DIR)/power_sources),$(CHECK_BAD_DIR)/power_sources/check.log,met5 straps moved 2.76 um up)

# DENSITY
# The kit's chip-level density deck (sky130A's KLayout rules,
# met_min_ca_density.lydrc) on a top's final GDS with its partitions and
# SRAMs, read by flow/check/density.py: the share of the die left clear on
# li1 and met1 to met5, each against the deck's minimum. The deck takes the
# whole die as one window; windowed density rules are not in it and are
# not checked. DENSITY_GDS and DENSITY_DIR name the layout and the folder.
# The deck takes relative paths from elsewhere, so it gets absolute ones.
DENSITY_DECK ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc
DENSITY_TOP ?= zse_top
.PHONY: check-density check-density-bad

# GDS, folder
define check_density_session
{ if [ ! -f "$(DENSITY_DECK)" ]; then echo "ERROR: no density deck at $(DENSITY_DECK)"; false; \
  elif ! $(KLAYOUT) -b -r $(DENSITY_DECK) -rd input=$(abspath $(1)) -rd top_cell=$(DENSITY_TOP) -rd report=$(abspath $(2))/density.xml > $(2)/deck.log 2>&1; then \
      tail -20 $(2)/deck.log; echo "ERROR: the deck stopped on $(1)"; false; \
  else python3 flow/check/density.py --log $(2)/deck.log --report $(2)/density.xml; fi; } > $(2)/check.log 2>&1
endef

check-density:
	@test -n "$(DENSITY_GDS)" -a -n "$(DENSITY_DIR)" || { echo "ERROR: DENSITY_GDS and DENSITY_DIR must be given"; exit 1; }
	@mkdir -p $(DENSITY_DIR) && rm -f $(DENSITY_DIR)/density.xml $(DENSITY_DIR)/deck.log
	@$(call check_density_session,$(DENSITY_GDS),$(DENSITY_DIR)) || { cat $(DENSITY_DIR)/check.log; exit 1; }
	@cat $(DENSITY_DIR)/check.log

# A copy of the layout with met1 drawn over the whole die must fail.
check-density-bad:
	@test -n "$(DENSITY_GDS)" -a -n "$(DENSITY_DIR)" || { echo "ERROR: DENSITY_GDS and DENSITY_DIR must be given"; exit 1; }
	@mkdir -p $(DENSITY_DIR)/bad && rm -f $(DENSITY_DIR)/bad/density.xml $(DENSITY_DIR)/bad/deck.log
	@$(KLAYOUT) -zz -rd input=$(DENSITY_GDS) -rd output=$(DENSITY_DIR)/bad/met1_full.gds -r tests/cases/density_met1_gds.py > $(DENSITY_DIR)/bad/copy.log 2>&1 \
	    || { cat $(DENSITY_DIR)/bad/copy.log; exit 1; }
	@$(call check_expect_fail,$(call check_density_session,$(DENSITY_DIR)/bad/met1_full.gds,$(DENSITY_DIR)/bad),$(DENSITY_DIR)/bad/check.log,met1 drawn over the whole die)
