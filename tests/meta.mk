# Metastability run of the top-level testbench

META_BUILD ?= build/tb/meta
META_SEED ?= 1
META_TIMEOUT ?= 300
META_THREADS ?= 3
META_FAULT_COPY ?= build/tb/fault
META_FAULT_PATCH ?= tests/faults/reconvergent_snapshot.patch
META_DESIGN ?= design.json

META_CELLS := tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/INVx2_ASAP7_75t_L.sv
META_RTL := $(filter-out rtl/sync_2ff.sv rtl/reset_sync.sv,$(sort $(wildcard rtl/*.sv)))
META_SOURCES := $(META_CELLS) $(sort $(wildcard models/*.sv)) $(META_RTL) \
  tb/metastability_pkg.sv tb/sync_2ff_meta.sv tb/reset_sync_meta.sv tb/vdcm_decoder_tb.sv

# Grades: clk_core's period and its 1.0 GHz target
META_PERIODS = $(shell python3 -c 'import json; clock = json.load(open("$(META_DESIGN)"))["clocks"][0]; \
  print(" ".join(str(period) for period in sorted({clock["period_ns"], clock["target_ns"]}, reverse=True)))')

# List the bench runs of design.json at each grade
META_RUN_LIST := import json, sys; design = json.load(open("$(META_DESIGN)")); \
  print("\n".join("%s +period_ns=%s" % (plusargs, period) \
    for period in sys.argv[1:] for plusargs in design["bench"]["plusargs"]))

.PHONY: meta meta_model meta_fault

# Check the reset model's edges at each grade, and against a copy of the RTL with the sync_2ff model's window shut
$(META_BUILD)/model/obj/check: tb/metastability_pkg.sv tb/sync_2ff_meta.sv tb/reset_sync_meta.sv tb/reset_sync_check.sv \
  rtl/reset_sync.sv
	@mkdir -p $(META_BUILD)/model
	@echo "meta: building the reset model check"
	@sed 's/^module reset_sync\b/module reset_sync_rtl/' rtl/reset_sync.sv > $(META_BUILD)/model/reset_sync_rtl.sv
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(META_THREADS) \
	  --top-module reset_sync_check --Mdir $(META_BUILD)/model/obj -o check \
	  tb/metastability_pkg.sv tb/sync_2ff_meta.sv tb/reset_sync_meta.sv $(META_BUILD)/model/reset_sync_rtl.sv \
	  tb/reset_sync_check.sv > $(META_BUILD)/model/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(META_BUILD)/model/build.log; echo "meta: build failed, see $(META_BUILD)/model/build.log"; exit 1; }

meta_model: $(META_BUILD)/model/obj/check
	@failed=0; \
	for plusargs in $(foreach period,$(META_PERIODS),+period_ns=$(period)) "+compare +meta_window_ps=0"; do \
	  log=$(META_BUILD)/model/$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g').log; \
	  timeout $(META_TIMEOUT) $(META_BUILD)/model/obj/check +verilator+seed+$(META_SEED) $$plusargs > $$log 2>&1; \
	  grep -e '^reset_sync_check: ' -e ', DELAY ' -e '^ERROR' $$log | sed 's/^/meta: /'; \
	  if ! grep -q '^RESET MODEL PASS' $$log; then echo "meta: reset model check $$plusargs FAILED, see $$log"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "meta: the reset model gives the interface document's edges"; else exit 1; fi

$(META_BUILD)/obj/bench: $(META_SOURCES)
	@mkdir -p $(META_BUILD)
	@echo "meta: building the bench with the synchronizer models"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -j $(META_THREADS) \
	  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module vdcm_decoder_tb --Mdir $(META_BUILD)/obj -o bench \
	  $(META_SOURCES) > $(META_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(META_BUILD)/build.log; echo "meta: build failed, see $(META_BUILD)/build.log"; exit 1; }

# Run every test; the verdict is the last line before the simulator's report
# Each run takes its own seed from its plusargs, so the power-on release draws differ between runs.
meta: $(META_BUILD)/obj/bench meta_model
	@python3 -c '$(META_RUN_LIST)' $(META_PERIODS) > $(META_BUILD)/runs.txt
	@test -s $(META_BUILD)/runs.txt || { echo "meta: $(META_DESIGN) lists no bench run"; exit 1; }
	@failed=0; late_total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g'); \
	  period=$$(echo "$$plusargs" | sed 's/.*+period_ns=//'); \
	  seed=$$(( $$(echo "$$plusargs" | cksum | cut -d ' ' -f 1) % 100000 + $(META_SEED) )); \
	  log=$(META_BUILD)/run.$$name.$$period.log; \
	  echo "meta: run $$name at $$period ns, seed $$seed"; \
	  timeout $(META_TIMEOUT) $(META_BUILD)/obj/bench +verilator+seed+$$seed +require_meta $$plusargs > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^reset model: ' $$log | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  releases=$$(grep -c '^reset model: ' $$log); \
	  late=$$(grep -c '^reset model: .* one cycle late$$' $$log); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' $$log; then \
	    echo "meta: $$name at $$period ns passed in $$seconds s, $$late of $$releases reset releases late"; \
	    late_total=$$((late_total + late)); \
	  else \
	    echo "meta: $$name at $$period ns FAILED, see $$log"; \
	    grep -m 3 -e '^ERROR' -e '^%Error' $$log; \
	    failed=1; \
	  fi; \
	done < $(META_BUILD)/runs.txt; \
	if [ $$failed = 0 ] && [ $$late_total = 0 ]; then \
	  echo "meta: the reset model captured no release late, so the late reset edges went unchecked"; failed=1; \
	fi; \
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
