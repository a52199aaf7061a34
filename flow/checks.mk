# Floorplan checks and pictures

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NETLIST ?= $(CHECKS_ROOT)/build/synth/godavari_chip.v
LAYOUT_RESULTS := $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/godavari/base
PLACED_DEF ?= $(LAYOUT_RESULTS)/3_place.def
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# A level's floorplan DEF, layout settings and bad-input log, for a speed grade's own layout
UTILIZATION_FLOORPLAN_DEF ?= $(LAYOUT_RESULTS)/2_floorplan.def
CHECK_FLOORPLAN_CONFIG ?= $(CHECKS_ROOT)/flow/config.mk
CHECK_FLOORPLAN_BAD_LOG ?= $(CHECKS_ROOT)/build/flow/flipped_macro.log
CHECK_FLOORPLAN = python3 $(CHECKS_ROOT)/scripts/check_floorplan.py \
  --config $(CHECK_FLOORPLAN_CONFIG) --die-area $(CHECKS_ROOT)/flow/die_area.mk

.PHONY: die-size utilization check-floorplan check-floorplan-bad layout-images early-signoff

die-size:
	python3 $(CHECKS_ROOT)/scripts/die_size.py $(NETLIST) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(SRAM_LEF) --write $(CHECKS_ROOT)/flow/die_area.mk

utilization:
	python3 $(CHECKS_ROOT)/scripts/utilization.py $(UTILIZATION_FLOORPLAN_DEF) $(PLACED_DEF)

check-floorplan:
	$(CHECK_FLOORPLAN) $(PLACED_DEF)

# Expect the flipped bank to be caught
check-floorplan-bad:
	@echo "check-floorplan-bad: running the check on tests/cases/flipped_macro.def, which must fail"
	@if $(CHECK_FLOORPLAN) $(CHECKS_ROOT)/tests/cases/flipped_macro.def > $(CHECK_FLOORPLAN_BAD_LOG); then \
	  cat $(CHECK_FLOORPLAN_BAD_LOG); echo "check-floorplan-bad: FAIL, the check passed a flipped bank"; exit 1; fi
	@grep "FAIL bank_2 orientation" $(CHECK_FLOORPLAN_BAD_LOG) || \
	  { echo "check-floorplan-bad: FAIL, the check missed the flipped bank"; exit 1; }
	@echo "check-floorplan-bad: PASS, the flipped bank was caught"

layout-images:
	cd $(LAYOUT_RESULTS) && for stage in 2_floorplan 3_place; do \
	  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$stage.def LAYOUT_IMAGE=$(LAYOUT_RESULTS)/$$stage.png \
	  openroad -exit -threads 4 $(CHECKS_ROOT)/flow/layout_image.tcl || exit 1; done

early-signoff:
	cd $(CHECKS_ROOT) && signoff run signoff/godavari.toml --early $(PLACED_DEF)
