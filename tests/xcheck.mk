# Four-state reset simulation in Icarus Verilog

XCHECK_BUILD ?= build/verif/xcheck
XCHECK_TIMEOUT ?= 900
XCHECK_CASE ?= tests/cases/short
XCHECK_FAULT_COPY ?= build/verif/xcheck_fault
XCHECK_FAULT_PATCH ?= tests/faults/unreset_link_pointer.patch

XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_SOURCES = tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/INVx2_ASAP7_75t_L.sv $(sort $(wildcard models/*.sv)) \
  $(XCHECK_RTL) tests/reset_xcheck/reset_xcheck_tb.sv

.PHONY: xcheck xcheck_fault

# Build and run; the verdict is the bench's last line
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@command -v iverilog > /dev/null || { echo "xcheck: iverilog is not installed"; exit 1; }
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: design.json lists no RTL"; exit 1; }
	@echo "xcheck: building reset_xcheck_tb with $$(iverilog -V 2>&1 | head -n 1)"
	@timeout 600 iverilog -g2012 -o $(XCHECK_BUILD)/xcheck.vvp -s reset_xcheck_tb $(XCHECK_SOURCES) \
	  > $(XCHECK_BUILD)/build.log 2>&1 \
	  || { grep -m 5 -i 'error' $(XCHECK_BUILD)/build.log; echo "xcheck: build failed, see $(XCHECK_BUILD)/build.log"; exit 1; }
	@echo "xcheck: running, log in $(XCHECK_BUILD)/run.log"
	@timeout $(XCHECK_TIMEOUT) vvp -n $(XCHECK_BUILD)/xcheck.vvp +cases=$(XCHECK_CASE) 2>&1 \
	  | tee $(XCHECK_BUILD)/run.log | grep --line-buffered -e '^xcheck: ' -e '^ERROR' -e '^XCHECK'; true
	@if [ "$$(grep -v -e '^\$$finish' -e 'finish called' $(XCHECK_BUILD)/run.log | tail -n 1)" = "XCHECK PASS" ] \
	  && ! grep -q -e '^ERROR' -e 'XCHECK FAIL' $(XCHECK_BUILD)/run.log; then \
	  echo "xcheck: passed"; \
	else \
	  echo "xcheck: FAILED, see $(XCHECK_BUILD)/run.log"; exit 1; \
	fi

# Apply a deliberate reset fault to a copy of the repository; its reset simulation must fail
xcheck_fault:
	@rm -rf $(XCHECK_FAULT_COPY)
	@mkdir -p $(XCHECK_FAULT_COPY)
	@cp -r design.json rtl models tb tests $(XCHECK_FAULT_COPY)/
	@patch -s -d $(XCHECK_FAULT_COPY) -p1 < $(XCHECK_FAULT_PATCH)
	@echo "xcheck_fault: running the reset simulation on a copy with $(XCHECK_FAULT_PATCH)"
	@if $(MAKE) --no-print-directory -C $(XCHECK_FAULT_COPY) -f tests/xcheck.mk xcheck XCHECK_BUILD=build/xcheck; then \
	  echo "xcheck_fault: FAILED, the reset simulation passed with $(XCHECK_FAULT_PATCH)"; exit 1; \
	fi
	@grep -q 'XCHECK FAIL' $(XCHECK_FAULT_COPY)/build/xcheck/run.log \
	  || { echo "xcheck_fault: FAILED, the copy reached no verdict"; exit 1; }
	@echo "xcheck_fault: the reset simulation fails with $(XCHECK_FAULT_PATCH), as it must"
