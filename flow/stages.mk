# Floorplan, power grid and placement

NUM_THREADS ?= 8
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
EARLY_INPUT := $(BUILD_DIR)/3_place.odb

.PHONY: floorplan pdn place check-floorplan

# Run one OpenROAD script into its log
# A constraint that matches nothing fails the stage as well.
# $(call openroad_stage,SCRIPT,LOG,TIMEOUT)
define openroad_stage
	@echo "$(basename $(notdir $(1))): log in $(2)"
	QT_QPA_PLATFORM=offscreen timeout $(3) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) $(1) \
	  > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(2); then echo "$(2): constraint matches nothing"; exit 1; fi
endef

# Floorplan with scan flops, macros, pins and the M7 reservation
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$@,$(BUILD_DIR)/synth.v $(SDC_FILES) flow/floorplan.tcl flow/scan_swap.tcl,NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call openroad_stage,flow/floorplan.tcl,$(BUILD_DIR)/floorplan.log,1800)
	@grep -E '^(Scan replacement|Outline$$|  [a-zA-Z])' $(BUILD_DIR)/floorplan.log

floorplan: $(BUILD_DIR)/2_floorplan.odb

# Tap cells and power grid
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl,NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call openroad_stage,flow/pdn.tcl,$(BUILD_DIR)/pdn.log,1800)
	@grep -E '^\[INFO (TAP-000[45]|PSM-0040)\]' $(BUILD_DIR)/pdn.log

pdn: $(BUILD_DIR)/2_pdn.odb

# Placement, scan stitching, repair and the placed timing
# CI places with PLACE_SLVT_RULE=0 and PLACE_GP_DRIVEN=0 (see place.tcl).
export PLACE_SLVT_RULE ?= 1
export PLACE_GP_DRIVEN ?= 1
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/2_pdn.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/2_pdn.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/slvt_rule.tcl,PLACE_SLVT_RULE=$(PLACE_SLVT_RULE) PLACE_GP_DRIVEN=$(PLACE_GP_DRIVEN) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.stamp
	$(call openroad_stage,flow/place.tcl,$(BUILD_DIR)/place.log,3600)
	@grep -E '^(  chain |High-fanout|Unconstrained|wns |tns |  [a-z_0-9]+ +(WNS|no constrained)|Placed cells|Design area|time: )' $(BUILD_DIR)/place.log

place: $(BUILD_DIR)/3_place.odb

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD_DIR)/3_place.odb
	timeout 600 openroad -no_init -no_splash -exit flow/check_floorplan.tcl
