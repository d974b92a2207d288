# MUTANT PROOFS
# Survivors of the sign-off mutant check that no input can show. The scan
# latch mutants go to the equivalence checker. The frame queue mutant needs the
# matrix protocol of the interface as an assumption, which the checker cannot
# take, so it is proved by k-induction with the open formal tools.
include tools/formal/mutants.mk

FORMAL_DIR ?= $(BUILD)/formal
SCAN_MUTANTS = lockup_open lockup_invert
SCAN_REFUSALS = lockup_open_top lockup_invert_once

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(addprefix mutant-equiv-,$(SCAN_MUTANTS))
	@formal/prove_frame_queue.sh frame_queue_pop $(FORMAL_DIR)/frame_queue_pop

# Each proof must fail on a mutant that changes an output, with a trace or a
# difference and not an undecided result.
mutant-proofs-bad: $(addprefix mutant-equiv-refused-,$(SCAN_REFUSALS))
	@if formal/prove_frame_queue.sh frame_queue_filled $(FORMAL_DIR)/frame_queue_filled; then \
	    echo "frame_queue_filled: the proof passed a mutant that changes busy"; exit 1; \
	fi
	@grep -q 'BMC failed' $(FORMAL_DIR)/frame_queue_filled/pair/engine_0/logfile_basecase.txt \
	    || { echo "frame_queue_filled: refused without a trace"; exit 1; }
	@echo "frame_queue_filled: refused with a trace, as it must"
