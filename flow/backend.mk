# Clock tree, routing and final layout

ROUTE_THREADS ?= 8
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

.PHONY: cts route finish

# Clock tree synthesis and repair
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/3_place.odb flow/cts.tcl $(SDC_FILE),NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.stamp
	@echo "cts: log in $(BUILD_DIR)/cts.log"
	timeout 5400 openroad -no_init -no_splash -exit -threads $(NUM_THREADS) flow/cts.tcl \
	  > $(BUILD_DIR)/cts.log 2>&1 || { tail -20 $(BUILD_DIR)/cts.log; exit 1; }
	@grep -E '^(  (slow|fast) |Cells after|  lane [0-3] leaf)' $(BUILD_DIR)/cts.log | tail -48

cts: $(BUILD_DIR)/4_cts.odb

# Global and detailed routing, fill
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts.sdc flow/route.tcl,ROUTE_THREADS=$(ROUTE_THREADS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.stamp
	@echo "route: $(ROUTE_THREADS) threads, log in $(BUILD_DIR)/route.log"
	ROUTE_THREADS=$(ROUTE_THREADS) timeout 10800 openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl \
	  > $(BUILD_DIR)/route.log 2>&1 || { tail -20 $(BUILD_DIR)/route.log; exit 1; }
	@grep -E '^(  (slow|fast) |\[INFO DRT-0199\]|\[INFO GRT-0096\])' $(BUILD_DIR)/route.log | tail -40

route: $(BUILD_DIR)/5_route.odb

# Final database, netlist, GDS and picture
$(BUILD_DIR)/finish.stamp: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.sdc flow/finish.tcl flow/gds.py,$(OPENROAD_VERSION) $(KLAYOUT_VERSION))

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/finish.stamp
	@echo "finish: log in $(BUILD_DIR)/finish.log"
	timeout 3600 openroad -no_init -no_splash -exit -threads $(NUM_THREADS) flow/finish.tcl \
	  > $(BUILD_DIR)/finish.log 2>&1 || { tail -20 $(BUILD_DIR)/finish.log; exit 1; }
	timeout 1800 klayout -zz -r flow/gds.py -rd build=$(BUILD_DIR) -rd platform=$(PLATFORM_DIR) -rd design=$(DESIGN) \
	  > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	@grep -E '^(  (slow|fast) |gds: )' $(BUILD_DIR)/finish.log $(BUILD_DIR)/gds.log

finish: $(BUILD_DIR)/6_final.gds
