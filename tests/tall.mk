# Tall picture run of the top-level testbench

TALL_BUILD ?= build/tb/tall
TALL_CASES ?= $(TALL_BUILD)/cases
TALL_TIMEOUT ?= 900
TALL_THREADS ?= 2
TALL_FAULT_COPY ?= build/tb/tall_fault
TALL_FAULT_PATCH ?= tests/faults/raster_row_bit9.patch
TALL_DESIGN ?= design.json

# The tall case holds 248,128 link words and 986,880 lane entries, beyond the bench's default slots
TALL_SLOTS := -GLINK_SLOT=524288 -GLANE_SLOT=1048576
TALL_SOURCES = $(sort $(wildcard models/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
  $(shell python3 -c 'import json; d = json.load(open("$(TALL_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
TALL_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(TALL_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: tall tall_run tall_fault

tall: tall_run tall_fault

# Write the case outside the repository, since it takes about 35 MB
$(TALL_CASES)/tall/pictures.hex: model/make_cases.py model/vdcm_encoder.py model/vdcm_model.py
	@mkdir -p $(TALL_CASES)
	@echo "tall: writing the tall case to $(TALL_CASES)"
	@timeout 1800 python3 model/make_cases.py --out $(TALL_CASES) tall > $(TALL_CASES)/make_cases.log 2>&1 \
	  || { tail -n 5 $(TALL_CASES)/make_cases.log; echo "tall: the case was not written"; exit 1; }
	@grep -E 'link words|written in' $(TALL_CASES)/make_cases.log | sed 's/^ */tall: /'

$(TALL_BUILD)/obj/bench: $(TALL_SOURCES) tests/tall.mk
	@mkdir -p $(TALL_BUILD)
	@echo "tall: building the bench with slots for the tall case"
	@timeout 1800 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(TALL_THREADS) $(TALL_SLOTS) \
	  --top-module vdcm_decoder_tb --Mdir $(TALL_BUILD)/obj -o bench \
	  $(TALL_SOURCES) > $(TALL_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(TALL_BUILD)/build.log; echo "tall: build failed, see $(TALL_BUILD)/build.log"; exit 1; }
	@touch $@

# Decode 513 block rows and a one-row picture behind them
tall_run: $(TALL_BUILD)/obj/bench $(TALL_CASES)/tall/pictures.hex
	@log=$(TALL_BUILD)/run.tall.log; \
	echo "tall: run +test=tall, log in $$log"; \
	timeout $(TALL_TIMEOUT) $(TALL_BUILD)/obj/bench +test=tall +cases=$(TALL_CASES) +period_ns=$(TALL_PERIOD) > $$log 2>&1; \
	verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	grep -e '^lanes: .* complete' -e '^ring: PICTURES' $$log | sed 's/^/tall: /'; \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' $$log; then \
	  echo "tall: passed in $$seconds s"; \
	else \
	  echo "tall: FAILED, see $$log"; \
	  grep -m 3 -e '^ERROR' -e '^%Error' $$log; \
	  exit 1; \
	fi

# Apply the raster row fault to a copy of the repository; its tall run must fail after the tall picture
tall_fault: $(TALL_CASES)/tall/pictures.hex
	@rm -rf $(TALL_FAULT_COPY)
	@mkdir -p $(TALL_FAULT_COPY)
	@cp -rp design.json rtl models model tb tests $(TALL_FAULT_COPY)/
	@patch -s -d $(TALL_FAULT_COPY) -p1 < $(TALL_FAULT_PATCH)
	@echo "tall_fault: running the tall run on a copy with $(TALL_FAULT_PATCH)"
	@if $(MAKE) --no-print-directory -C $(TALL_FAULT_COPY) -f tests/tall.mk tall_run TALL_BUILD=build/tb/tall \
	  TALL_CASES=$(abspath $(TALL_CASES)) TALL_THREADS=$(TALL_THREADS) TALL_TIMEOUT=$(TALL_TIMEOUT); then \
	  echo "tall_fault: FAILED, the tall run passed with $(TALL_FAULT_PATCH)"; exit 1; \
	fi
	@log=$(TALL_FAULT_COPY)/build/tb/tall/run.tall.log; \
	test -r $$log || { echo "tall_fault: FAILED, the copy did not run"; exit 1; }; \
	grep -q 'BENCH FAIL' $$log || { echo "tall_fault: FAILED, the copy's run reached no verdict"; exit 1; }; \
	grep -q '^lanes: picture 1 (tall/0) complete' $$log \
	  || { echo "tall_fault: FAILED, the copy's run failed before the end of the tall picture"; exit 1; }
	@echo "tall_fault: the tall run fails with $(TALL_FAULT_PATCH), as it must"
