# vdcm_decoder build

DESIGN := vdcm_decoder
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := build/$(DESIGN)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export NUM_THREADS ?= 8
export RECON_WIDTH ?= 2
export SYNTH_VT ?= LVT
# The flow implements against func_1g, the 1.0 GHz grade: its constraints are func's with clk_core at 1,000 ps.
# Sign-off then times the same layout in func (1,176 ps) and func_1g.
export SDC_FILES := constraints/func_1g.sdc constraints/func.sdc
export TMPDIR := /tmp

RTL_FILES := $(sort $(wildcard rtl/*.sv))
export RTL_FILES

.PHONY: all synth cases bench meta signoff ci FORCE
.DELETE_ON_ERROR:

all: synth

# Input stamps
# A stamp holds the settings and the hash of every input of a stage, and is rewritten only when they change,
# so a stage reruns on new content and never on a new date alone.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Synthesis
$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL_FILES) flow/synth.tcl,RECON_WIDTH=$(RECON_WIDTH) SYNTH_VT=$(SYNTH_VT) $(shell yosys -V))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	@echo "synth: RECON_WIDTH=$(RECON_WIDTH) SYNTH_VT=$(SYNTH_VT), log in $(BUILD_DIR)/synth.log"
	timeout 3600 yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl
	@grep -E '^(cells|logic_cells|buffers|slvt_percent) ' $(BUILD_DIR)/synth_stat.txt

synth: $(BUILD_DIR)/synth.v

# Later stages: floorplan, place and onwards
# The drop-in check's fault damages the abstract and pin table in place, so both must be up to date
# before the sign-off command runs, or the check rebuilds them and never sees the damage (run r28).
SIGNOFF_INPUTS ?= $(BUILD_DIR)/6_final.gds $(PHYSICAL_VIEWS)
EARLY_INPUT ?= $(BUILD_DIR)/synth.v
# Release 1.3's functional ECO on release 1.2's layout (flow/base.mk, flow/functional_eco.mk and the
# eco_netlist, eco_route_held, eco_lay_wires, eco_patch and eco_endpoint_timing scripts) is not part of
# this build. It runs at release 1.3's commit 2455fb0.
include flow/stages.mk
include flow/backend.mk
include flow/eco.mk

# Test cases from the reference model
cases:
	timeout 1800 python3 model/make_cases.py

# Top-level bench
# The bench, its files and its runs are those of design.json. Kit cells that the RTL instantiates need
# models in BENCH_MODELS.
BENCH_DIR := build/bench
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_MODELS ?= $(wildcard models/*.sv) $(wildcard tb/cells/*.sv)

$(BENCH_DIR)/bench.stamp: FORCE
	$(call stamp,$@,design.json $(BENCH_FILES) $(BENCH_MODELS),$(shell verilator --version))

$(BENCH_DIR)/bench: $(BENCH_DIR)/bench.stamp
	@echo "bench: building $(BENCH_TOP)"
	timeout 1800 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(NUM_THREADS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o ../bench $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/bench
	@python3 -c 'import json; d = json.load(open("design.json")); period = d["clocks"][0]["period_ns"]; \
	  print("\n".join(run + " +period_ns=" + str(period) for run in d["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "bench: design.json lists no run"; exit 1; }
	@failed=0; while read -r plusargs; do \
	  log=$(BENCH_DIR)/$$(echo $$plusargs | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout 300 $(BENCH_DIR)/bench $$plusargs > $$log 2>&1; \
	  if [ "$$(grep -v -e '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "bench: $$plusargs passed"; \
	  else echo "bench: $$plusargs FAILED, see $$log"; failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# Project checks
include tests/meta.mk
include tests/tall.mk
include tests/expand_wait.mk
include tests/resets.mk
include tests/xcheck.mk
include tests/width4.mk
include tests/scan_shift.mk
include tests/mutant_proofs/mutant_proofs.mk
include checks/checks.mk
include checks/faults.mk
include checks/power.mk
include flow/views.mk

# Sign-off
# The sign-off command judges the final database, then the project's own checks run on the same layout:
# clock trees, lanes, SLVT share, routed layers, floorplan and scan, the scan shift simulation and the
# four-state reset simulation and the drop-in check against release 1.0. Each runs even when an earlier one
# fails, and any failure fails the target.
SIGNOFF_CHECKS ?= checks check-floorplan scan_shift xcheck check-dropin
# SIGNOFF_ARGS passes options to the command, for example --record or --release.
SIGNOFF_ARGS ?=
# Only the verdict SIGNOFF PASS passes the target: SIGNOFF OPEN ends with status 0 too.
signoff: $(SIGNOFF_INPUTS)
	@status=0; \
	{ timeout 28800 signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || echo "signoff: the command ended with status $$?"; } \
	  2>&1 | tee $(BUILD_DIR)/signoff_run.log; \
	grep -q '^SIGNOFF PASS' $(BUILD_DIR)/signoff_run.log || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	if [ $$status = 0 ]; then echo "signoff: SIGNOFF PASS, and the project's checks passed"; \
	else echo "signoff: FAILED, see above"; fi; exit $$status

# Continuous integration
# The sign-off checks that need no layout (CI_CHECKS), the flow through placement (without the SLVT rule and with
# global placement neither timing nor routability driven, CI_PLACE) with its own checks, and the metastability run
# at both grades go side by side: 4 cores for the checks, 8 for placement and 3 for the metastability run,
# which the mutant proofs on one core and the expansion wait run and its fault follow.
# Placement at eight threads gave the slack and cell count of four in half the time (runs r08). The thread
# count is part of each stage's inputs, so the floorplan check runs at the same count, or it would place again.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_THREADS ?= 8
# CI's placement leaves out the SLVT rule and the timing- and routability-driven modes of global
# placement, which the floorplan and scan check does not read (flow/place.tcl)
CI_PLACE ?= PLACE_SLVT_RULE=0 PLACE_GP_DRIVEN=0
.PHONY: ci ci-checks ci-flow ci-meta
ci:
	$(MAKE) -j 3 --output-sync=target ci-checks ci-flow ci-meta

ci-checks:
	timeout 1800 signoff run signoff/$(DESIGN).toml -j 4 --only $(CI_CHECKS) --out build/signoff/ci

ci-flow:
	$(MAKE) $(EARLY_INPUT) NUM_THREADS=$(CI_THREADS) $(CI_PLACE)
	timeout 1800 signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT) --out build/signoff/early
	$(MAKE) check-floorplan NUM_THREADS=$(CI_THREADS) $(CI_PLACE)

ci-meta:
	$(MAKE) meta
	$(MAKE) mutant-proofs
	$(MAKE) expand_wait EXPAND_WAIT_THREADS=2
