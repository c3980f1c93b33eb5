# Deliberate faults for the project checks

# Inputs
# Each target damages a copy of a built database in its own folder, runs the
# unchanged check on the clean database and on the copy, and passes only when
# the copy fails for the reason planted and the clean database does not. The
# databases can be named on the command line, for example:
#   make check-lanes-fault FAULT_CTS_ODB=build/saved/4_cts.odb

FAULT_FLOORPLAN_ODB ?= $(BUILD_DIR)/2_floorplan.odb
FAULT_PLACED_ODB ?= $(BUILD_DIR)/3_place.odb
FAULT_CTS_ODB ?= $(BUILD_DIR)/4_cts.odb
FAULT_ROUTED_ODB ?= $(BUILD_DIR)/5_route.odb
FAULTS_DIR ?= build/check_faults
FAULT_THREADS ?= 2
FAULT_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads $(FAULT_THREADS)

.PHONY: checks-faults check-slvt-fault check-floorplan-fault check-clock-tree-fault check-lanes-fault \
  check-routing-layers-fault check-reservation-fault

checks-faults: check-slvt-fault check-floorplan-fault check-clock-tree-fault check-lanes-fault \
  check-routing-layers-fault check-reservation-fault xcheck_fault

# Plant the fault and run the check twice
# Each target sets FAULT_DB, the clean database, FAULT_SCRIPT, which damages a
# copy of it with FAULT_ENV set, FAULT_CHECK, which runs the check on $odb with
# its reports in $dir, and FAULT_REASONS, quoted patterns that the damaged run
# must print at least FAULT_REPEAT times each and the clean run never.
FAULT_DIR = $(FAULTS_DIR)/$@
FAULT_ENV =
FAULT_REPEAT = 1
define fault_run
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@test -r $(FAULT_DB) || { echo "$@: FAILED, $(FAULT_DB) is not readable"; exit 1; }
	@echo "$@: planting the fault in a copy of $(FAULT_DB)"
	@start=$$(date +%s); \
	$(FAULT_ENV) FAULT_INPUT=$(FAULT_DB) FAULT_OUTPUT=$(FAULT_DIR)/fault.odb $(FAULT_OPENROAD) $(FAULT_SCRIPT) \
	  > $(FAULT_DIR)/plant.log 2>&1 \
	  || { tail -n 5 $(FAULT_DIR)/plant.log; echo "$@: FAILED, the fault was not planted"; exit 1; }; \
	grep -v -e ': written ' $(FAULT_DIR)/plant.log | grep -E '^[a-z_]+: ' | sed 's/^/  /'; \
	echo "$@: planted in $$(( $$(date +%s) - start )) s"

	@echo "$@: checking the clean database, log in $(FAULT_DIR)/clean.log"
	@start=$$(date +%s); odb=$(FAULT_DB); dir=$(FAULT_DIR)/clean; \
	$(FAULT_CHECK) > $(FAULT_DIR)/clean.log 2>&1; status=$$?; \
	grep -E -e 'PASS|FAIL|MISS|^check_floorplan: ' $(FAULT_DIR)/clean.log | grep -v -e '^make' | head -n 12 | sed 's/^/  clean: /'; \
	echo "$@: clean check exit status $$status after $$(( $$(date +%s) - start )) s"; \
	grep -q -E -e '^[a-z_]+: (PASS|FAIL)|^check_floorplan: ' $(FAULT_DIR)/clean.log \
	  || { echo "$@: FAILED, the check reached no verdict on the clean database"; exit 1; }; \
	for reason in $(FAULT_REASONS); do \
	  if grep -q -E -e "$$reason" $(FAULT_DIR)/clean.log; then \
	    echo "$@: FAILED, the clean database already shows '$$reason'"; exit 1; \
	  fi; \
	done

	@echo "$@: checking the damaged copy, log in $(FAULT_DIR)/fault.log"
	@start=$$(date +%s); odb=$(FAULT_DIR)/fault.odb; dir=$(FAULT_DIR)/fault; \
	$(FAULT_CHECK) > $(FAULT_DIR)/fault.log 2>&1; status=$$?; \
	grep -E -e 'FAIL|MISS|^check_floorplan: ' $(FAULT_DIR)/fault.log | grep -v -e '^make' | head -n 12 | sed 's/^/  fault: /'; \
	echo "$@: damaged check exit status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "$@: FAILED, the check passed the damaged copy"; exit 1; fi; \
	for reason in $(FAULT_REASONS); do \
	  count=$$(grep -c -E -e "$$reason" $(FAULT_DIR)/fault.log); \
	  if [ $$count -lt $(FAULT_REPEAT) ]; then \
	    echo "$@: FAILED, '$$reason' printed $$count times, not $(FAULT_REPEAT)"; exit 1; \
	  fi; \
	done
	@echo "$@: the check fails the damaged copy for the reason planted, as it must"
endef

# Swap 40% of the cells to SLVT
check-slvt-fault: FAULT_DB = $(FAULT_PLACED_ODB)
check-slvt-fault: FAULT_SCRIPT = checks/faults/slvt_swap.tcl
check-slvt-fault: FAULT_CHECK = $(MAKE) --no-print-directory check-slvt NUM_THREADS=$(FAULT_THREADS) CHECK_ODB=$$odb
check-slvt-fault: FAULT_REASONS = '^slvt_share: FAIL, SLVT [0-9.]+% of cells, over 35'
check-slvt-fault:
	$(fault_run)

# Turn a line buffer, move a pin and open a scan chain
check-floorplan-fault: FAULT_DB = $(FAULT_PLACED_ODB)
check-floorplan-fault: FAULT_SCRIPT = checks/faults/macro_pin_chain.tcl
check-floorplan-fault: FAULT_CHECK = FLOORPLAN_DB=$(FAULT_FLOORPLAN_ODB) PLACED_DB=$$odb \
  timeout 600 openroad -no_init -no_splash -exit -threads $(FAULT_THREADS) flow/check_floorplan.tcl
check-floorplan-fault: FAULT_REASONS = '^  MISS  slice 0 a +R0,' \
  '^  MISS  [0-9]+ signal pins on their sides .*rst_ring_n \(west, not north\)' \
  '^  MISS  chain 7 clk_ring +5 flops, ends at a fork or open'
check-floorplan-fault:
	$(fault_run)

# Delay half of one leaf of a gated branch
FAULT_CLOCK_GATE ?= slice[0].decoder.recon.queued_gate.icg
check-clock-tree-fault: FAULT_DB = $(FAULT_CTS_ODB)
check-clock-tree-fault: FAULT_ENV = FAULT_GATE='$(FAULT_CLOCK_GATE)'
check-clock-tree-fault: FAULT_SCRIPT = checks/faults/clock_leaf_delay.tcl
check-clock-tree-fault: FAULT_CHECK = $(MAKE) --no-print-directory check-clock-tree NUM_THREADS=$(FAULT_THREADS) CHECK_ODB=$$odb
check-clock-tree-fault: FAULT_REASONS = '  $(subst .,\.,$(subst [,\[,$(subst ],\],$(FAULT_CLOCK_GATE))))  FAIL$$'
check-clock-tree-fault:
	$(fault_run)

# Delay the lane 2 tx_clk inverter at both corners
check-lanes-fault: FAULT_DB = $(FAULT_CTS_ODB)
check-lanes-fault: FAULT_SCRIPT = checks/faults/lane_clock_delay.tcl
check-lanes-fault: FAULT_CHECK = $(MAKE) --no-print-directory check-lanes NUM_THREADS=$(FAULT_THREADS) CHECK_ODB=$$odb CHECKS_DIR=$$dir
check-lanes-fault: FAULT_REASONS = '^lanes: FAIL, tx_clk spread of [0-9.]+ ps at the leaves'
check-lanes-fault: FAULT_REPEAT = 2
check-lanes-fault:
	$(fault_run)

# Add signal wires on reserved M7 and on M1
check-routing-layers-fault: FAULT_DB = $(FAULT_ROUTED_ODB)
check-routing-layers-fault: FAULT_SCRIPT = checks/faults/layer_wires.tcl
check-routing-layers-fault: FAULT_CHECK = $(MAKE) --no-print-directory check-routing-layers NUM_THREADS=$(FAULT_THREADS) CHECK_ODB=$$odb
check-routing-layers-fault: FAULT_ENV = FAULT_LAYERS="M7 M1 M8"
check-routing-layers-fault: FAULT_REASONS = '^routing_layers: FAIL, [0-9]+ nets use reserved M7 tracks' \
  '^routing_layers: FAIL, [0-9]+ nets have wires below M2' '^routing_layers: FAIL, [0-9]+ nets have wires above M7'
check-routing-layers-fault:
	$(fault_run)

# Half the M7 reservation removed
check-reservation-fault: FAULT_DB = $(FAULT_ROUTED_ODB)
check-reservation-fault: FAULT_SCRIPT = checks/faults/reservation_cut.tcl
check-reservation-fault: FAULT_CHECK = $(MAKE) --no-print-directory check-routing-layers NUM_THREADS=$(FAULT_THREADS) CHECK_ODB=$$odb
check-reservation-fault: FAULT_REASONS = '^routing_layers: FAIL, the M7 reservation holds less than a third of the tracks'
check-reservation-fault:
	$(fault_run)
