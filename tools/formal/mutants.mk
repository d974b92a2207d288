# MUTANT EQUIVALENCE
# A survivor of the mutant check against the RTL of the whole top: the RTL
# with the mutant is synthesized, and the checker proves that the netlist acts
# as the original RTL after a reset of both pins. Only exit 0 is a proof.
MUTANT_EQUIV_DIR ?= $(BUILD)/formal/equiv

mutant-equiv-%: FORCE
	rm -rf $(MUTANT_EQUIV_DIR)/$*
	mkdir -p $(MUTANT_EQUIV_DIR)/$*/in
	python3 formal/mutate.py none $(MUTANT_EQUIV_DIR)/$*/original
	python3 formal/mutate.py $* $(MUTANT_EQUIV_DIR)/$*/mutant
	$(SYNTHESIS) ref --top zse_top --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) \
	    --findings $(MUTANT_EQUIV_DIR)/$*/in/ref.findings -o $(MUTANT_EQUIV_DIR)/$*/in/ref.v \
	    $(MUTANT_EQUIV_DIR)/$*/original/rtl/*/*.v > $(MUTANT_EQUIV_DIR)/$*/ref.log 2>&1 \
	    || { tail -20 $(MUTANT_EQUIV_DIR)/$*/ref.log; exit 1; }
	$(SYNTHESIS) --top zse_top --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) --threads $(THREADS) --same-polarity \
	    --stages $(MUTANT_EQUIV_DIR)/$*/in/stages -o $(MUTANT_EQUIV_DIR)/$*/in/net.v \
	    $(MUTANT_EQUIV_DIR)/$*/mutant/rtl/*/*.v > $(MUTANT_EQUIV_DIR)/$*/synth.log 2>&1 \
	    || { tail -20 $(MUTANT_EQUIV_DIR)/$*/synth.log; exit 1; }
	sed -e 's|@THREADS@|$(THREADS)|' -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	    tools/formal/mutant.equiv.yaml > $(MUTANT_EQUIV_DIR)/$*/job.yaml
	(cd $$(realpath $(MUTANT_EQUIV_DIR)/$*) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1); \
	    echo $$? > $(MUTANT_EQUIV_DIR)/$*/exit; tail -3 $(MUTANT_EQUIV_DIR)/$*/eqcheck.log
	@status=$$(cat $(MUTANT_EQUIV_DIR)/$*/exit); \
	    if [ "$$status" = 0 ]; then echo "$*: proved"; else echo "$*: not proved (exit $$status)"; exit 1; fi

# A mutant that changes an output must be refused with a difference (exit 1),
# not with no answer.
mutant-equiv-refused-%: FORCE
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-equiv-$*; then \
	    echo "$*: the check passed a mutant that changes an output"; exit 1; fi
	@status=$$(cat $(MUTANT_EQUIV_DIR)/$*/exit); \
	    if [ "$$status" = 1 ]; then echo "$*: refused with a difference, as it must"; \
	    else echo "$*: refused without a difference (exit $$status)"; exit 1; fi
