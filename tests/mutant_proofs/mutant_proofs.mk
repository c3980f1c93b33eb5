# Equivalence proofs for surviving mutants of signoff --seed 1

MUTANT_PROOFS_BUILD ?= build/verif/mutant_proofs
MUTANT_PROOFS_TIMEOUT ?= 300
MUTANT_PROOFS_DIR := tests/mutant_proofs
MUTANT_PROOFS_RUN := $(MUTANT_PROOFS_DIR)/prove.sh

.PHONY: mutant-proofs mutant-proof-8 mutant-proof-27 mutant-proof-28 mutant-proof-102 mutant-proofs-fault

# Configuration ring alone, both clocks
mutant-proof-8:
	@$(MUTANT_PROOFS_RUN) "mutant 8 (config_ring.sv:186, core_ready_seen stuck at 0, resets kept apart)" \
	  $(MUTANT_PROOFS_DIR)/mutant8.sby rtl/config_ring.sv $(MUTANT_PROOFS_DIR)/mutant8.patch \
	  $(MUTANT_PROOFS_BUILD)/mutant8 $(MUTANT_PROOFS_TIMEOUT)

# Slice decoder control model, which states the mutation itself
mutant-proof-27:
	@$(MUTANT_PROOFS_RUN) "mutant 27 (register_fifo.sv:30, header queue takes a fifth entry)" \
	  $(MUTANT_PROOFS_DIR)/mutant27.sby rtl/register_fifo.sv - \
	  $(MUTANT_PROOFS_BUILD)/mutant27 $(MUTANT_PROOFS_TIMEOUT)

# Component substream decoder with the demultiplexer's credit loop
mutant-proof-28:
	@$(MUTANT_PROOFS_RUN) "mutant 28 (substream_decoder.sv:109, shift stuck at 0 in the slot 3 load)" \
	  $(MUTANT_PROOFS_DIR)/mutant28.sby rtl/substream_decoder.sv $(MUTANT_PROOFS_DIR)/mutant28.patch \
	  $(MUTANT_PROOFS_BUILD)/mutant28 $(MUTANT_PROOFS_TIMEOUT)

mutant-proof-102:
	@$(MUTANT_PROOFS_RUN) "mutant 102 (rate_control.sv:101, fullness_new kept at a picture start)" \
	  $(MUTANT_PROOFS_DIR)/mutant102.sby rtl/rate_control.sv - \
	  $(MUTANT_PROOFS_BUILD)/mutant102 $(MUTANT_PROOFS_TIMEOUT)

# Run every proof, and fail if any is not proved
mutant-proofs:
	@echo "mutant-proofs: proving survivors of signoff --seed 1, $(MUTANT_PROOFS_TIMEOUT) s limit each"
	@failed=0; \
	for number in 8 27 28 102; do \
	  $(MAKE) --no-print-directory -f $(MUTANT_PROOFS_DIR)/mutant_proofs.mk mutant-proof-$$number \
	    MUTANT_PROOFS_BUILD=$(MUTANT_PROOFS_BUILD) MUTANT_PROOFS_TIMEOUT=$(MUTANT_PROOFS_TIMEOUT) || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "mutant-proofs: every survivor proved equivalent"; else echo "mutant-proofs: FAILED"; exit 1; fi

# The mutant 28 proof on mutant 10 of the same draw, which the bench catches.
# The proof must end on a counterexample, not on a time-out.
mutant-proofs-fault:
	@echo "mutant-proofs-fault: running the mutant 28 proof on $(MUTANT_PROOFS_DIR)/mutant10_fault.patch, which must fail"
	@mkdir -p $(MUTANT_PROOFS_BUILD)
	@$(MUTANT_PROOFS_RUN) "mutant 10 (clock_gate.sv:10, funnel slot 2 gate enable inverted)" \
	  $(MUTANT_PROOFS_DIR)/mutant28.sby rtl/substream_decoder.sv $(MUTANT_PROOFS_DIR)/mutant10_fault.patch \
	  $(MUTANT_PROOFS_BUILD)/mutant10_fault $(MUTANT_PROOFS_TIMEOUT) > $(MUTANT_PROOFS_BUILD)/mutant10_fault.txt; \
	status=$$?; cat $(MUTANT_PROOFS_BUILD)/mutant10_fault.txt; \
	if [ $$status -eq 0 ]; then echo "mutant-proofs-fault: FAIL, the proof passed on mutant 10"; exit 1; fi; \
	if ! grep -q 'FAIL, counterexample' $(MUTANT_PROOFS_BUILD)/mutant10_fault.txt; then \
	  echo "mutant-proofs-fault: FAIL, the proof failed without a counterexample"; exit 1; fi
	@echo "mutant-proofs-fault: the proof fails on mutant 10 with a counterexample, as it must"
