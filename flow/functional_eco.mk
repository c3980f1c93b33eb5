# Functional ECO of release 1.3 on release 1.2's routed layout

# The Makefile includes this file only at release 1.3's commit 2455fb0, where `make signoff` runs it.

# The new function comes from the RTL: the new synthesis is compared with the base's, and the cones that
# end at these pins are copied into the base's routed database. They are the pins whose logic the RTL
# change rewrites: the snapshot valid bit, the update toggle (update_sync's input register), the ring's
# read data bit 1 and the snapshot registers' clock gate enable. The new register comes with its cone.
ECO_ENDS := ring.snapshot_valid_reg/D ring.update_sync.d_reg/D ring_out[1]_reg/D ring.snapshot_gate.icg/ENA
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO_LIBERTY := $(foreach group,AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 \
  INVBUF_LVT_SS_nldm_220122,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

.PHONY: functional-eco

# Patch from the two netlists
# The synthesis of the base netlist uses the LVT cells alone, whose functions the patch reads.
$(BUILD_DIR)/eco_patch.stamp: $(BUILD_DIR)/synth.v $(BASE_OUTPUTS) FORCE
	$(call stamp,$@,$(BASE_DIR)/synth.v $(BASE_DIR)/6_final.def $(BUILD_DIR)/synth.v $(ECO_LIBERTY) flow/eco_patch.py,ECO_ENDS=$(ECO_ENDS))

$(BUILD_DIR)/6_0_eco_patch.tcl: $(BUILD_DIR)/eco_patch.stamp
	timeout 600 python3 flow/eco_patch.py $(BASE_DIR)/synth.v $(BUILD_DIR)/synth.v $(BASE_DIR)/6_final.def $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --ends $(foreach end,$(ECO_ENDS),'$(end)') --tcl $@ --report $(BUILD_DIR)/6_0_eco_patch.txt

# Netlist patch and placement of the new cells
$(BUILD_DIR)/eco_netlist.stamp: $(BUILD_DIR)/6_0_eco_patch.tcl FORCE
	$(call stamp,$@,$(BUILD_DIR)/6_0_eco_patch.tcl $(BASE_DIR)/6_final.odb flow/eco_netlist.tcl,$(OPENROAD_VERSION))

$(BUILD_DIR)/6_1_eco_netlist.odb: $(BUILD_DIR)/eco_netlist.stamp
	$(call eco_session,ECO_STAGE=6_1_eco_netlist ECO_BASE_DB=$(BASE_DIR)/6_final.odb ECO_PATCH=$(BUILD_DIR)/6_0_eco_patch.tcl,flow/eco_netlist.tcl,$(BUILD_DIR)/eco_netlist.log,1800)
	@grep -E '^ECO netlist' $(BUILD_DIR)/eco_netlist.log

# Routing of the changed nets alone, every other net held
# Each attempt routes the changed nets again, away from the places where the rule check after the
# earlier attempts found them in violation.
ECO_DRC_ATTEMPTS ?= 4
$(BUILD_DIR)/eco_route.stamp: $(BUILD_DIR)/6_1_eco_netlist.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/6_1_eco_netlist.odb $(BUILD_DIR)/6_1_eco_netlist.def $(BUILD_DIR)/6_1_eco_netlist_nets.txt flow/eco_route_held.tcl flow/eco_lay_wires.tcl,DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) ECO_DRC_ATTEMPTS=$(ECO_DRC_ATTEMPTS) $(OPENROAD_VERSION))

$(BUILD_DIR)/6_2_eco_route.odb: $(BUILD_DIR)/eco_route.stamp
	@rm -f $(BUILD_DIR)/6_2_eco_route_blocks.txt
	@for attempt in $$(seq 1 $(ECO_DRC_ATTEMPTS)); do \
	  echo "eco_route_held: attempt $$attempt, log in $(BUILD_DIR)/eco_route_held_$$attempt.log"; \
	  ECO_STAGE=6_2_eco_route ECO_DEF=$(BUILD_DIR)/6_1_eco_netlist.def ECO_NETS=$(BUILD_DIR)/6_1_eco_netlist_nets.txt \
	    ECO_BLOCKS=$(BUILD_DIR)/6_2_eco_route_blocks.txt QT_QPA_PLATFORM=offscreen timeout 5400 \
	    openroad -no_init -no_splash -exit -threads $(NUM_THREADS) flow/eco_route_held.tcl \
	    > $(BUILD_DIR)/eco_route_held_$$attempt.log 2>&1 || { tail -20 $(BUILD_DIR)/eco_route_held_$$attempt.log; exit 1; }; \
	  grep -E "^(Held nets|Blockages|Violations|Changed nets)" $(BUILD_DIR)/eco_route_held_$$attempt.log; \
	  ECO_STAGE=6_2_eco_route ECO_DB=$(BUILD_DIR)/6_1_eco_netlist.odb ECO_WIRES=$(BUILD_DIR)/6_2_eco_route_wires.tcl \
	    ECO_NETS=$(BUILD_DIR)/6_1_eco_netlist_nets.txt ECO_BLOCKS=$(BUILD_DIR)/6_2_eco_route_blocks.txt \
	    QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
	    flow/eco_lay_wires.tcl > $(BUILD_DIR)/eco_lay_wires_$$attempt.log 2>&1; \
	  status=$$?; \
	  grep -E "^(Changed nets laid|Rule check)" $(BUILD_DIR)/eco_lay_wires_$$attempt.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(BUILD_DIR)/eco_lay_wires_$$attempt.log; exit 1; fi; \
	done; echo "eco_route: violations left after $(ECO_DRC_ATTEMPTS) attempts"; exit 1

functional-eco: $(BUILD_DIR)/6_2_eco_route.odb

# The final layout is the ECO's
FINISH_DB ?= $(BUILD_DIR)/6_2_eco_route.odb

# Timing at the changed endpoints
# Setup at SS and hold at FF with the flow's margins, in func_1g, and hold at FF in shift, where the new
# register's scan path counts. A miss fails the target: the change list then needs repair.
.PHONY: eco-timing
eco-timing: $(BUILD_DIR)/6_final.gds
	@for run in func_1g:SS func_1g:FF shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(BUILD_DIR)/eco_timing_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner ECO_ENDPOINTS=$(BUILD_DIR)/6_1_eco_netlist_endpoints.txt \
	    QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
	    flow/eco_endpoint_timing.tcl > $$log 2>&1 || { grep -E '^(  |ECO|Error)' $$log; echo "eco-timing: FAILED"; exit 1; }; \
	  grep -E '^ECO endpoints' $$log; \
	done; echo "eco-timing: PASS"
