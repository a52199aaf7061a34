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
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco2_start.sdc
	rm -f $(ECO2_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=eco2 ECO2_PLAN=$(abspath $(ECO2_DIR))/plan.tcl RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco2.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco2 run
	@test -f $(ECO2_RESULTS)/6_1_fill.odb || { echo "eco2-route: the ECO wrote no database"; exit 1; }
