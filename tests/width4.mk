# Top-level testbench at RECON_WIDTH 4

WIDTH4_BUILD ?= build/verif/width4
WIDTH4_TIMEOUT ?= 300
WIDTH4_DESIGN ?= design.json

WIDTH4_TOP_FILE := rtl/vdcm_decoder.sv
WIDTH4_SOURCES = tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/INVx2_ASAP7_75t_L.sv $(sort $(wildcard models/*.sv)) \
  $(filter-out $(WIDTH4_TOP_FILE),$(shell python3 -c 'import json; d = json.load(open("$(WIDTH4_DESIGN)")); \
  print(" ".join(d["files"] + d["bench"]["files"]))')) tests/width4/vdcm_decoder_width_tb.sv

# List the bench runs of design.json, each with the clk_core period appended
WIDTH4_RUN_LIST := import json; design = json.load(open("$(WIDTH4_DESIGN)")); \
  period = design["clocks"][0]["period_ns"]; \
  print("\n".join("%s +period_ns=%s" % (plusargs, period) for plusargs in design["bench"]["plusargs"]))

.PHONY: bench_width4

# Copy the top with RECON_WIDTH 4 as its default
# Verilator's -G sets parameters of the bench's top module only, and the bench
# instantiates the decoder without an override, so the default is changed in a copy.
$(WIDTH4_BUILD)/vdcm_decoder.sv: $(WIDTH4_TOP_FILE)
	@mkdir -p $(WIDTH4_BUILD)
	@sed 's/^\(  parameter int RECON_WIDTH = \)2$$/\14/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 && grep -q '^  parameter int RECON_WIDTH = 4$$' $@ \
	  || { rm -f $@; echo "bench_width4: no RECON_WIDTH default of 2 found in $<"; exit 1; }

$(WIDTH4_BUILD)/obj/bench: $(WIDTH4_BUILD)/vdcm_decoder.sv $(WIDTH4_SOURCES) tests/width4.mk
	@echo "bench_width4: building the bench with RECON_WIDTH 4"
	@timeout 1800 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  --top-module vdcm_decoder_width_tb --Mdir $(WIDTH4_BUILD)/obj -o bench \
	  $(WIDTH4_BUILD)/vdcm_decoder.sv $(WIDTH4_SOURCES) > $(WIDTH4_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(WIDTH4_BUILD)/build.log; echo "bench_width4: build failed, see $(WIDTH4_BUILD)/build.log"; exit 1; }
	@touch $@

# Run every test; the verdict is the last line before the simulator's report
bench_width4: $(WIDTH4_BUILD)/obj/bench
	@python3 -c '$(WIDTH4_RUN_LIST)' > $(WIDTH4_BUILD)/runs.txt
	@test -s $(WIDTH4_BUILD)/runs.txt || { echo "bench_width4: $(WIDTH4_DESIGN) lists no bench run"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g'); \
	  log=$(WIDTH4_BUILD)/run.$$name.log; \
	  timeout $(WIDTH4_TIMEOUT) $(WIDTH4_BUILD)/obj/bench $$plusargs > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if ! grep -q '^RECON_WIDTH 4$$' $$log; then \
	    echo "bench_width4: $$name FAILED, the decoder was not built at RECON_WIDTH 4"; failed=1; \
	  elif [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' $$log; then \
	    figure=$$(sed -n 's/^FIGURE //p' $$log); \
	    echo "bench_width4: $$name passed$${figure:+, $$figure}"; \
	  else \
	    echo "bench_width4: $$name FAILED, see $$log"; \
	    grep -m 3 -e '^ERROR' -e '^%Error' -e 'Assertion' $$log; \
	    failed=1; \
	  fi; \
	done < $(WIDTH4_BUILD)/runs.txt; \
	if [ $$failed = 0 ]; then echo "bench_width4: every run passed"; else echo "bench_width4: FAILED"; exit 1; fi
