# Clock tree, routing and final layout

export ROUTE_THREADS ?= 8
# Detailed routing runs alone on the machine, so it takes all but one core.
export DETAIL_ROUTE_THREADS ?= 14
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

.PHONY: cts grt route hold-vt scan-head clock-trim finish

# Clock trees, timing repair at both corners
# clk_core's skew target under placement estimates, 25 ps under the limit for what routing adds
export CTS_SKEW_TARGET_PS ?= 55
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/3_place.odb $(SDC_FILES) flow/cts.tcl flow/slvt_rule.tcl flow/lane_clocks.tcl flow/scan_restitch.tcl,CTS_SKEW_TARGET_PS=$(CTS_SKEW_TARGET_PS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.stamp
	$(call openroad_stage,flow/cts.tcl,$(BUILD_DIR)/cts.log,5400)
	@grep -E '^(  (slow|fast) |Cells after|  lane [0-3] leaf|Clock gates:|Tree buffers added|Balance round|Skew pass|clk_core sinks after)' $(BUILD_DIR)/cts.log | tail -40

cts: $(BUILD_DIR)/4_cts.odb

# Global routing and repair
$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts.sdc flow/global_route.tcl flow/slvt_rule.tcl,ROUTE_THREADS=$(ROUTE_THREADS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.stamp
	$(call openroad_stage,flow/global_route.tcl,$(BUILD_DIR)/global_route.log,7200)
	@grep -E '^(  (slow|fast) |Total  )' $(BUILD_DIR)/global_route.log | tail -40

grt: $(BUILD_DIR)/5_1_grt.odb

# Fill and detailed routing
# Detailed routing starts only where clk_core, clk_px, clk_link and clk_ring
# are within ROUTE_SETUP_LIMIT_PS of setup after global routing.
export ROUTE_SETUP_LIMIT_PS ?= -20

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/5_1_grt.sdc $(BUILD_DIR)/5_1_grt_slack.txt flow/detail_route.tcl,ROUTE_SETUP_LIMIT_PS=$(ROUTE_SETUP_LIMIT_PS) DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.stamp
	$(call openroad_stage,flow/detail_route.tcl,$(BUILD_DIR)/detail_route.log,14400)
	@grep -E '^(clk_[a-z]+ setup WNS|\[INFO DRT-0199\])' $(BUILD_DIR)/detail_route.log | tail -40

route: $(BUILD_DIR)/5_route.odb

# Final database, netlist, parasitics, timing, GDS and picture
# Clock skew by threshold swaps on the ECO's routed database (no wire changes), ahead of the hold round
SKEW_TARGET_PS ?= 77
export SKEW_TARGET_PS
$(BUILD_DIR)/skew.stamp: $(BUILD_DIR)/5_2_eco.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_2_eco.odb $(BUILD_DIR)/5_2_eco.spef $(SDC_FILES) flow/skew_vt.tcl,SKEW_TARGET_PS=$(SKEW_TARGET_PS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_3_skew.odb: export SKEW_STAGE = 5_3_skew
$(BUILD_DIR)/5_3_skew.odb: $(BUILD_DIR)/skew.stamp
	$(call openroad_stage,flow/skew_vt.tcl,$(BUILD_DIR)/skew.log,1800)
	@grep -E '^Skew (before|after)' $(BUILD_DIR)/skew.log

# The same swaps again after the hold round, whose route lays the clock trunks again (run r30: 80.7 ps of
# skew after it)
$(BUILD_DIR)/skew_hold.stamp: $(BUILD_DIR)/5_4_hold.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_4_hold.odb $(BUILD_DIR)/5_4_hold.spef $(SDC_FILES) flow/skew_vt.tcl,SKEW_TARGET_PS=$(SKEW_TARGET_PS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_5_skew.odb: export SKEW_STAGE = 5_5_skew
$(BUILD_DIR)/5_5_skew.odb: $(BUILD_DIR)/skew_hold.stamp
	$(call openroad_stage,flow/skew_vt.tcl,$(BUILD_DIR)/skew_hold.log,1800)
	@grep -E '^Skew (before|after)' $(BUILD_DIR)/skew_hold.log

# Hold margin by threshold swaps on the hold round's routed layout after its skew swaps (no wire
# changes), so that the margin that repair reads is the routed layout's (run r30)
HOLD_VT_MAX_SWAPS ?= 2000
export HOLD_VT_MAX_SWAPS
$(BUILD_DIR)/hold_vt.stamp: $(BUILD_DIR)/5_5_skew.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_5_skew.odb $(BUILD_DIR)/5_4_hold.spef $(BUILD_DIR)/5_4_hold.sdc flow/hold_vt.tcl,ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) HOLD_VT_MAX_SWAPS=$(HOLD_VT_MAX_SWAPS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_6_hold_vt.odb: $(BUILD_DIR)/hold_vt.stamp
	$(call openroad_stage,flow/hold_vt.tcl,$(BUILD_DIR)/hold_vt.log,3600)
	@cat $(BUILD_DIR)/5_6_hold_vt_swaps.txt

# Scan heads near the clock arrival of the other port registers
# A clk_core chain's head takes its scan input from a port, so its clock must
# lie within 5% of the period of the mean of the ten clk_core port registers
# (the heads and tails of chains 0 to 4), 50 ps in func_1g. Stitching by
# location put chain 0's head behind a clock gate at the end of a long leaf
# net, 52.1 ps late at FF (run r36). This stage picks, for each head more than
# SCAN_HEAD_LIMIT_PS from the mean at FF, a flop of its chain within
# SCAN_HEAD_RADIUS_UM that brings the largest distance down most, makes it the
# head (scan inputs only), repairs hold on the new scan paths and routes them.
SCAN_HEAD_LIMIT_PS ?= 45
SCAN_HEAD_RADIUS_UM ?= 10
$(BUILD_DIR)/scan_head.stamp: $(BUILD_DIR)/5_6_hold_vt.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_6_hold_vt.odb $(BUILD_DIR)/5_4_hold.spef $(BUILD_DIR)/5_4_hold.sdc flow/scan_head_pick.tcl flow/scan_chain.tcl flow/eco_scan_head.tcl flow/eco_route.tcl flow/extract.tcl flow/eco_timing.tcl,SCAN_HEAD_LIMIT_PS=$(SCAN_HEAD_LIMIT_PS) SCAN_HEAD_RADIUS_UM=$(SCAN_HEAD_RADIUS_UM) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ROUTE_THREADS=$(ROUTE_THREADS) DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_7_scan_head.odb: $(BUILD_DIR)/scan_head.stamp
	@rm -f $(addprefix $(BUILD_DIR)/5_7_scan_head_,picks.txt placed.odb failed.odb changes.txt routing.txt)
	$(call eco_session,SCAN_HEAD_LIMIT_PS=$(SCAN_HEAD_LIMIT_PS) SCAN_HEAD_RADIUS_UM=$(SCAN_HEAD_RADIUS_UM),flow/scan_head_pick.tcl,$(BUILD_DIR)/scan_head_pick.log,1800)
	@grep -E '^(Port registers|Chain [0-9]|After the moves)' $(BUILD_DIR)/scan_head_pick.log
	$(call eco_session,,flow/eco_scan_head.tcl,$(BUILD_DIR)/scan_head.log,3600)
	$(call eco_route,5_7_scan_head,scan_head_route,flow/eco_route.tcl)
	$(call eco_session,EXTRACT_DB=$(BUILD_DIR)/5_7_scan_head.odb EXTRACT_SPEF=$(BUILD_DIR)/5_7_scan_head.spef,flow/extract.tcl,$(BUILD_DIR)/scan_head_extract.log,1800)
	$(call eco_session,CORNER=SS TIMING_DB=$(BUILD_DIR)/5_7_scan_head.odb TIMING_SPEF=$(BUILD_DIR)/5_7_scan_head.spef TIMING_SDC=$(BUILD_DIR)/5_7_scan_head.sdc TIMING_REPORT=$(BUILD_DIR)/5_7_scan_head_after_SS.txt,flow/eco_timing.tcl,$(BUILD_DIR)/scan_head_timing_after_SS.log,1800)
	$(call eco_session,CORNER=FF TIMING_DB=$(BUILD_DIR)/5_7_scan_head.odb TIMING_SPEF=$(BUILD_DIR)/5_7_scan_head.spef TIMING_SDC=$(BUILD_DIR)/5_7_scan_head.sdc TIMING_REPORT=$(BUILD_DIR)/5_7_scan_head_after_FF.txt,flow/eco_timing.tcl,$(BUILD_DIR)/scan_head_timing_after_FF.log,1800)
	@{ echo "Scan head stage on $(BUILD_DIR)/5_6_hold_vt.odb (flow/scan_head_pick.tcl and flow/eco_scan_head.tcl, logs scan_head_pick.log and scan_head.log)"; echo; \
	  grep -E '^(Port registers|Chain [0-9]|After the moves)' $(BUILD_DIR)/scan_head_pick.log; echo; \
	  cat $(BUILD_DIR)/5_7_scan_head_changes.txt; echo; \
	  cat $(BUILD_DIR)/5_7_scan_head_routing.txt; echo; \
	  echo "Slack after the stage (5_7_scan_head.odb extracted, 5_7_scan_head.sdc, one corner a session)"; \
	  cat $(BUILD_DIR)/5_7_scan_head_after_SS.txt $(BUILD_DIR)/5_7_scan_head_after_FF.txt; } > $(BUILD_DIR)/scan_head_summary.txt
	@cat $(BUILD_DIR)/scan_head_summary.txt

scan-head: $(BUILD_DIR)/5_7_scan_head.odb

# Clock trim (5_8_clock_trim): threshold swaps on clock drivers, no wire moved
# A driver of a clock pin over TRIM_SLEW_PS at TT goes to SLVT, and the drivers of clk_px sinks more
# than TRIM_PX_SKEW_PS ahead of the domain's latest go to RVT, then LVT (flow/clock_trim.tcl).
TRIM_SLEW_PS ?= 57
TRIM_PX_SKEW_PS ?= 77
$(BUILD_DIR)/clock_trim.stamp: $(BUILD_DIR)/5_7_scan_head.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_7_scan_head.odb $(BUILD_DIR)/5_7_scan_head.spef $(BUILD_DIR)/5_7_scan_head.sdc flow/clock_trim.tcl,TRIM_SLEW_PS=$(TRIM_SLEW_PS) TRIM_PX_SKEW_PS=$(TRIM_PX_SKEW_PS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_8_clock_trim.odb: $(BUILD_DIR)/clock_trim.stamp
	@rm -f $(BUILD_DIR)/5_8_clock_trim_slew.odb
	$(call eco_session,TRIM_CORNER=TT TRIM_SLEW_PS=$(TRIM_SLEW_PS),flow/clock_trim.tcl,$(BUILD_DIR)/clock_trim_TT.log,1800)
	$(call eco_session,TRIM_CORNER=SS TRIM_PX_SKEW_PS=$(TRIM_PX_SKEW_PS),flow/clock_trim.tcl,$(BUILD_DIR)/clock_trim_SS.log,1800)
	@cat $(BUILD_DIR)/5_8_clock_trim_TT.txt $(BUILD_DIR)/5_8_clock_trim_SS.txt

clock-trim: $(BUILD_DIR)/5_8_clock_trim.odb

# The routed database to finish, the clock trim stage's unless FINISH_DB names another
FINISH_DB ?= $(BUILD_DIR)/5_8_clock_trim.odb
export FINISH_DB
$(BUILD_DIR)/finish.stamp: $(FINISH_DB) FORCE
	$(call stamp,$@,$(FINISH_DB) $(SDC_FILES) flow/finish.tcl flow/final_timing.tcl flow/gds.py,$(OPENROAD_VERSION) $(KLAYOUT_VERSION))

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/finish.stamp
	$(call openroad_stage,flow/finish.tcl,$(BUILD_DIR)/finish.log,3600)
	@grep -E '^(Nets without|Nets renamed)' $(BUILD_DIR)/finish.log
	@echo "final_timing: logs in $(BUILD_DIR)/final_timing_MODE_CORNER.log, for func_1g and func at SS and FF"
	for mode in func_1g func; do for corner in SS FF; do \
	  log=$(BUILD_DIR)/final_timing_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
	    flow/final_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $$log; then echo "$$log: constraint matches nothing"; exit 1; fi; \
	done; done
	@grep -hE '^  func' $(BUILD_DIR)/final_timing_func*.log
	@echo "gds: log in $(BUILD_DIR)/gds.log"
	timeout 1800 klayout -zz -r flow/gds.py -rd build=$(BUILD_DIR) -rd platform=$(PLATFORM_DIR) -rd design=$(DESIGN) \
	  > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	@grep -E '^gds: ' $(BUILD_DIR)/gds.log

hold-vt: $(BUILD_DIR)/5_6_hold_vt.odb

finish: $(BUILD_DIR)/6_final.gds
