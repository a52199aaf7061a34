# Layout flow on the router

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(strip $(FLOW_HOME)),)
  $(error FLOW_HOME is not set: point it at the OpenROAD flow scripts)
endif

ROUTER := /usr/local/bin/laypnr
SYNTHESIS := gatesyn
NETLIST ?= $(or $(SYNTH_NETLIST),$(LAYOUT_ROOT)/build/synth/godavari_chip.v)
SDC ?= $(LAYOUT_ROOT)/sdc/func.sdc
FLOW_WORK := $(LAYOUT_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/godavari/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/godavari/base

# Hand the netlist and SDC to the flow as its synthesis results, so that make never reruns synthesis.
# The SDC copy in the results folder finds its shared file through GODAVARI_SDC_DIR.
# A speed grade names its own constraint folder and layout settings. The flow's
# makefile builds some stages' files in one recipe, so it runs one job at a time
# even where two layouts are built side by side.
FLOW_SDC_DIR ?= $(LAYOUT_ROOT)/sdc
FLOW_CONFIG ?= $(LAYOUT_ROOT)/flow/config.mk
ORFS = GODAVARI_SDC_DIR=$(FLOW_SDC_DIR) $(MAKE) -j1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  PLATFORM_HOME=$(FLOW_HOME)/platforms \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(ROUTER) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  SDC_FILE=$(abspath $(SDC)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-import floorplan place flow-def flow-stub clean-flow

# Import a new netlist or SDC and drop every stage built from the old ones
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $< $@

flow-import: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: flow-import
	$(ORFS) floorplan

place: flow-import
	$(ORFS) place

# Write the floorplan and placement as DEF for the open tools
flow-def:
	cd $(FLOW_RESULTS) && for stage in 2_floorplan 3_place; do \
	  LAYOUT_STAGE=$$stage $(ROUTER) -exit -threads 4 $(LAYOUT_ROOT)/flow/write_def.tcl || exit 1; done

# Synthesize the throwaway core stub
STUB := $(LAYOUT_ROOT)/build/flow_stub
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
flow-stub:
	cd $(STUB) && $(SYNTHESIS) --top godavari_chip \
	  --lib $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PLATFORM_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  --lib $(SRAM_LIB) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --same-polarity --threads 4 --dont-use 'sg13g2_IOPad*' --sdc stub.sdc \
	  -o godavari_chip.v $(LAYOUT_ROOT)/rtl/godavari_chip.sv $(LAYOUT_ROOT)/rtl/test_mux.sv godavari_core_stub.sv

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports

# Worst path of each class of the setup budget on a stage's database, at the slow corner
PATH_STAGE ?= 3_place
PATH_TREE_BUILT = $(if $(filter 3_% 2_%,$(PATH_STAGE)),0,1)
# The routed stage reads the flow's own extraction
PATH_SPEF = $(if $(filter 6_final,$(PATH_STAGE)),$(FLOW_RESULTS)/6_final.spef)
.PHONY: path-classes
path-classes:
	@mkdir -p $(FLOW_WORK)/timing
	@LAYOUT_ODB=$(FLOW_RESULTS)/$(PATH_STAGE).odb LAYOUT_SDC=$(FLOW_SDC_DIR)/func.sdc GODAVARI_SDC_DIR=$(FLOW_SDC_DIR) \
	  CLOCK_TREE_BUILT=$(PATH_TREE_BUILT) $(if $(PATH_SPEF),LAYOUT_SPEF=$(PATH_SPEF)) PATH_REPORT=$(FLOW_WORK)/timing/$(PATH_STAGE).rpt \
	  $(ROUTER) -exit -threads 4 $(LAYOUT_ROOT)/flow/path_classes.tcl > $(FLOW_WORK)/timing/$(PATH_STAGE).log 2>&1 || \
	  { tail -20 $(FLOW_WORK)/timing/$(PATH_STAGE).log; exit 1; }
	@sed -n '/^class /,$$p' $(FLOW_WORK)/timing/$(PATH_STAGE).log | grep -v '^\['
	@echo "path-classes: paths in $(FLOW_WORK)/timing/$(PATH_STAGE).rpt"


# Clock tree and power of a stage's database, with a workload's activity from a
# sign-off folder: make lp-clock-power CLOCK_STAGE=4_cts CLOCK_ACTIVITY=FOLDER/activity/activity.tcl
# The router writes the stage as DEF, and OpenROAD's timer, which takes pin
# activities where the router's does not, gives the power.
CLOCK_STAGE ?= 4_cts
CLOCK_ACTIVITY ?=
CLOCK_OUT = $(FLOW_WORK)/clock_power/$(CLOCK_STAGE)
CLOCK_SPEF = $(if $(filter 6_final,$(CLOCK_STAGE)),$(FLOW_RESULTS)/6_final.spef)
.PHONY: clock-power
clock-power:
	@test -n "$(CLOCK_ACTIVITY)" && test -f "$(CLOCK_ACTIVITY)" || \
	  { echo "clock-power: FAIL, CLOCK_ACTIVITY names no activity file"; exit 1; }
	mkdir -p $(CLOCK_OUT)
	cd $(FLOW_RESULTS) && LAYOUT_STAGE=$(CLOCK_STAGE) $(ROUTER) -exit -threads 4 $(LAYOUT_ROOT)/flow/write_def.tcl
	GODAVARI_SDC_DIR=$(FLOW_SDC_DIR) CLOCK_POWER_DEF=$(FLOW_RESULTS)/$(CLOCK_STAGE).def CLOCK_POWER_SPEF=$(CLOCK_SPEF) \
	  CLOCK_POWER_ACTIVITY=$(abspath $(CLOCK_ACTIVITY)) CLOCK_POWER_OUT=$(CLOCK_OUT) \
	  openroad -exit -threads 4 $(LAYOUT_ROOT)/flow/clock_power.tcl > $(CLOCK_OUT).log 2>&1
	python3 $(LAYOUT_ROOT)/scripts/power_breakdown.py $(CLOCK_OUT) > $(CLOCK_OUT).rst
	@echo "clock-power: $(CLOCK_STAGE) in $(CLOCK_OUT).rst"; sed -n '/^Clock tree/,/^Register/p' $(CLOCK_OUT).rst
