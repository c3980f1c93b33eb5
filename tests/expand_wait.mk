# Expansion wait run of the top-level testbench

EXPAND_WAIT_BUILD ?= build/tb/expand_wait
EXPAND_WAIT_TIMEOUT ?= 300
EXPAND_WAIT_THREADS ?= 4
EXPAND_WAIT_FAULT_COPY ?= $(or $(TMPDIR),/tmp)/vdcm_expand_wait_fault
EXPAND_WAIT_FAULT_PATCH ?= tests/faults/complete_without_drained.patch
EXPAND_WAIT_DESIGN ?= design.json

EXPAND_WAIT_SOURCES = $(sort $(wildcard models/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
  $(shell python3 -c 'import json; d = json.load(open("$(EXPAND_WAIT_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
EXPAND_WAIT_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(EXPAND_WAIT_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: expand_wait expand_wait_run expand_wait_fault

expand_wait: expand_wait_run expand_wait_fault

# Build the bench with its expansion monitor, which reaches inside the design and so stays out of the
# sign-off's build
$(EXPAND_WAIT_BUILD)/obj/bench: $(EXPAND_WAIT_SOURCES) tests/expand_wait.mk
	@mkdir -p $(EXPAND_WAIT_BUILD)
	@echo "expand_wait: building the bench with the expansion monitor"
	@timeout 1800 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(EXPAND_WAIT_THREADS) \
	  +define+EXPANSION_MONITOR --top-module vdcm_decoder_tb --Mdir $(EXPAND_WAIT_BUILD)/obj -o bench \
	  $(EXPAND_WAIT_SOURCES) > $(EXPAND_WAIT_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(EXPAND_WAIT_BUILD)/build.log; echo "expand_wait: build failed, see $(EXPAND_WAIT_BUILD)/build.log"; exit 1; }
	@touch $@

# Decode the expand_wait picture; the monitored run fails unless a block waits for the expansion and a
# request queue fills
expand_wait_run: $(EXPAND_WAIT_BUILD)/obj/bench
	@log=$(EXPAND_WAIT_BUILD)/run.expand_wait.log; \
	echo "expand_wait: run +test=expand_wait, log in $$log"; \
	timeout $(EXPAND_WAIT_TIMEOUT) $(EXPAND_WAIT_BUILD)/obj/bench +test=expand_wait +period_ns=$(EXPAND_WAIT_PERIOD) > $$log 2>&1; \
	verdict=$$(grep -v -e '^- ' $$log | tail -n 1); \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	grep -e '^expansion: ' -e '^lanes: .* complete' $$log | sed 's/^/expand_wait: /'; \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' $$log; then \
	  echo "expand_wait: passed in $$seconds s"; \
	else \
	  echo "expand_wait: FAILED, see $$log"; \
	  grep -m 3 -e '^ERROR' -e '^%Error' $$log; \
	  exit 1; \
	fi

# Apply the completion fault to a copy of the repository; its expand_wait run must fail on a lane mismatch
expand_wait_fault:
	@rm -rf $(EXPAND_WAIT_FAULT_COPY)
	@mkdir -p $(EXPAND_WAIT_FAULT_COPY)
	@cp -rp design.json rtl models model tb tests $(EXPAND_WAIT_FAULT_COPY)/
	@patch -s -d $(EXPAND_WAIT_FAULT_COPY) -p1 < $(EXPAND_WAIT_FAULT_PATCH)
	@echo "expand_wait_fault: running the expand_wait run on a copy with $(EXPAND_WAIT_FAULT_PATCH)"
	@if $(MAKE) --no-print-directory -C $(EXPAND_WAIT_FAULT_COPY) -f tests/expand_wait.mk expand_wait_run \
	  EXPAND_WAIT_BUILD=build/tb/expand_wait EXPAND_WAIT_THREADS=$(EXPAND_WAIT_THREADS) \
	  EXPAND_WAIT_TIMEOUT=$(EXPAND_WAIT_TIMEOUT); then \
	  echo "expand_wait_fault: FAILED, the expand_wait run passed with $(EXPAND_WAIT_FAULT_PATCH)"; exit 1; \
	fi
	@log=$(EXPAND_WAIT_FAULT_COPY)/build/tb/expand_wait/run.expand_wait.log; \
	test -r $$log || { echo "expand_wait_fault: FAILED, the copy did not run"; exit 1; }; \
	grep -q 'BENCH FAIL' $$log || { echo "expand_wait_fault: FAILED, the copy's run reached no verdict"; exit 1; }; \
	grep -q '^ERROR.* lane mismatch in picture 1 (expand_wait/0)' $$log \
	  || { echo "expand_wait_fault: FAILED, the copy's run failed without a lane mismatch"; exit 1; }
	@echo "expand_wait_fault: the expand_wait run fails with $(EXPAND_WAIT_FAULT_PATCH), as it must"
