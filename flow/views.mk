# Hand-off views

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK = $(BUILD_DIR)/views_work
VIEW_MODES ?= func shift func_1g
VIEW_CORNERS ?= SS TT FF
MODEL_CORNERS ?= SS FF
# Timing models: the 850 MHz grade's by corner, as release 1.0 named them, and the 1.0 GHz grade's
MODELS = $(MODEL_CORNERS) $(addprefix func_1g_,$(MODEL_CORNERS))
# Constraint files of each mode: func_1g reads its period first, then func's constraints
VIEW_SDC_func = constraints/func.sdc
VIEW_SDC_shift = constraints/shift.sdc
VIEW_SDC_func_1g = constraints/func_1g.sdc constraints/func.sdc
VIEWS_THREADS ?= 2
VIEWS_ENV = BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) DESIGN=$(DESIGN) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(VIEWS_THREADS) MODEL_CORNERS="$(MODELS)"
VIEWS_OPENROAD = QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

PHYSICAL_VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _physical.v _pins.csv)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_LIBS = $(foreach model,$(MODELS),$(VIEWS_DIR)/$(DESIGN)_$(model).lib)
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).spef $(PHYSICAL_VIEWS) $(VIEW_SDCS) $(VIEW_LIBS)
VIEW_READS = $(addprefix $(VIEWS_WORK)/read_,gds.ok netlist.ok abstract.ok) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/read_$(mode)_$(corner).ok))

.PHONY: views views-fault

views: $(VIEW_FILES) $(VIEW_READS)
	@echo "views: PASS, $(words $(VIEW_FILES)) views in $(VIEWS_DIR), each read back"

# Final database
# The views are made from the finish stage's files as they stand, so that
# a change upstream never restarts the flow from here. Only where none of
# them exists yet, as in a fresh checkout, do they come from the finish stage.
VIEW_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.gds
ifeq ($(wildcard $(VIEW_INPUTS)),)
$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.gds
endif

# Run one step into its log
# The step fails on its exit status and on any error or warning in the log,
# because a warning from a read-back is an object that did not match.
# $(call views_step,NAME,LOG,COMMAND)
define views_step
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: $(1), log in $(2)"
	@start=$$(date +%s); $(3) > $(2) 2>&1 \
	  || { tail -n 20 $(2); echo "views: FAIL, $(1) exited with an error"; exit 1; }; \
	if grep -n -E '^\[(WARNING|ERROR)|^(Warning|Error)[: 0-9]' $(2) | head -n 10 | grep .; then \
	  echo "views: FAIL, $(1) reported the warnings or errors above"; exit 1; fi; \
	grep -E '^(views|read_[a-z]+): ' $(2) | sed 's/^/  /'; \
	echo "views: $(1) took $$(( $$(date +%s) - start )) s"
endef

# GDS and parasitics
# Both are the finish stage's own files. The kit has one set of extraction
# rules, so one parasitics file serves every corner.
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.odb
	@test -r $(BUILD_DIR)/6_final.gds -a ! $(BUILD_DIR)/6_final.gds -ot $(BUILD_DIR)/6_final.odb \
	  || { echo "views: FAIL, $(BUILD_DIR)/6_final.gds is missing or older than 6_final.odb"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp -p $(BUILD_DIR)/6_final.gds $@

$(VIEWS_DIR)/$(DESIGN).spef: $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.odb
	@test ! $(BUILD_DIR)/6_final.spef -ot $(BUILD_DIR)/6_final.odb \
	  || { echo "views: FAIL, $(BUILD_DIR)/6_final.spef is older than 6_final.odb"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp -p $(BUILD_DIR)/6_final.spef $@

# Abstract, netlists and pin order
$(PHYSICAL_VIEWS) &: $(BUILD_DIR)/6_final.odb flow/views_physical.tcl
	$(call views_step,abstract and netlists,$(VIEWS_WORK)/physical.log,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_physical.tcl)

# Standalone constraints of each mode and corner
# $(call view_sdc,MODE,CORNER)
define view_sdc
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(VIEW_SDC_$(1)) flow/views_sdc.tcl
	$$(call views_step,$(1) constraints at $(2),$(VIEWS_WORK)/$(1)_$(2).log,$(VIEWS_ENV) VIEW_MODE=$(1) CORNER=$(2) \
	  VIEW_SDC="$(VIEW_SDC_$(1))" $(VIEWS_OPENROAD) flow/views_sdc.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# Timing models, one functional mode and one corner a session
# $(DESIGN)_SS.lib and _FF.lib are the 850 MHz grade's (func), $(DESIGN)_func_1g_SS.lib and _FF.lib the
# 1.0 GHz grade's.
$(foreach corner,$(MODEL_CORNERS),$(eval $(VIEWS_DIR)/$(DESIGN)_$(corner).lib: $(VIEWS_DIR)/$(DESIGN)_func_$(corner).sdc))
$(foreach corner,$(MODEL_CORNERS),$(eval $(VIEWS_DIR)/$(DESIGN)_func_1g_$(corner).lib: $(VIEWS_DIR)/$(DESIGN)_func_1g_$(corner).sdc))
$(VIEW_LIBS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/6_final.spef flow/views_model.tcl
	$(call views_step,timing model $*,$(VIEWS_WORK)/model_$*.log,$(VIEWS_ENV) MODEL=$* $(VIEWS_OPENROAD) flow/views_model.tcl)

# Read-back of each view
# Each read-back is a command of its own, so that the faults below can run it
# on a damaged copy with VIEWS_DIR and VIEWS_LOGS pointing there.
VIEWS_LOGS ?= $(VIEWS_WORK)
READ_GDS = $(call views_step,GDS read-back,$(VIEWS_LOGS)/read_gds.log,timeout 1800 klayout -zz -r flow/views_read_gds.py \
  -rd views=$(VIEWS_DIR) -rd platform=$(PLATFORM_DIR) -rd design=$(DESIGN))
READ_NETLIST = $(call views_step,netlist read-back,$(VIEWS_LOGS)/read_netlist.log,$(VIEWS_ENV) $(VIEWS_OPENROAD) \
  flow/views_read_netlist.tcl)
READ_ABSTRACT = $(call views_step,abstract and model read-back,$(VIEWS_LOGS)/read_abstract.log,$(VIEWS_ENV) $(VIEWS_OPENROAD) \
  flow/views_read_abstract.tcl)
# $(call read_sdc,MODE,CORNER)
read_sdc = $(call views_step,$(1) constraints read-back at $(2),$(VIEWS_LOGS)/read_$(1)_$(2).log,$(VIEWS_ENV) VIEW_MODE=$(1) \
  CORNER=$(2) timeout 1800 sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/views_read_sdc.tcl)

$(VIEWS_WORK)/read_gds.ok: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN)_pins.csv flow/views_read_gds.py
	$(READ_GDS)
	@touch $@

$(VIEWS_WORK)/read_netlist.ok: $(VIEWS_DIR)/$(DESIGN)_physical.v $(VIEWS_DIR)/$(DESIGN).v flow/views_read_netlist.tcl
	$(READ_NETLIST)
	@touch $@

$(VIEWS_WORK)/read_abstract.ok: $(PHYSICAL_VIEWS) $(VIEW_LIBS) $(VIEWS_DIR)/$(DESIGN)_func_$(firstword $(MODEL_CORNERS)).sdc \
  flow/views_read_abstract.tcl
	$(READ_ABSTRACT)
	@touch $@

# $(call view_read_sdc,MODE,CORNER)
define view_read_sdc
$(VIEWS_WORK)/read_$(1)_$(2).ok: $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef \
  flow/views_read_sdc.tcl
	$$(call read_sdc,$(1),$(2))
	@touch $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_read_sdc,$(mode),$(corner)))))

# Read-backs alone, on the views as they are
.PHONY: views-read-gds views-read-netlist views-read-abstract views-read-sdc
views-read-gds:
	$(READ_GDS)
views-read-netlist:
	$(READ_NETLIST)
views-read-abstract:
	$(READ_ABSTRACT)
views-read-sdc:
	$(call read_sdc,$(VIEW_MODE),$(CORNER))

# Deliberate faults for the read-backs
# Each fault damages a copy of the built views, links to the others beside
# it, and the read-back that must catch it runs on the copy. It must fail and
# print each of the quoted patterns. The last fault puts a wire on a reserved
# M7 track of the final database, which the abstract step must refuse.
VIEWS_FAULTS = $(VIEWS_WORK)/faults
VIEWS_FAULT_CORNER = $(firstword $(VIEW_CORNERS))
VIEWS_FAULT_MODEL = $(DESIGN)_$(lastword $(MODEL_CORNERS)).lib

# $(call views_fault,NAME,FILE,PLANT,CHECK,PATTERNS)
define views_fault
	@rm -rf $(VIEWS_FAULTS)/$(1)
	@mkdir -p $(VIEWS_FAULTS)/$(1)
	@for file in $(VIEWS_DIR)/*; do ln -s $$(realpath $$file) $(VIEWS_FAULTS)/$(1)/; done
	@rm $(VIEWS_FAULTS)/$(1)/$(2)
	@echo "views-fault: $(1), damaging a copy of $(2)"
	@input=$(VIEWS_DIR)/$(2); output=$(VIEWS_FAULTS)/$(1)/$(2); $(3)
	@$(MAKE) --no-print-directory $(4) VIEWS_DIR=$(VIEWS_FAULTS)/$(1) VIEWS_LOGS=$(VIEWS_FAULTS)/$(1) \
	  > $(VIEWS_FAULTS)/$(1).log 2>&1; status=$$?; \
	grep -E 'FAIL' $(VIEWS_FAULTS)/$(1).log | grep -v '^make' | head -n 8 | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "views-fault: FAIL, the read-back passed the damaged $(2)"; exit 1; fi; \
	for pattern in $(5); do \
	  if ! grep -q -E -e "$$pattern" $(VIEWS_FAULTS)/$(1).log $(VIEWS_FAULTS)/$(1)/*.log; then \
	    echo "views-fault: FAIL, the read-back failed the damaged $(2) without printing '$$pattern'"; exit 1; fi; \
	done
	@echo "views-fault: $(1) caught, as it must be"
endef

views-fault: $(VIEW_READS)
	$(call views_fault,lef,$(DESIGN).lef,awk '/^  PIN tx_clk\[2\]$$/ {skip = 1} !skip {print} /^  END tx_clk\[2\]$$/ {skip = 0}' \
	  $$input | sed 's/^    LAYER M7 DESIGNRULEWIDTH .*/&\n      RECT 0 0 1000 1000 ;/' > $$output,views-read-abstract,\
	  'pin tx_clk\[2\] of the pin order is not in the abstract' 'leaves less than a third of the M7 tracks')
	$(call views_fault,lib,$(VIEWS_FAULT_MODEL),sed 's/related_pin : "clk_link";/related_pin : "clk_ring";/' $$input > $$output,views-read-abstract,\
	  'has no setup_rising arc of link_valid from clk_link' 'has no rising_edge arc of link_ready from clk_link')
	$(call views_fault,sdc,$(DESIGN)_func_$(VIEWS_FAULT_CORNER).sdc,sed 's/get_ports {link_data\[3\]}/get_ports {link_dat[3]}/' $$input > $$output,\
	  views-read-sdc VIEW_MODE=func CORNER=$(VIEWS_FAULT_CORNER),'link_dat\[3\]' 'port slacks differ')
	$(call views_fault,spef,$(DESIGN).spef,awk '!renamed && /^\*1 / {print "*1 no_such_net"; renamed = 1; next} {print}' $$input > $$output,\
	  views-read-sdc VIEW_MODE=func CORNER=$(VIEWS_FAULT_CORNER),'no_such_net')
	$(call views_fault,netlist,$(DESIGN)_physical.v,sed 's/^ TAPCELL_ASAP7_75t_R / TAPCELL_ASAP7_75t_X /' $$input > $$output,views-read-netlist,\
	  'TAPCELL_ASAP7_75t_X')
	$(call views_fault,gds,$(DESIGN).gds,timeout 600 klayout -zz -r flow/views_gds_fault.py \
	  -rd input=$$input -rd output=$$output -rd pin='tx_clk[2]',views-read-gds,\
	  'pin tx_clk\[2\] has no label' 'pin tx_clk\[2\] .* has no pin shape')
	@echo "views-fault: m7, planting a signal wire on a reserved M7 track in a copy of the final database"
	@rm -rf $(VIEWS_FAULTS)/m7
	@mkdir -p $(VIEWS_FAULTS)/m7
	@FAULT_INPUT=$(BUILD_DIR)/6_final.odb FAULT_OUTPUT=$(VIEWS_FAULTS)/m7/6_final.odb FAULT_LAYERS=M7 \
	  $(VIEWS_OPENROAD) checks/faults/layer_wires.tcl > $(VIEWS_FAULTS)/m7/plant.log 2>&1 \
	  || { tail -n 5 $(VIEWS_FAULTS)/m7/plant.log; echo "views-fault: FAIL, the fault was not planted"; exit 1; }
	@$(VIEWS_ENV) BUILD_DIR=$(VIEWS_FAULTS)/m7 VIEWS_DIR=$(VIEWS_FAULTS)/m7 VIEWS_WORK=$(VIEWS_FAULTS)/m7 \
	  $(VIEWS_OPENROAD) flow/views_physical.tcl > $(VIEWS_FAULTS)/m7.log 2>&1; status=$$?; \
	grep -A 2 'FAIL' $(VIEWS_FAULTS)/m7.log | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "views-fault: FAIL, the abstract was written over a wire on a reserved M7 track"; exit 1; fi; \
	grep -q 'M7 shapes within spacing of a reserved stripe' $(VIEWS_FAULTS)/m7.log \
	  || { echo "views-fault: FAIL, the abstract step failed without naming the M7 shapes"; exit 1; }
	@echo "views-fault: m7 caught, as it must be"
	@echo "views-fault: PASS, every read-back failed its damaged copy"
