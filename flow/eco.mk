# Timing ECO on the routed layout

# Hold margin at FF
# Repair times the changed nets on placement estimates, and after DRT-1231
# the ECO route lays every net again, so the routed hold differs from what
# repair saw. With 4 ps, run r19 came out of routing at -3.1 ps on two
# endpoints that repair had left at +4.1 ps or more.
export ECO_HOLD_MARGIN_PS ?= 12
export ECO_SETUP_MARGIN_PS ?= 5
export ECO_SLEW_MARGIN_PERCENT ?= 10
# Clock pins' slew target at TT, a tenth under the specification's 60 ps
export ECO_CLOCK_SLEW_PS ?= 54
# Detailed routing attempts: incremental ones, each clearing the nets of the instances where the earlier ones
# stopped on DRT-1231, then a last one that routes every net from its guide
export ECO_ROUTE_ATTEMPTS ?= 5

.PHONY: eco hold

# Run one OpenROAD script with its own settings
# $(call eco_session,SETTINGS,SCRIPT,LOG,TIMEOUT)
define eco_session
	@echo "$(basename $(notdir $(2))): log in $(3)"
	$(1) QT_QPA_PLATFORM=offscreen timeout $(4) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) $(2) \
	  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(3); then echo "$(3): constraint matches nothing"; exit 1; fi
endef

# Route a repaired layout in detail
# Each attempt runs in a session of its own. When one stops with DRT-1231 (exit status 3 of
# eco_route.tcl), the next clears the nets of the stopping pin's instance too and routes again
# incrementally, and the last of ECO_ROUTE_ATTEMPTS routes every net again from its guide.
# $(call eco_route,STAGE,LOG_NAME,SCRIPT)
define eco_route
	@rm -f $(BUILD_DIR)/$(1)_route_stops.txt
	@if [ -f $(BUILD_DIR)/$(1)_placed.odb ]; then \
	  for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	    log=$(BUILD_DIR)/$(2)_$$attempt.log; \
	    echo "eco_route: attempt $$attempt, log in $$log"; \
	    ECO_STAGE=$(1) ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_LAST=$(ECO_ROUTE_ATTEMPTS) QT_QPA_PLATFORM=offscreen timeout 14400 \
	      openroad -no_init -no_splash -exit -threads $(DETAIL_ROUTE_THREADS) $(3) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if [ $$status -ne 3 ] || [ $$attempt -eq $(ECO_ROUTE_ATTEMPTS) ]; then tail -20 $$log; exit 1; fi; \
	    grep -E '^(DRT-1231 on|Violations on)' $$log; \
	  done; \
	fi
endef

# Extraction, timing, repair and routing of the changes, then extraction and timing again
# Timing before and after the ECO is read one corner a session, with 5_route.sdc, which the ECO keeps.
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.sdc flow/extract.tcl flow/eco_timing.tcl flow/eco_clock_slew.tcl flow/eco.tcl flow/eco_route.tcl,ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_SLEW_MARGIN_PERCENT=$(ECO_SLEW_MARGIN_PERCENT) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ROUTE_THREADS=$(ROUTE_THREADS) DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_2_eco.odb: $(BUILD_DIR)/eco.stamp
	$(call eco_session,EXTRACT_DB=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_eco_before.spef,flow/extract.tcl,$(BUILD_DIR)/eco_extract_before.log,1800)
	$(call eco_session,CORNER=SS TIMING_DB=$(BUILD_DIR)/5_route.odb TIMING_SPEF=$(BUILD_DIR)/5_2_eco_before.spef TIMING_SDC=$(BUILD_DIR)/5_route.sdc TIMING_REPORT=$(BUILD_DIR)/5_2_eco_before_SS.txt,flow/eco_timing.tcl,$(BUILD_DIR)/eco_timing_before_SS.log,1800)
	$(call eco_session,CORNER=FF TIMING_DB=$(BUILD_DIR)/5_route.odb TIMING_SPEF=$(BUILD_DIR)/5_2_eco_before.spef TIMING_SDC=$(BUILD_DIR)/5_route.sdc TIMING_REPORT=$(BUILD_DIR)/5_2_eco_before_FF.txt,flow/eco_timing.tcl,$(BUILD_DIR)/eco_timing_before_FF.log,1800)
	@rm -f $(addprefix $(BUILD_DIR)/5_2_eco_,placed.odb failed.odb changes.txt cells.txt routing.txt clock_cells.txt)
	$(call eco_session,TIMING_DB=$(BUILD_DIR)/5_route.odb TIMING_SPEF=$(BUILD_DIR)/5_2_eco_before.spef TIMING_SDC=$(BUILD_DIR)/5_route.sdc,flow/eco_clock_slew.tcl,$(BUILD_DIR)/eco_clock_slew.log,1800)
	@grep -E '^Clock pins over' $(BUILD_DIR)/eco_clock_slew.log
	$(call eco_session,,flow/eco.tcl,$(BUILD_DIR)/eco.log,3600)
	$(call eco_route,5_2_eco,eco_route,flow/eco_route.tcl)
	$(call eco_session,EXTRACT_DB=$(BUILD_DIR)/5_2_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_eco.spef,flow/extract.tcl,$(BUILD_DIR)/eco_extract_after.log,1800)
	$(call eco_session,CORNER=SS TIMING_DB=$(BUILD_DIR)/5_2_eco.odb TIMING_SPEF=$(BUILD_DIR)/5_2_eco.spef TIMING_SDC=$(BUILD_DIR)/5_2_eco.sdc TIMING_REPORT=$(BUILD_DIR)/5_2_eco_after_SS.txt,flow/eco_timing.tcl,$(BUILD_DIR)/eco_timing_after_SS.log,1800)
	$(call eco_session,CORNER=FF TIMING_DB=$(BUILD_DIR)/5_2_eco.odb TIMING_SPEF=$(BUILD_DIR)/5_2_eco.spef TIMING_SDC=$(BUILD_DIR)/5_2_eco.sdc TIMING_REPORT=$(BUILD_DIR)/5_2_eco_after_FF.txt,flow/eco_timing.tcl,$(BUILD_DIR)/eco_timing_after_FF.log,1800)
	@{ echo "ECO of $(BUILD_DIR)/5_route.odb (flow/eco.tcl, log in eco.log)"; echo; \
	  echo "Slack before the ECO (5_route.odb extracted, 5_route.sdc, one corner a session)"; \
	  cat $(BUILD_DIR)/5_2_eco_before_SS.txt $(BUILD_DIR)/5_2_eco_before_FF.txt; echo; \
	  echo "Clock slew at TT (5_route.odb extracted, eco_clock_slew.tcl, drivers sized in this session only)"; \
	  grep -E '^Clock pins over' $(BUILD_DIR)/eco_clock_slew.log | sed 's/^/  /'; echo; \
	  cat $(BUILD_DIR)/5_2_eco_changes.txt; echo; \
	  cat $(BUILD_DIR)/5_2_eco_routing.txt; echo; \
	  echo "Slack after the ECO (5_2_eco.odb extracted, 5_2_eco.sdc, one corner a session)"; \
	  cat $(BUILD_DIR)/5_2_eco_after_SS.txt $(BUILD_DIR)/5_2_eco_after_FF.txt; } > $(BUILD_DIR)/eco_summary.txt
	@cat $(BUILD_DIR)/eco_summary.txt
	@{ cat $(BUILD_DIR)/eco_summary.txt; echo; cat $(BUILD_DIR)/5_2_eco_cells.txt; } > $(BUILD_DIR)/eco_report.txt
	@echo "eco: report in $(BUILD_DIR)/eco_report.txt"

eco: $(BUILD_DIR)/5_2_eco.odb

# Hold round on the ECO's routed layout, after the skew stage
# The ECO's repair ended at +12.0 ps of hold at FF on run r27, and its routed
# layout read +3.7 ps: its route lays the 544 clock trunk nets again, which
# moved capture clocks of clk_core by up to 6.8 ps. This round repairs hold
# again on the ECO's extraction, where every net is timed as laid, with the
# skew stage's threshold swaps already made, so that it sees the clock
# arrivals of the final layout. Its route is the ECO's, which lays the
# trunks again: run r29 kept them (a route script of its own, removed since)
# and the sign-off found 34 spacing markers between kept trunks and relaid
# signal nets.
$(BUILD_DIR)/hold.stamp: $(BUILD_DIR)/5_3_skew.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_3_skew.odb $(BUILD_DIR)/5_2_eco.spef $(BUILD_DIR)/5_2_eco.sdc flow/extract.tcl flow/eco_timing.tcl flow/eco_hold.tcl flow/eco_route.tcl,ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_SLEW_MARGIN_PERCENT=$(ECO_SLEW_MARGIN_PERCENT) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ROUTE_THREADS=$(ROUTE_THREADS) DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) NUM_THREADS=$(NUM_THREADS) $(OPENROAD_VERSION))

$(BUILD_DIR)/5_4_hold.odb: $(BUILD_DIR)/hold.stamp
	@rm -f $(addprefix $(BUILD_DIR)/5_4_hold_,placed.odb failed.odb changes.txt routing.txt)
	$(call eco_session,,flow/eco_hold.tcl,$(BUILD_DIR)/hold.log,3600)
	$(call eco_route,5_4_hold,hold_route,flow/eco_route.tcl)
	$(call eco_session,EXTRACT_DB=$(BUILD_DIR)/5_4_hold.odb EXTRACT_SPEF=$(BUILD_DIR)/5_4_hold.spef,flow/extract.tcl,$(BUILD_DIR)/hold_extract.log,1800)
	$(call eco_session,CORNER=SS TIMING_DB=$(BUILD_DIR)/5_4_hold.odb TIMING_SPEF=$(BUILD_DIR)/5_4_hold.spef TIMING_SDC=$(BUILD_DIR)/5_4_hold.sdc TIMING_REPORT=$(BUILD_DIR)/5_4_hold_after_SS.txt,flow/eco_timing.tcl,$(BUILD_DIR)/hold_timing_after_SS.log,1800)
	$(call eco_session,CORNER=FF TIMING_DB=$(BUILD_DIR)/5_4_hold.odb TIMING_SPEF=$(BUILD_DIR)/5_4_hold.spef TIMING_SDC=$(BUILD_DIR)/5_4_hold.sdc TIMING_REPORT=$(BUILD_DIR)/5_4_hold_after_FF.txt,flow/eco_timing.tcl,$(BUILD_DIR)/hold_timing_after_FF.log,1800)
	@{ echo "Hold round on $(BUILD_DIR)/5_3_skew.odb (flow/eco_hold.tcl, log in hold.log)"; echo; \
	  cat $(BUILD_DIR)/5_4_hold_changes.txt; echo; \
	  cat $(BUILD_DIR)/5_4_hold_routing.txt; echo; \
	  echo "Slack after the hold round (5_4_hold.odb extracted, 5_4_hold.sdc, one corner a session)"; \
	  cat $(BUILD_DIR)/5_4_hold_after_SS.txt $(BUILD_DIR)/5_4_hold_after_FF.txt; } > $(BUILD_DIR)/hold_summary.txt
	@cat $(BUILD_DIR)/hold_summary.txt

hold: $(BUILD_DIR)/5_4_hold.odb
