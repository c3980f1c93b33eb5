# Project checks

# Inputs
# Each check reads the final database unless CHECK_ODB names another, and
# extracts it unless CHECK_SPEF names its parasitics. A limit can be
# tightened from the command line, never relaxed, for example:
#   make check-clock-tree CHECK_ODB=build/vdcm_decoder/4_cts.odb SKEW_LIMIT_PS=60

CHECK_ODB ?= $(BUILD_DIR)/6_final.odb
CHECK_SPEF ?=
CHECK_NETLIST ?= $(CHECK_ODB)
CHECKS_DIR ?= build/checks
CHECK_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

.PHONY: checks check-clock-tree check-lanes check-slvt check-routing-layers

checks: check-clock-tree check-lanes check-slvt check-routing-layers

# Skew and insertion delay at SS
check-clock-tree:
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) $(CHECK_OPENROAD) checks/clock_tree.tcl

# Lane margins and forwarded clock spread, one session a corner
# Both corners run even when the first fails, so that the report is whole.
check-lanes:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/lane_margins*.rpt
	@status=0; for corner in SS FF; do \
	  CORNER=$$corner ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) REPORT=$(CHECKS_DIR)/lane_margins_$$corner.rpt \
	    $(CHECK_OPENROAD) checks/lanes.tcl || status=1; \
	done; \
	cat $(CHECKS_DIR)/lane_margins_SS.rpt $(CHECKS_DIR)/lane_margins_FF.rpt > $(CHECKS_DIR)/lane_margins.rpt || status=1; \
	echo "lanes: both corners in $(CHECKS_DIR)/lane_margins.rpt"; \
	exit $$status

# SLVT share of the standard cells
check-slvt:
	INPUT=$(CHECK_NETLIST) $(CHECK_OPENROAD) checks/slvt_share.tcl

# Signal layers and the M7 reservation after routing
check-routing-layers:
	ODB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/routing_layers.tcl
