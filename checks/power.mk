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
