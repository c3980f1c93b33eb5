# Equivalence proofs for surviving mutants
# File and target names keep the mutant numbers of the draws in which they were first written.

MUTANT_PROOFS_BUILD ?= build/verif/mutant_proofs
MUTANT_PROOFS_TIMEOUT ?= 300
MUTANT_PROOFS_DIR := tests/mutant_proofs
MUTANT_PROOFS_RUN := $(MUTANT_PROOFS_DIR)/prove.sh

.PHONY: mutant-proofs mutant-proof-6 mutant-proof-27 mutant-proof-28 mutant-proof-102 mutant-proofs-fault

# Component decoder with its mode queue beside a mutated copy
mutant-proof-6:
	@$(MUTANT_PROOFS_RUN) "mutant 25 of the default draw (register_fifo.sv:36, mode queue pops without read_valid)" \
	  $(MUTANT_PROOFS_DIR)/mutant6.sby rtl/register_fifo.sv $(MUTANT_PROOFS_DIR)/mutant6.patch \
	  $(MUTANT_PROOFS_BUILD)/mutant6 $(MUTANT_PROOFS_TIMEOUT)

# Slice decoder control model, which states the mutation itself
mutant-proof-27:
	@$(MUTANT_PROOFS_RUN) "mutant 27 of --seed 1 (register_fifo.sv:32, header queue takes a fifth entry)" \
	  $(MUTANT_PROOFS_DIR)/mutant27.sby rtl/register_fifo.sv - \
	  $(MUTANT_PROOFS_BUILD)/mutant27 $(MUTANT_PROOFS_TIMEOUT)

# Component substream decoder with the demultiplexer's credit loop
mutant-proof-28:
	@$(MUTANT_PROOFS_RUN) "mutant 28 of --seed 1 (substream_decoder.sv:109, shift stuck at 0 in the slot 3 load)" \
	  $(MUTANT_PROOFS_DIR)/mutant28.sby rtl/substream_decoder.sv $(MUTANT_PROOFS_DIR)/mutant28.patch \
	  $(MUTANT_PROOFS_BUILD)/mutant28 $(MUTANT_PROOFS_TIMEOUT)

mutant-proof-102:
	@$(MUTANT_PROOFS_RUN) "mutant 104 of --seed 1 (rate_control.sv:101, fullness_new kept at a picture start)" \
	  $(MUTANT_PROOFS_DIR)/mutant102.sby rtl/rate_control.sv - \
	  $(MUTANT_PROOFS_BUILD)/mutant102 $(MUTANT_PROOFS_TIMEOUT)

# Run every proof, and fail if any is not proved
mutant-proofs:
	@echo "mutant-proofs: proving survivors of the default and --seed 1 draws, $(MUTANT_PROOFS_TIMEOUT) s limit each"
	@failed=0; \
	for number in 6 27 28 102; do \
	  $(MAKE) --no-print-directory -f $(MUTANT_PROOFS_DIR)/mutant_proofs.mk mutant-proof-$$number \
	    MUTANT_PROOFS_BUILD=$(MUTANT_PROOFS_BUILD) MUTANT_PROOFS_TIMEOUT=$(MUTANT_PROOFS_TIMEOUT) || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "mutant-proofs: every proof passed"; else echo "mutant-proofs: FAILED"; exit 1; fi

# Run each miter built from a patch on a mutant of its unit that the bench catches:
# mutant28.sby on a funnel gate fault, mutant6.sby on mutant 4 of --seed 1.
# Each proof must end on a counterexample, not on a time-out.
mutant-proofs-fault:
	@mkdir -p $(MUTANT_PROOFS_BUILD)
	@failed=0; \
	for fault in "28 10 substream_decoder funnel slot 2 gate enable inverted (clock_gate.sv:10)" \
	             "6 4 register_fifo mutant 4 of --seed 1 (register_fifo.sv:49, mode queue read pointer reset to 2)"; do \
	  set -- $$fault; proof=$$1; number=$$2; unit=$$3; shift 3; \
	  log=$(MUTANT_PROOFS_BUILD)/mutant$${number}_fault.txt; \
	  echo "mutant-proofs-fault: running mutant$$proof.sby on $(MUTANT_PROOFS_DIR)/mutant$${number}_fault.patch, which must fail"; \
	  $(MUTANT_PROOFS_RUN) "$$*" \
	    $(MUTANT_PROOFS_DIR)/mutant$$proof.sby rtl/$$unit.sv $(MUTANT_PROOFS_DIR)/mutant$${number}_fault.patch \
	    $(MUTANT_PROOFS_BUILD)/mutant$${number}_fault $(MUTANT_PROOFS_TIMEOUT) > $$log; \
	  status=$$?; cat $$log; \
	  if [ $$status -eq 0 ]; then \
	    echo "mutant-proofs-fault: FAIL, mutant$$proof.sby passed on $$*"; failed=1; \
	  elif ! grep -q 'FAIL, counterexample' $$log; then \
	    echo "mutant-proofs-fault: FAIL, mutant$$proof.sby failed on $$* without a counterexample"; failed=1; \
	  else \
	    echo "mutant-proofs-fault: mutant$$proof.sby fails on $$* with a counterexample, as it must"; \
	  fi; \
	done; \
	exit $$failed
