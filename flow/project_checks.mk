# Project checks beside the sign-off

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_CASES := $(PROJECT_ROOT)/tests/cases
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The level under check: its core clock period, sources, layout and output folder.
# The defaults are the frozen chip's; project-checks-125 gives the 125 MHz grade's.
CHECKS_OUT ?= $(PROJECT_ROOT)/build/checks
CHECKS_PERIOD_NS ?= 8.5106
CHECKS_DESIGN ?= $(PROJECT_ROOT)/design.json
CHECKS_RTL_DIR ?= $(PROJECT_ROOT)/rtl
CHECKS_RESULTS ?= $(PROJECT_ROOT)/build/flow/results/ihp-sg13g2/godavari/base
CHECKS_FLOW_CONFIG ?= $(PROJECT_ROOT)/flow/config.mk
CHECKS_IDLE_LIMIT ?= 16

# Inputs, each replaceable on the command line
CHECKS_FLOORPLAN_DEF ?= $(CHECKS_RESULTS)/2_floorplan.def
CHECKS_PLACED_DEF ?= $(CHECKS_RESULTS)/3_place.def
CHECKS_PLACED_ODB ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
CHECKS_SDC ?= $(PROJECT_ROOT)/sdc/func.sdc
CHECKS_NETLIST ?= $(PROJECT_ROOT)/build/synth/godavari_chip.v
CHECKS_SPEF ?=
CHECKS_ROUTED_DEF ?= $(PROJECT_ROOT)/build/flow/results/final/godavari_chip.def
CHECKS_IR_DIR ?= $(PROJECT_ROOT)/build/signoff/godavari/ir
CHECKS_PLACED_NETLIST ?= $(CHECKS_OUT)/scan/godavari_placed.v

CHECKS_LEFS = $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECKS_PLATFORM)/lef/sg13g2_io.lef $(CHECKS_PLATFORM)/lef/bondpad_70x70.lef \
  $(CHECKS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
CHECKS_TYPICAL_LIBS = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CHECKS_CELL_MODELS = $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECKS_RTL = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))')
CHECKS_BENCH = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["bench"]["files"]))')
CHECKS_BENCH_INC = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["bench"]["inc"]))')

# Fail a check whose input is missing, rather than let it pass or skip
# $(1) check, $(2) files or folders
CHECKS_NEED = $(if $(strip $(2)),$(CHECKS_NEED_EACH),$(CHECKS_NEED_NONE))
CHECKS_NEED_EACH = for input in $(2); do [ -e "$$input" ] || { echo "$(1): FAIL, missing input $$input"; exit 1; }; done
CHECKS_NEED_NONE = echo "$(1): FAIL, no input given"; exit 1

# Time a step and keep its exit status
CHECKS_TIMED = start=$$(date +%s); $(1); status=$$?; \
  echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Run a check that must fail, and look for the miss it must name
CHECKS_EXPECT_FAIL = if $(1) > $(2) 2>&1; then cat $(2); echo "$(3): FAIL, the check passed a bad input"; exit 1; fi; \
  grep -E -- '$(4)' $(2) || { tail -20 $(2); echo "$(3): FAIL, the check missed the fault"; exit 1; }; \
  echo "$(3): the check failed and named the fault"

CHECK_PLACED = PLACED_DEF=$(1) CHECK_SDC=$(2) openroad -no_init -exit -threads 4 $(PROJECT_ROOT)/flow/check_placed.tcl
SCAN_SHIFT = python3 $(PROJECT_ROOT)/scripts/scan_shift.py --chains $(CHECKS_CHAINS) \
  --liberty $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --sram-liberty $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib --threads 4
CURRENT_DENSITY = openroad -python -exit $(PROJECT_ROOT)/scripts/current_density.py \
  --tech-lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(addprefix --lef ,$(CHECKS_LEFS))
IDLE_POWER = python3 $(PROJECT_ROOT)/scripts/idle_power.py --netlist $(CHECKS_NETLIST) --simulate '$(CHECKS_GATE_SIM)' \
  --liberty $(CHECKS_TYPICAL_LIBS) --sdc $(CHECKS_SDC) $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) \
  --period-ns $(CHECKS_PERIOD_NS) --limit $(CHECKS_IDLE_LIMIT)

.PHONY: project-checks pad-list pad-list-check pad-list-check-bad idle-power-routed top-layer top-layer-bad check-placed check-placed-bad scan-shift scan-shift-bad four-state four-state-bad \
  idle-power idle-power-routed idle-power-bad current-density current-density-fixture current-density-bad \
  swap-visibility swap-visibility-bad trunk-reset trunk-reset-bad strict-antenna strict-antenna-bad fill-rules fill-rules-bad base-layers base-layers-bad def-sums def-sums-bad \
  placed-utilization placed-floorplan placed-floorplan-bad project-checks-125 fill-rules-125 strict-antenna-125 \
  project-checks-lp lp-check

# Placed design: constraints, macros and supplies
check-placed:
	@mkdir -p $(CHECKS_OUT)
	@echo "check-placed: $(CHECKS_PLACED_DEF) with $(CHECKS_SDC)"
	@start=$$(date +%s); $(call CHECK_PLACED,$(CHECKS_PLACED_DEF),$(CHECKS_SDC)) > $(CHECKS_OUT)/check_placed.log 2>&1; status=$$?; \
	  grep '^check_placed:' $(CHECKS_OUT)/check_placed.log || tail -20 $(CHECKS_OUT)/check_placed.log; \
	  echo "check-placed: exit $$status after $$(( $$(date +%s) - start )) s, log in $(CHECKS_OUT)/check_placed.log"; exit $$status

# Expect an unmatched constraint, an unconstrained output, overlapping banks and an open supply
check-placed-bad:
	@mkdir -p $(CHECKS_OUT)/check_placed_bad
	@echo "check-placed-bad: the placed layout with tests/cases/placed_bad.py and tests/cases/placed_bad.sdc, which must fail"
	@python3 $(CHECKS_CASES)/placed_bad.py $(CHECKS_PLACED_DEF) $(CHECKS_OUT)/check_placed_bad/placed_bad.def
	@$(call CHECKS_EXPECT_FAIL,$(call CHECK_PLACED,$(CHECKS_OUT)/check_placed_bad/placed_bad.def,$(CHECKS_CASES)/placed_bad.sdc),$(CHECKS_OUT)/check_placed_bad/check.log,check-placed-bad,constraint read: .*trunk_rxd_spare)
	@grep -E 'FAIL unconstrained endpoints?: branch0_txd\[0\]' $(CHECKS_OUT)/check_placed_bad/check.log || \
	  { echo "check-placed-bad: FAIL, the unconstrained output was missed"; exit 1; }
	@grep -E 'u_bank_port_[01]\.u_sram\.u_macro overlaps .*u_bank_port_[01]\.u_sram\.u_macro' $(CHECKS_OUT)/check_placed_bad/check.log || \
	  { echo "check-placed-bad: FAIL, the overlapping banks were missed"; exit 1; }
	@grep -E 'u_sram\.u_macro/VDDARRAY! is not connected' $(CHECKS_OUT)/check_placed_bad/check.log | head -3 | grep . || \
	  { echo "check-placed-bad: FAIL, the open supply was missed"; exit 1; }
	@echo "check-placed-bad: PASS, all four faults named"

# Scan shift through the placed netlist
scan-shift: scan-netlist
	@$(call CHECKS_NEED,scan-shift,$(CHECKS_CHAINS))
	@$(call CHECKS_TIMED,$(SCAN_SHIFT) --netlist $(CHECKS_PLACED_NETLIST) --out $(CHECKS_OUT)/scan,scan-shift)

# Expect a chain cut in the middle to be named
scan-shift-bad: scan-netlist
	@$(call CHECKS_NEED,scan-shift-bad,$(CHECKS_CHAINS))
	@mkdir -p $(CHECKS_OUT)/scan_cut
	@echo "scan-shift-bad: chain 2 cut by tests/cases/cut_scan_chain.py, which must fail"
	@python3 $(CHECKS_CASES)/cut_scan_chain.py $(CHECKS_PLACED_NETLIST) $(CHECKS_CHAINS) $(CHECKS_OUT)/scan_cut/godavari_cut.v 2
	@$(call CHECKS_EXPECT_FAIL,$(SCAN_SHIFT) --netlist $(CHECKS_OUT)/scan_cut/godavari_cut.v --out $(CHECKS_OUT)/scan_cut,$(CHECKS_OUT)/scan_cut/check.log,scan-shift-bad,broken chains: 2$$)

# Supply current density against the technology LEF, from the sign-off's grid analysis
current-density:
	@echo "current-density: $(CHECKS_IR_DIR) on $(CHECKS_ROUTED_DEF)"
	@ls $(CHECKS_IR_DIR)/VDD.current.csv $(CHECKS_IR_DIR)/VSS.current.csv > /dev/null || \
	  { echo "current-density: FAIL, no grid analysis in $(CHECKS_IR_DIR): run the sign-off's ir check first"; exit 1; }
	@$(call CHECKS_TIMED,$(CURRENT_DENSITY) --def $(CHECKS_ROUTED_DEF) --csv $(CHECKS_IR_DIR)/*.current.csv,current-density)

# Expect the small fixture grid to pass
current-density-fixture:
	@$(call CHECKS_TIMED,$(CURRENT_DENSITY) --def $(PROJECT_ROOT)/tests/fixtures/current_density/grid.def \
	  --csv $(PROJECT_ROOT)/tests/fixtures/current_density/VDD.current.csv,current-density-fixture)

# Expect a rail and a via over their limits to be named
current-density-bad:
	@mkdir -p $(CHECKS_OUT)/current_density_bad
	@echo "current-density-bad: the fixture grid with tests/cases/current_density_excess, which must fail"
	@$(call CHECKS_EXPECT_FAIL,$(CURRENT_DENSITY) --def $(PROJECT_ROOT)/tests/fixtures/current_density/grid.def \
	  --csv $(CHECKS_CASES)/current_density_excess/VDD.current.csv,$(CHECKS_OUT)/current_density_bad/check.log,current-density-bad,FAIL VDD (Metal1 0.44 um wide|Via1 array of 4 cuts))

# Idle power share on the synthesized netlist, from the workload run at the level's period
idle-power:
	@$(call CHECKS_NEED,idle-power,$(CHECKS_DESIGN) $(CHECKS_NETLIST) $(CHECKS_SDC))
	@echo "idle-power: $(CHECKS_NETLIST) at $(CHECKS_PERIOD_NS) ns, at most $(CHECKS_IDLE_LIMIT)%"
	@$(call CHECKS_TIMED,$(IDLE_POWER) --files $(CHECKS_CELL_MODELS) $(addprefix $(PROJECT_ROOT)/,$(CHECKS_BENCH)) \
	  --incdir $(addprefix $(PROJECT_ROOT)/,$(CHECKS_BENCH_INC)) --top godavari_tb \
	  --plusargs '+test=workload' --out $(CHECKS_OUT)/idle_power,idle-power)

# Idle power share on the routed netlist, with the sign-off's extracted parasitics
CHECKS_SIGNOFF_DIR ?= $(PROJECT_ROOT)/build/signoff/godavari
idle-power-routed:
	@$(call CHECKS_NEED,idle-power-routed,$(CHECKS_SIGNOFF_DIR)/layout/final.v $(CHECKS_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef)
	@mkdir -p $(CHECKS_OUT)/idle_power_routed
	@python3 $(PROJECT_ROOT)/scripts/logic_netlist.py $(CHECKS_SIGNOFF_DIR)/layout/final.v $(CHECKS_OUT)/idle_power_routed/final_logic.v
	@$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/project_checks.mk idle-power \
	  CHECKS_NETLIST=$(CHECKS_OUT)/idle_power_routed/final_logic.v CHECKS_SPEF=$(CHECKS_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
	  CHECKS_OUT=$(CHECKS_OUT)/idle_power_routed

# Expect a stand-in workload whose idle window is as busy as its full load to fail
idle-power-bad:
	@$(call CHECKS_NEED,idle-power-bad,$(CHECKS_NETLIST) $(CHECKS_SDC))
	@mkdir -p $(CHECKS_OUT)/idle_power_bad
	@echo "idle-power-bad: the stand-in workload on $(CHECKS_NETLIST) at $(CHECKS_PERIOD_NS) ns with $$(cat $(CHECKS_CASES)/idle_power_busy_idle.plusargs), which must fail"
	@$(call CHECKS_EXPECT_FAIL,$(IDLE_POWER) --files $(CHECKS_CELL_MODELS) $(PROJECT_ROOT)/tests/idle_power_standin_tb.sv --top idle_power_standin_tb \
	  --plusargs "$$(cat $(CHECKS_CASES)/idle_power_busy_idle.plusargs)" --out $(CHECKS_OUT)/idle_power_bad,$(CHECKS_OUT)/idle_power_bad/check.log,idle-power-bad,standard-cell power in idle is .* over $(CHECKS_IDLE_LIMIT)%)

# Signal wires below TopMetal2, where the sign-off also counts the bond pads' port shapes
TOP_LAYER_DEFS ?= $(CHECKS_ROUTED_DEF) $(PROJECT_ROOT)/build/flow/results/final_eco/godavari_chip.def \
  $(PROJECT_ROOT)/build/flow/results/final_eco2/godavari_chip.def
top-layer:
	@$(call CHECKS_NEED,top-layer,$(TOP_LAYER_DEFS))
	@for def in $(TOP_LAYER_DEFS); do python3 $(PROJECT_ROOT)/scripts/check_top_layer.py $$def || exit 1; done

# Expect a net routed on TopMetal2 to be named
top-layer-bad:
	@mkdir -p $(CHECKS_OUT)/top_layer_bad
	@echo "top-layer-bad: tests/cases/top_layer_bad.def, which must fail"
	@$(call CHECKS_EXPECT_FAIL,python3 $(PROJECT_ROOT)/scripts/check_top_layer.py $(CHECKS_CASES)/top_layer_bad.def,$(CHECKS_OUT)/top_layer_bad/check.log,top-layer-bad,FAIL data_out has 1 wire segments)

# Antenna rules with the kit's deck made strict, on the final GDS
# About an hour on this die, so neither CI nor project-checks runs it.
STRICT_ANTENNA_GDS ?= $(PROJECT_ROOT)/build/flow/results/final/godavari_chip.gds
STRICT_ANTENNA_OUT ?= $(CHECKS_OUT)/strict_antenna
strict-antenna:
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/strict_antenna.py --gds $(STRICT_ANTENNA_GDS) --top godavari_chip \
	  --out $(STRICT_ANTENNA_OUT)

# Expect a gate under a large Metal1 plate to fail
strict-antenna-bad:
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/strict_antenna.py --bad --out $(CHECKS_OUT)/strict_antenna_bad

# The kit's fill and density rules alone, on a final GDS: a quick loop while the fill
# is built (about 35 minutes at 4 threads, most of it the density deck), not a sign-off,
# which runs the kit's complete deck. Neither CI nor project-checks runs it.
FILL_RULES_GDS ?= $(PROJECT_ROOT)/build/flow/results/final/godavari_chip.gds
FILL_RULES_OUT ?= $(CHECKS_OUT)/fill_rules
fill-rules:
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/fill_rules.py --gds $(FILL_RULES_GDS) --top godavari_chip \
	  --out $(FILL_RULES_OUT) --threads 4

# Expect Metal2 fill with a neck, a narrow space, a piece near a line and one off the grid to fail
fill-rules-bad:
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/fill_rules.py --bad --out $(CHECKS_OUT)/fill_rules_bad

# Base layers of two GDS files, which a metal-only ECO must keep
# Not in project-checks, since the swap hold adds cells. It served the swap
# hold's metal-only ECO of releases 1.1 to 1.2.1.
BASE_LAYERS_BEFORE ?= $(PROJECT_ROOT)/build/flow/results/final_eco/godavari_chip.gds
BASE_LAYERS_AFTER ?= $(PROJECT_ROOT)/build/flow/results/final_eco2/godavari_chip.gds
base-layers:
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/compare_base_layers.py $(BASE_LAYERS_BEFORE) $(BASE_LAYERS_AFTER) --threads 2

# Expect one Activ fill square moved in a copy to fail
base-layers-bad:
	@mkdir -p $(CHECKS_OUT)/base_layers_bad
	@$(call CHECKS_EXPECT_FAIL,$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/compare_base_layers.py $(BASE_LAYERS_BEFORE) $(BASE_LAYERS_BEFORE) \
	  --bad --threads 2,$(CHECKS_OUT)/base_layers_bad/check.log,base-layers-bad,FAIL, 1 of [0-9]+ base layers differ)

# Final DEF files of the three released levels against their committed sums
# (runs/released_def_sums.txt), so that no later change moves a released layout
DEF_SUMS ?= $(PROJECT_ROOT)/runs/released_def_sums.txt
DEF_SUMS_ROOT ?= $(PROJECT_ROOT)
def-sums:
	@python3 $(PROJECT_ROOT)/scripts/def_sums.py $(DEF_SUMS) --root $(DEF_SUMS_ROOT)

# Expect a copy of the released DEFs with one changed line in the late change's to fail
def-sums-bad:
	@rm -rf $(CHECKS_OUT)/def_sums_bad && mkdir -p $(CHECKS_OUT)/def_sums_bad
	@echo "def-sums-bad: the released DEFs with tests/cases/def_sums_bad.py moving one component of godavari_eco, which must fail"
	@python3 $(CHECKS_CASES)/def_sums_bad.py $(DEF_SUMS) $(DEF_SUMS_ROOT) $(CHECKS_OUT)/def_sums_bad/root godavari_eco
	@$(call CHECKS_EXPECT_FAIL,python3 $(PROJECT_ROOT)/scripts/def_sums.py $(DEF_SUMS) --root $(CHECKS_OUT)/def_sums_bad/root,$(CHECKS_OUT)/def_sums_bad/check.log,def-sums-bad,FAIL godavari_eco: .* sum [0-9a-f]+. committed)

# Pad list from the pad table
# Without PAD_LIST_DEF the positions are worked out as the pad script places the
# pads. With a floorplan or later DEF they are read from that layout, where every
# pad must lie on the side and in the order that the table gives.
PAD_LIST_DEF ?=
PAD_LIST_DOC ?= $(PROJECT_ROOT)/doc/pad_list.rst
PAD_LIST = python3 $(PROJECT_ROOT)/scripts/pad_list.py \
  --lef $(CHECKS_PLATFORM)/lef/sg13g2_io.lef --lef $(CHECKS_PLATFORM)/lef/bondpad_70x70.lef \
  $(if $(PAD_LIST_DEF),--def $(PAD_LIST_DEF))

pad-list:
	@$(PAD_LIST) --out $(PROJECT_ROOT)/doc/pad_list.rst

# Regenerate the pad list into build and compare it with the committed one
pad-list-check:
	@mkdir -p $(CHECKS_OUT)/pad_list
	@$(PAD_LIST) --out $(CHECKS_OUT)/pad_list/pad_list.rst
	@if diff -u $(PAD_LIST_DOC) $(CHECKS_OUT)/pad_list/pad_list.rst > $(CHECKS_OUT)/pad_list/diff.txt; then \
	  echo "pad-list-check: PASS, $(PAD_LIST_DOC) matches its sources"; \
	else head -40 $(CHECKS_OUT)/pad_list/diff.txt; \
	  echo "pad-list-check: FAIL, $(PAD_LIST_DOC) differs from its sources, so run make pad-list"; exit 1; fi

# Expect a hand-edited drive in the pad list to be caught
pad-list-check-bad:
	@mkdir -p $(CHECKS_OUT)/pad_list_bad
	@echo "pad-list-check-bad: the pad list with the drive of mdc edited to 30 mA, which must fail"
	@sed '/^north  13    mdc /s/16 mA/30 mA/' $(PROJECT_ROOT)/doc/pad_list.rst > $(CHECKS_OUT)/pad_list_bad/pad_list.rst
	@grep -q '^north  13    mdc .*30 mA' $(CHECKS_OUT)/pad_list_bad/pad_list.rst || \
	  { echo "pad-list-check-bad: FAIL, the edit no longer applies to the pad list"; exit 1; }
	@$(call CHECKS_EXPECT_FAIL,$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/project_checks.mk pad-list-check \
	  PAD_LIST_DOC=$(CHECKS_OUT)/pad_list_bad/pad_list.rst CHECKS_OUT=$(CHECKS_OUT)/pad_list_bad,$(CHECKS_OUT)/pad_list_bad/check.log,pad-list-check-bad,^-north +13 +mdc .*30 mA)

# Utilization and floorplan of the level's placed layout, through the floorplan checks
# with the level's layout settings
CHECKS_FLOORPLAN = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/checks.mk PLACED_DEF=$(CHECKS_PLACED_DEF) \
  UTILIZATION_FLOORPLAN_DEF=$(CHECKS_FLOORPLAN_DEF) CHECK_FLOORPLAN_CONFIG=$(CHECKS_FLOW_CONFIG) \
  CHECK_FLOORPLAN_BAD_LOG=$(CHECKS_OUT)/check_floorplan_bad/check.log

placed-utilization:
	@$(call CHECKS_NEED,placed-utilization,$(CHECKS_FLOORPLAN_DEF) $(CHECKS_PLACED_DEF))
	@$(CHECKS_FLOORPLAN) utilization

placed-floorplan:
	@$(call CHECKS_NEED,placed-floorplan,$(CHECKS_PLACED_DEF) $(CHECKS_FLOW_CONFIG))
	@$(CHECKS_FLOORPLAN) check-floorplan

# Expect the flipped bank of tests/cases/flipped_macro.def to be caught with the level's settings
placed-floorplan-bad:
	@$(call CHECKS_NEED,placed-floorplan-bad,$(CHECKS_FLOW_CONFIG))
	@mkdir -p $(CHECKS_OUT)/check_floorplan_bad
	@$(CHECKS_FLOORPLAN) check-floorplan-bad

# Trunk buffers across reset_n and the BIST hold in mid-traffic, on the chip RTL
trunk-reset:
	@$(call CHECKS_NEED,trunk-reset,$(CHECKS_DESIGN) $(CHECKS_RTL_FILES))
	@$(call CHECKS_FILE_LIST,$(CHECKS_OUT)/trunk_reset/files.f,$(CHECKS_RTL_DIR),$(CHECKS_RTL),$(PROJECT_ROOT)/tests/trunk_reset_tb.sv)
	@echo "trunk-reset: chip RTL in $(CHECKS_RTL_DIR), line-rate frame pairs after each reset in mid-traffic, core_clk $(CHECKS_PERIOD_NS) ns"
	@$(call CHECKS_BENCH_RUN,$(CHECKS_OUT)/trunk_reset/files.f,trunk_reset_tb,$(CHECKS_OUT)/trunk_reset/run.log,trunk_reset: PASS,+period_ns=$(CHECKS_PERIOD_NS))

# Expect a buffer owner that keeps its state through reset_n to be caught
trunk-reset-bad:
	@$(call CHECKS_NEED,trunk-reset-bad,$(CHECKS_DESIGN) $(CHECKS_RTL_FILES))
	@rm -rf $(CHECKS_OUT)/trunk_reset_bad && mkdir -p $(CHECKS_OUT)/trunk_reset_bad
	@cp -r $(CHECKS_RTL_DIR) $(CHECKS_OUT)/trunk_reset_bad/rtl
	@echo "trunk-reset-bad: the RTL in $(CHECKS_RTL_DIR) with tests/cases/trunk_owner_no_reset.patch, which must fail"
	@patch -s -d $(CHECKS_OUT)/trunk_reset_bad -p1 < $(CHECKS_CASES)/trunk_owner_no_reset.patch || \
	  { echo "trunk-reset-bad: FAIL, the patch no longer applies to the RTL"; exit 1; }
	@$(call CHECKS_FILE_LIST,$(CHECKS_OUT)/trunk_reset_bad/files.f,$(CHECKS_OUT)/trunk_reset_bad/rtl,$(CHECKS_RTL),$(PROJECT_ROOT)/tests/trunk_reset_tb.sv)
	@if $(call CHECKS_BENCH_RUN,$(CHECKS_OUT)/trunk_reset_bad/files.f,trunk_reset_tb,$(CHECKS_OUT)/trunk_reset_bad/run.log,trunk_reset: PASS,+period_ns=$(CHECKS_PERIOD_NS)); then \
	  echo "trunk-reset-bad: FAIL, the bench passed the owner without its reset"; exit 1; fi
	@grep -q 'trunk_reset: FAIL after reset_n during reception: [01] of 2 line-rate frames returned' $(CHECKS_OUT)/trunk_reset_bad/run.log || \
	  { echo "trunk-reset-bad: FAIL, the bench missed the buffer left taken by the reset"; exit 1; }
	@echo "trunk-reset-bad: PASS, the buffer left taken by the reset was caught"

# Every project check and every bad input, with a closing count
CHECKS_ALL ?= pad-list-check pad-list-check-bad check-placed check-placed-bad scan-shift scan-shift-bad four-state four-state-netlist four-state-bad \
  idle-power idle-power-routed idle-power-bad current-density current-density-fixture current-density-bad \
  swap-visibility swap-visibility-bad trunk-reset trunk-reset-bad top-layer top-layer-bad fill-rules-bad def-sums def-sums-bad
project-checks:
	@passed=0; failed=0; \
	for step in $(CHECKS_ALL); do \
	  echo "project-checks: step $$step"; \
	  if $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/project_checks.mk $$step; then \
	    passed=$$((passed+1)); echo "project-checks: $$step passed"; \
	  else failed=$$((failed+1)); echo "project-checks: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# 125 MHz grade (level godavari_125): the project checks at its core period of
# 8.0 ns on its own sources, synthesis and layout, with outputs in its own folder.
# Its sources come from make g125-src, its netlist from make g125-synth, its layout
# from the g125 layout targets and its sign-off folder from make signoff-125.
CHECKS_125 := $(PROJECT_ROOT)/build/godavari_125
CHECKS_125_RESULTS := $(CHECKS_125)/flow/results/ihp-sg13g2/godavari/base
CHECKS_125_FINAL := $(CHECKS_125)/flow/results/final
CHECKS_125_SIGNOFF := $(PROJECT_ROOT)/build/signoff/godavari_125
CHECKS_125_VARS = CHECKS_OUT=$(CHECKS_125)/checks CHECKS_PERIOD_NS=8.0 CHECKS_IDLE_LIMIT=16 \
  CHECKS_DESIGN=$(CHECKS_125)/src/design.json CHECKS_RTL_DIR=$(CHECKS_125)/src/rtl \
  CHECKS_NETLIST=$(CHECKS_125)/synth/godavari_chip.v CHECKS_SDC=$(PROJECT_ROOT)/sdc/godavari_125/func.sdc \
  CHECKS_RESULTS=$(CHECKS_125_RESULTS) CHECKS_FLOW_CONFIG=$(PROJECT_ROOT)/flow/config_125.mk \
  CHECKS_ROUTED_DEF=$(CHECKS_125_FINAL)/godavari_chip.def TOP_LAYER_DEFS=$(CHECKS_125_FINAL)/godavari_chip.def \
  CHECKS_SIGNOFF_DIR=$(CHECKS_125_SIGNOFF) \
  CHECKS_SWAP_HOLD=1 CHECKS_SWAP_BAD_PATCH=$(CHECKS_CASES)/swap_visibility_hold_ignored.patch \
  CHECKS_SWAP_BAD_FAULT='swap_visibility: FAIL held request with no frame in process: select 1' \
  CHECKS_SWAP_BAD_NAME='the swap taken while held'

# The grade's checks with their bad inputs. The routed idle power reads the grade's
# sign-off folder, so it fails until make signoff-125 has written it.
CHECKS_125_ALL ?= four-state four-state-netlist four-state-bad idle-power idle-power-routed idle-power-bad \
  swap-visibility swap-visibility-bad trunk-reset trunk-reset-bad scan-shift scan-shift-bad placed-utilization placed-floorplan placed-floorplan-bad \
  top-layer top-layer-bad
project-checks-125:
	@passed=0; failed=0; \
	for step in $(CHECKS_125_ALL); do \
	  echo "project-checks-125: step $$step"; \
	  if $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/project_checks.mk $$step $(CHECKS_125_VARS); then \
	    passed=$$((passed+1)); echo "project-checks-125: $$step passed"; \
	  else failed=$$((failed+1)); echo "project-checks-125: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The grade's final GDS against the kit's fill and density rules alone, and
# against its antenna deck made strict. Each takes from half an hour to an hour,
# so project-checks-125 runs neither; their bad inputs, make fill-rules-bad and
# make strict-antenna-bad, do not depend on the level.
fill-rules-125:
	@$(call CHECKS_NEED,fill-rules-125,$(CHECKS_125_FINAL)/godavari_chip.gds)
	@$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/project_checks.mk fill-rules \
	  FILL_RULES_GDS=$(CHECKS_125_FINAL)/godavari_chip.gds FILL_RULES_OUT=$(CHECKS_125)/checks/fill_rules

strict-antenna-125:
	@$(call CHECKS_NEED,strict-antenna-125,$(CHECKS_125_FINAL)/godavari_chip.gds)
	@$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/project_checks.mk strict-antenna \
	  STRICT_ANTENNA_GDS=$(CHECKS_125_FINAL)/godavari_chip.gds STRICT_ANTENNA_OUT=$(CHECKS_125)/checks/strict_antenna

# Low-power revision (level godavari_lp): the project checks at the frozen chip's
# core period on the revision's own sources, synthesis and layout, with outputs in
# its own folder. Its sources come from make lp-src, its netlist from make
# lp-synth, its layout from the lp layout targets and its sign-off folder from
# make signoff-lp. The routed idle power can read another sign-off folder of the
# level through CHECKS_LP_SIGNOFF, such as a run of the power check alone.
CHECKS_LP := $(PROJECT_ROOT)/build/godavari_lp
CHECKS_LP_RESULTS := $(CHECKS_LP)/flow/results/ihp-sg13g2/godavari/base
CHECKS_LP_FINAL := $(CHECKS_LP)/flow/results/final
CHECKS_LP_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/godavari_lp
CHECKS_LP_VARS = CHECKS_OUT=$(CHECKS_LP)/checks CHECKS_IDLE_LIMIT=16 \
  CHECKS_DESIGN=$(CHECKS_LP)/src/design.json CHECKS_RTL_DIR=$(CHECKS_LP)/src/rtl \
  CHECKS_NETLIST=$(CHECKS_LP)/synth/godavari_chip.v CHECKS_SDC=$(PROJECT_ROOT)/sdc/godavari_lp/func.sdc \
  CHECKS_RESULTS=$(CHECKS_LP_RESULTS) CHECKS_FLOW_CONFIG=$(PROJECT_ROOT)/flow/config_lp.mk \
  CHECKS_ROUTED_DEF=$(CHECKS_LP_FINAL)/godavari_chip.def TOP_LAYER_DEFS=$(CHECKS_LP_FINAL)/godavari_chip.def \
  CHECKS_SIGNOFF_DIR=$(CHECKS_LP_SIGNOFF) \
  CHECKS_SWAP_HOLD=1 CHECKS_SWAP_BAD_PATCH=$(CHECKS_CASES)/swap_visibility_hold_ignored.patch \
  CHECKS_SWAP_BAD_FAULT='swap_visibility: FAIL held request with no frame in process: select 1' \
  CHECKS_SWAP_BAD_NAME='the swap taken while held'

CHECKS_LP_ALL ?= $(CHECKS_125_ALL)
project-checks-lp:
	@passed=0; failed=0; \
	for step in $(CHECKS_LP_ALL); do \
	  echo "project-checks-lp: step $$step"; \
	  if $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/project_checks.mk $$step $(CHECKS_LP_VARS); then \
	    passed=$$((passed+1)); echo "project-checks-lp: $$step passed"; \
	  else failed=$$((failed+1)); echo "project-checks-lp: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One project check of the revision: make lp-check CHECK=idle-power-routed
lp-check:
	@$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/project_checks.mk $(CHECK) $(CHECKS_LP_VARS)

include $(PROJECT_ROOT)/tools/project_checks.mk
