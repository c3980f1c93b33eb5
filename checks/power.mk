# Power breakdown

# Inputs
# The sign-off's power check folders of the 1.0 GHz and 850 MHz grades, as make signoff and the
# power check in func leave them, and the layout they were run on. The class table is written
# beside the report.
POWER_DIRS ?= build/signoff/vdcm_decoder build/signoff/power_func
POWER_ODB ?= $(BUILD_DIR)/6_final.odb
POWER_REPORT ?= $(BUILD_DIR)/power_breakdown.txt

.PHONY: power-breakdown

# Break the workload's power down by class, macro pin, clock, unit and threshold voltage
power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	timeout 900 python3 checks/power_breakdown.py $(POWER_DIRS) $(POWER_ODB) $(POWER_REPORT)

# Power of an earlier stage in both grades
# The power check extracts the routed wires, and before detailed routing it
# stops on "extraction found no routed net" once its workload simulation of
# the stage's netlist has written the activity. flow/power_estimate.tcl then
# times the stage at TT with placement estimates and that activity, as the
# check does with its SPEF: on release 1.1's layout it read 104.22 mW against
# the check's 104.45 mW. For example: make power-stage POWER_STAGE=5_1_grt
POWER_STAGE ?= 5_1_grt
POWER_ESTIMATE = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_ALLOWANCE_MW=44 \
  timeout 1800 openroad -no_init -no_splash -exit -threads 2 flow/power_estimate.tcl
.PHONY: power-stage
power-stage:
	STAGE_DB=$(BUILD_DIR)/$(POWER_STAGE).odb POWER_DB=$(BUILD_DIR)/$(POWER_STAGE)_power.odb \
	  timeout 900 openroad -no_init -no_splash -exit flow/power_stage.tcl > $(BUILD_DIR)/power_stage.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/power_stage.log; exit 1; }
	timeout 3600 signoff run signoff/$(DESIGN).toml --only power -D stage=$(POWER_STAGE)_power \
	  --out build/signoff/power_$(POWER_STAGE)_func_1g > $(BUILD_DIR)/power_stage_func_1g.log 2>&1 & \
	timeout 3600 signoff run signoff/$(DESIGN).toml --only power -D stage=$(POWER_STAGE)_power -D power_mode=func \
	  -D power_workload=test=workload --out build/signoff/power_$(POWER_STAGE)_func > $(BUILD_DIR)/power_stage_func.log 2>&1; \
	wait
	@for grade in func_1g func; do \
	  dir=build/signoff/power_$(POWER_STAGE)_$$grade; \
	  grep -q 'extraction found no routed net' $(BUILD_DIR)/power_stage_$$grade.log \
	    || { echo "power-stage: the power check in $$grade did not stop where expected, see $(BUILD_DIR)/power_stage_$$grade.log"; exit 1; }; \
	  test -s $$dir/activity/activity.tcl || { echo "power-stage: no activity in $$dir"; exit 1; }; \
	done
	CHECK_DIR=build/signoff/power_$(POWER_STAGE)_func_1g POWER_SDC="constraints/func_1g.sdc constraints/func.sdc" \
	  $(POWER_ESTIMATE) > $(BUILD_DIR)/power_estimate_$(POWER_STAGE)_func_1g.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/power_estimate_$(POWER_STAGE)_func_1g.log; exit 1; }
	CHECK_DIR=build/signoff/power_$(POWER_STAGE)_func POWER_SDC=constraints/func.sdc \
	  $(POWER_ESTIMATE) > $(BUILD_DIR)/power_estimate_$(POWER_STAGE)_func.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/power_estimate_$(POWER_STAGE)_func.log; exit 1; }
	@for grade in func_1g func; do \
	  grep -q '^power_estimate: total' $(BUILD_DIR)/power_estimate_$(POWER_STAGE)_$$grade.log \
	    || { echo "power-stage: no total in $(BUILD_DIR)/power_estimate_$(POWER_STAGE)_$$grade.log"; exit 1; }; \
	  grep '^power_estimate: ' $(BUILD_DIR)/power_estimate_$(POWER_STAGE)_$$grade.log | sed "s/^power_estimate:/$$grade:/"; \
	done
