# Metastability run of the top-level testbench

META_BUILD ?= build/tb/meta
META_SEED ?= 1
META_TIMEOUT ?= 300
META_FAULT_COPY ?= build/tb/fault
META_FAULT_PATCH ?= tests/faults/reconvergent_snapshot.patch
META_DESIGN ?= design.json

META_CELLS := tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/INVx2_ASAP7_75t_L.sv
META_RTL := $(filter-out rtl/sync_2ff.sv,$(sort $(wildcard rtl/*.sv)))
META_SOURCES := $(META_CELLS) $(sort $(wildcard models/*.sv)) $(META_RTL) \
  tb/metastability_pkg.sv tb/sync_2ff_meta.sv tb/vdcm_decoder_tb.sv

# List the bench runs of design.json, each with the clk_core period appended
META_RUN_LIST := import json; design = json.load(open("$(META_DESIGN)")); \
  period = design["clocks"][0]["period_ns"]; \
  print("\n".join("%s +period_ns=%s" % (plusargs, period) for plusargs in design["bench"]["plusargs"]))

.PHONY: meta meta_fault

$(META_BUILD)/obj/bench: $(META_SOURCES)
	@mkdir -p $(META_BUILD)
	@echo "meta: building the bench with the synchronizer model"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -j 4 \
	  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module vdcm_decoder_tb --Mdir $(META_BUILD)/obj -o bench \
	  $(META_SOURCES) > $(META_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(META_BUILD)/build.log; echo "meta: build failed, see $(META_BUILD)/build.log"; exit 1; }

# Run every test; the verdict is the last line before the simulator's report
meta: $(META_BUILD)/obj/bench
	@python3 -c '$(META_RUN_LIST)' > $(META_BUILD)/runs.txt
	@test -s $(META_BUILD)/runs.txt || { echo "meta: $(META_DESIGN) lists no bench run"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g'); \
	  log=$(META_BUILD)/run.$$name.log; \
	  echo "meta: run $$name"; \
	  timeout $(META_TIMEOUT) $(META_BUILD)/obj/bench +verilator+seed+$(META_SEED) +require_meta $$plusargs > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' $$log; then \
	    echo "meta: $$name passed in $$seconds s"; \
	  else \
	    echo "meta: $$name FAILED, see $$log"; \
	    grep -m 3 -e '^ERROR' -e '^%Error' $$log; \
	    failed=1; \
	  fi; \
	done < $(META_BUILD)/runs.txt; \
	if [ $$failed = 0 ]; then echo "meta: every run passed"; else echo "meta: FAILED"; exit 1; fi

# Apply a deliberate crossing fault to a copy of the repository; its metastability run must fail
meta_fault:
	@rm -rf $(META_FAULT_COPY)
	@mkdir -p $(META_FAULT_COPY)
	@cp -r design.json rtl models tb tests $(META_FAULT_COPY)/
	@patch -s -d $(META_FAULT_COPY) -p1 < $(META_FAULT_PATCH)
	@echo "meta_fault: running the metastability run on a copy with $(META_FAULT_PATCH)"
	@if $(MAKE) --no-print-directory -C $(META_FAULT_COPY) -f tests/meta.mk meta META_BUILD=build/tb/meta; then \
	  echo "meta_fault: FAILED, the metastability run passed with $(META_FAULT_PATCH)"; exit 1; \
	fi
	@test -x $(META_FAULT_COPY)/build/tb/meta/obj/bench || { echo "meta_fault: FAILED, the copy did not build"; exit 1; }
	@grep -l 'BENCH FAIL' $(META_FAULT_COPY)/build/tb/meta/run.*.log > /dev/null \
	  || { echo "meta_fault: FAILED, no run of the copy reached a verdict"; exit 1; }
	@echo "meta_fault: the metastability run fails with $(META_FAULT_PATCH), as it must"
