# Swap hold: the late change and the swap hold as one functional ECO on the frozen routed database
# The metal-only ECO of releases 1.1 to 1.2.1 (scripts/spare_budget.tcl,
# flow/eco2.tcl) names nets of that database and runs at its own commit.

ECO2_DIR := build/eco2
ECO2_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/godavari/eco2

.PHONY: eco2-route

# Patch the frozen routed database with the cone comparison's edits and route what changed
eco2-route: eco2-plan
	mkdir -p $(ECO2_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco_start.sdc
	rm -f $(ECO2_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=eco2 ECO_EDITS=$(abspath $(ECO2_EDITS)) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	@test -f $(ECO2_RESULTS)/6_1_fill.odb || { echo "eco2-route: the ECO wrote no database"; exit 1; }
	mv $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_eco.odb
	$(ORFS) FLOW_VARIANT=eco2 $(ROUTED_REPAIR_RUN) ROUTED_SETUP_MARGIN="$(ECO2_ROUTED_SETUP_MARGIN)" ROUTED_ECO_DERATE=$(ECO_ROUTED_DERATE) \
	  ROUTED_REPAIR_IN=6_1_eco.odb ROUTED_REPAIR_SDC=eco_start.sdc ROUTED_REPAIR_OUT=$(ECO2_RESULTS)/6_1_fill.odb \
	  ROUTED_REPAIR_FROZEN_DEF=$(FINAL_DEF) RUN_LOG_NAME_STEM=6_0_routed_repair run
	@test -f $(ECO2_RESULTS)/6_1_fill.odb || { echo "eco2-route: the routed repair wrote no database"; exit 1; }

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_FINAL_DIR := $(FLOW_WORK)/results/final_eco2

.PHONY: eco2-synth eco2-layout eco2-equivalence

# Synthesize the swap hold's RTL with the frozen script and constraints, for its sign-off
eco2-synth: eco2-src
	$(MAKE) synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

# Report, stream and finish the GDS of the ECO
eco2-layout: eco2-route
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds
	mkdir -p $(ECO2_FINAL_DIR)/work
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL_DIR)/godavari_chip.def
	$(PYTHON_EXE) $(LAYOUT_ROOT)/flow/finish_gds.py $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL_DIR)/godavari_chip.gds \
	  --work $(ECO2_FINAL_DIR)/work

# Prove the netlist of the ECO layout equal to the swap hold's RTL, with its scan chains
eco2-equivalence:
	@mkdir -p build/checks
	$(MAKE) scan-netlist CHECKS_PLACED_ODB=$(ECO2_RESULTS)/6_final.odb CHECKS_PLACED_NETLIST=$(abspath $(ECO2_DIR))/netlist/godavari_eco2.v
	$(MAKE) equivalence EQ_NETLIST=$(ECO2_DIR)/netlist/godavari_eco2.v EQ_SCAN=1 EQ_DIR=$(ECO2_DIR)/eqcheck \
	  EQ_STAGES=$(ECO2_SYNTH_DIR)/stages RTL_FILES="$(ECO2_RTL_FILES)"
