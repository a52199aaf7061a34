# Release 1.1: spare budget and the metal-only ECO on the late change's routed database

ECO2_DIR := build/eco2
ECO2_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/godavari/eco2

.PHONY: spare-budget eco2-route

# Free spares of each group and the connection list of the swap hold
spare-budget:
	mkdir -p $(ECO2_DIR)
	SPARE_ODB=$(ECO_RESULTS)/6_final.odb FROZEN_DEF=$(FINAL_DEF) SPARE_RST=$(abspath $(ECO2_DIR))/spare_budget.rst \
	  SPARE_PLAN=$(abspath $(ECO2_DIR))/plan.tcl $(ROUTER) -exit -threads 2 $(LAYOUT_ROOT)/scripts/spare_budget.tcl

# Reconnect the spares on the late change's final database and route what changed
eco2-route: spare-budget
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco2_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/eco2_start.sdc
	rm -f $(ECO2_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=eco2 ECO2_PLAN=$(abspath $(ECO2_DIR))/plan.tcl RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco2.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco2 run
	@test -f $(ECO2_RESULTS)/6_1_fill.odb || { echo "eco2-route: the ECO wrote no database"; exit 1; }

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_FINAL_DIR := $(FLOW_WORK)/results/final_eco2

.PHONY: eco2-synth eco2-layout eco2-equivalence

# Synthesize the swap hold's RTL with the frozen script and constraints, for its sign-off
eco2-synth: eco2-src
	$(MAKE) synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

# Report, stream and finish the GDS of the metal-only ECO
eco2-layout: eco2-route
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds
	mkdir -p $(ECO2_FINAL_DIR)/work
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL_DIR)/godavari_chip.def
	$(PYTHON_EXE) $(LAYOUT_ROOT)/flow/finish_gds.py $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL_DIR)/godavari_chip.gds \
	  --work $(ECO2_FINAL_DIR)/work

# Prove the netlist of the metal-only ECO equal to the swap hold's RTL, with its scan chains
eco2-equivalence:
	@mkdir -p build/checks
	$(MAKE) scan-netlist CHECKS_PLACED_ODB=$(ECO2_RESULTS)/6_final.odb CHECKS_PLACED_NETLIST=$(abspath $(ECO2_DIR))/netlist/godavari_eco2.v
	$(MAKE) equivalence EQ_NETLIST=$(ECO2_DIR)/netlist/godavari_eco2.v EQ_SCAN=1 EQ_DIR=$(ECO2_DIR)/eqcheck \
	  EQ_STAGES=$(ECO2_SYNTH_DIR)/stages RTL_FILES="$(ECO2_RTL_FILES)"
