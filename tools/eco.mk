# Late change: synthesis of the changed RTL and the ECO on the frozen routed database

ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/godavari/eco
ECO_FINAL_DIR := $(FLOW_WORK)/results/final_eco

.PHONY: eco-synth eco-layout

# Synthesize the changed RTL with the frozen script and constraints
eco-synth: eco-src
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-route

# Patch the frozen routed database, route what changed, fill, and stream the GDS
eco-layout: eco-route
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)/work
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/godavari_chip.def
	$(PYTHON_EXE) $(LAYOUT_ROOT)/flow/finish_gds.py $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/godavari_chip.gds \
	  --work $(ECO_FINAL_DIR)/work

eco-route: eco-plan
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=eco ECO_EDITS=$(abspath $(ECO_EDITS)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-route: the ECO wrote no database"; exit 1; }
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco.odb
	$(ORFS) FLOW_VARIANT=eco $(ROUTED_REPAIR_RUN) ROUTED_SETUP_MARGIN="$(ECO_ROUTED_SETUP_MARGIN)" ROUTED_ECO_DERATE=$(ECO_ROUTED_DERATE) \
	  ROUTED_REPAIR_IN=6_1_eco.odb ROUTED_REPAIR_SDC=eco_start.sdc ROUTED_REPAIR_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ROUTED_REPAIR_FROZEN_DEF=$(FINAL_DEF) RUN_LOG_NAME_STEM=6_0_routed_repair run
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-route: the routed repair wrote no database"; exit 1; }

# Prove the netlist of the ECO layout equal to the changed RTL, with its scan chains
.PHONY: eco-equivalence
eco-equivalence:
	@mkdir -p build/checks
	$(MAKE) scan-netlist CHECKS_PLACED_ODB=$(ECO_RESULTS)/6_final.odb CHECKS_PLACED_NETLIST=$(abspath $(ECO_DIR))/netlist/godavari_eco.v
	$(MAKE) equivalence EQ_NETLIST=$(ECO_DIR)/netlist/godavari_eco.v EQ_SCAN=1 EQ_DIR=$(ECO_DIR)/eqcheck \
	  EQ_STAGES=$(ECO_SYNTH_DIR)/stages RTL_FILES="$(ECO_RTL_FILES)"
