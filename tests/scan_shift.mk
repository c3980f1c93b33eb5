# Scan shift simulation through every chain

SCAN_SHIFT_ODB ?= $(or $(BUILD_DIR),build/vdcm_decoder)/6_final.odb
SCAN_SHIFT_BUILD ?= build/scan_shift
SCAN_SHIFT_TIMEOUT ?= 300
SCAN_SHIFT_FAULT_CHAIN ?= 3
SCAN_SHIFT_PLATFORM ?= $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
SCAN_SHIFT_THREADS := $(if $(filter 1,$(NUM_THREADS)),1,2)

SCAN_SHIFT_SOURCES := tests/scan_shift/clock_gate_cell.sv $(sort $(wildcard models/*.sv)) tests/scan_shift/scan_shift_tb.sv

.PHONY: scan_shift scan_shift_fault scan_shift_fault_run

# Model every kit cell from its Liberty
$(SCAN_SHIFT_BUILD)/cells/cells.v: tests/scan_shift/cell_models.tcl
	@mkdir -p $(dir $@)
	@echo "scan_shift: writing cell models from the Liberty of $(SCAN_SHIFT_PLATFORM)"
	@OUT=$(dir $@) PLATFORM_DIR=$(SCAN_SHIFT_PLATFORM) timeout 600 yosys -q -l $(dir $@)yosys.log \
	  -c tests/scan_shift/cell_models.tcl > /dev/null 2>&1 \
	  || { rm -f $@; grep -m 5 -e ERROR -e FAIL $(dir $@)yosys.log; echo "scan_shift: FAILED, no cell models"; exit 1; }

# Trace, build and shift one netlist
# $(call scan_shift_run,FOLDER,FAULT_CHAIN) writes the chain table and netlist
# into FOLDER, rebuilds the simulation when its inputs changed and runs it.
# The build is at -O0, which takes a third of the time of an optimized build
# and still shifts every chain in seconds.
define scan_shift_run
	@test -r $(SCAN_SHIFT_ODB) || { echo "scan_shift: FAILED, cannot read $(SCAN_SHIFT_ODB)"; exit 1; }
	@mkdir -p $(1)
	@rm -f $(1)/chains.txt $(1)/netlist.v $(1)/run.log
	@echo "scan_shift: tracing the chains of $(SCAN_SHIFT_ODB)"
	@ODB=$(SCAN_SHIFT_ODB) OUT=$(1) FAULT_CHAIN=$(2) timeout 900 openroad -no_init -no_splash -exit \
	  -threads $(SCAN_SHIFT_THREADS) tests/scan_shift/scan_chains.tcl > $(1)/chains.log 2>&1; \
	  status=$$?; grep '^scan_chains' $(1)/chains.log; \
	  if [ $$status != 0 ] || grep -q -e 'scan_chains: FAIL' -e '^\[ERROR' $(1)/chains.log \
	    || [ ! -s $(1)/chains.txt ] || [ ! -s $(1)/netlist.v ]; then \
	    echo "scan_shift: FAILED, no chain table or netlist, see $(1)/chains.log"; exit 1; \
	  fi
	@{ verilator --version; sha256sum $(SCAN_SHIFT_BUILD)/cells/cells.v $(SCAN_SHIFT_SOURCES) $(1)/netlist.v; } \
	  > $(1)/model.stamp.new; \
	if [ -x $(1)/obj/scan_shift ] && cmp -s $(1)/model.stamp.new $(1)/model.stamp; then \
	  echo "scan_shift: netlist unchanged, simulation kept"; rm $(1)/model.stamp.new; \
	else \
	  echo "scan_shift: building the simulation, log in $(1)/build.log"; \
	  rm -rf $(1)/obj $(1)/model.stamp; \
	  timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(SCAN_SHIFT_THREADS) --x-initial unique --x-assign unique \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --top-module scan_shift_tb --Mdir $(1)/obj -o scan_shift \
	    $(SCAN_SHIFT_BUILD)/cells/cells.v $(SCAN_SHIFT_SOURCES) $(1)/netlist.v > $(1)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(1)/build.log; echo "scan_shift: FAILED, the simulation did not build"; exit 1; }; \
	  mv $(1)/model.stamp.new $(1)/model.stamp; \
	fi
	@echo "scan_shift: running, log in $(1)/run.log"
	@timeout $(SCAN_SHIFT_TIMEOUT) $(1)/obj/scan_shift +chains=$(1)/chains.txt \
	  +verilator+seed+1 +verilator+rand+reset+2 > $(1)/run.log 2>&1; \
	  status=$$?; grep '^scan_shift' $(1)/run.log; \
	  if [ $$status != 0 ]; then echo "scan_shift: the simulation exited with status $$status"; fi; \
	  if [ $$status = 0 ] && [ "$$(grep '^scan_shift' $(1)/run.log | tail -n 1)" = "scan_shift: PASS" ] \
	    && [ "$$(grep -c '^scan_shift: chain [0-7] .* PASS$$' $(1)/run.log)" = 8 ] \
	    && ! grep -q -e 'ERROR' -e '^%Error' -e '^%Fatal' $(1)/run.log; then \
	    true; \
	  else \
	    echo "scan_shift: FAILED, see $(1)/run.log"; exit 1; \
	  fi
endef

# Shift every chain of the database
scan_shift: $(SCAN_SHIFT_BUILD)/cells/cells.v
	$(call scan_shift_run,$(SCAN_SHIFT_BUILD)/run,)

# Cut one chain in a copy of the netlist; the simulation must fail on that chain alone
scan_shift_fault: $(SCAN_SHIFT_BUILD)/cells/cells.v
	@echo "scan_shift_fault: cutting chain $(SCAN_SHIFT_FAULT_CHAIN) in a copy of the netlist"
	@if $(MAKE) --no-print-directory -f tests/scan_shift.mk scan_shift_fault_run SCAN_SHIFT_ODB=$(SCAN_SHIFT_ODB) \
	  SCAN_SHIFT_BUILD=$(SCAN_SHIFT_BUILD) SCAN_SHIFT_FAULT_CHAIN=$(SCAN_SHIFT_FAULT_CHAIN) \
	  SCAN_SHIFT_PLATFORM=$(SCAN_SHIFT_PLATFORM) SCAN_SHIFT_TIMEOUT=$(SCAN_SHIFT_TIMEOUT); then \
	  echo "scan_shift_fault: FAILED, the simulation passed with chain $(SCAN_SHIFT_FAULT_CHAIN) cut"; exit 1; \
	fi
	@log=$(SCAN_SHIFT_BUILD)/fault/run.log; \
	  grep -q '^scan_shift: FAILED$$' $$log \
	  && grep -q '^scan_shift: chain $(SCAN_SHIFT_FAULT_CHAIN) .* FAIL$$' $$log \
	  && [ "$$(grep -c '^scan_shift: chain [0-7] .* PASS$$' $$log)" = 7 ] \
	  || { echo "scan_shift_fault: FAILED, the simulation did not fail on chain $(SCAN_SHIFT_FAULT_CHAIN) alone"; exit 1; }
	@echo "scan_shift_fault: the simulation fails on chain $(SCAN_SHIFT_FAULT_CHAIN) alone, as it must"

scan_shift_fault_run:
	$(call scan_shift_run,$(SCAN_SHIFT_BUILD)/fault,$(SCAN_SHIFT_FAULT_CHAIN))
