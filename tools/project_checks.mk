# Project checks on the team's simulator and router

CHECKS_ROUTER ?= /usr/local/bin/laypnr
CHECKS_SIM = poppy sim --seed 1 --threads 4 -nospecify

# Gate-level workload runs for the idle power script, with the activity dump as a second top
CHECKS_GATE_SIM = poppy sim -f {files} --top {top} --top {dump_top} --seed 1 --threads 4 -nospecify {plusargs}

.PHONY: scan-netlist four-state-netlist

# Write the placed netlist with its scan chains from the router's database
scan-netlist:
	@$(call CHECKS_NEED,scan-netlist,$(CHECKS_PLACED_ODB))
	@mkdir -p $(CHECKS_OUT) $(dir $(CHECKS_PLACED_NETLIST))
	@echo "scan-netlist: $(CHECKS_PLACED_ODB)"
	@LAYOUT_ODB=$(CHECKS_PLACED_ODB) PLACED_NETLIST=$(CHECKS_PLACED_NETLIST) \
	  $(CHECKS_ROUTER) -exit -threads 4 $(PROJECT_ROOT)/flow/write_placed_netlist.tcl > $(CHECKS_OUT)/scan_netlist.log 2>&1 || \
	  { tail -20 $(CHECKS_OUT)/scan_netlist.log; echo "scan-netlist: FAIL, the router wrote no netlist"; exit 1; }
	@grep '^write_placed_netlist:' $(CHECKS_OUT)/scan_netlist.log

# Run a bench and require its own pass line, as well as the simulator's exit status
# $(1) file list, $(2) top, $(3) log, $(4) pass line, $(5) plusargs, which give at least the level's core period
CHECKS_BENCH_RUN = start=$$(date +%s); $(CHECKS_SIM) -f $(1) --top $(2) $(5) > $(3) 2>&1; status=$$?; \
  grep -E '^(four_state|swap_visibility|trunk_reset|FIGURE|ERROR)' $(3); \
  echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, log in $(3)"; \
  [ $$status -eq 0 ] && grep -q '$(4)' $(3)

# Write a file list of RTL, kit models and a bench, with one directory of RTL swapped for another
# $(1) list, $(2) RTL directory, $(3) RTL files, $(4) bench
CHECKS_FILE_LIST = mkdir -p $(dir $(1)) && \
  printf '%s\n' $(CHECKS_CELL_MODELS) $(addprefix $(2)/,$(notdir $(3))) $(4) > $(1)

# The level's RTL files in its RTL folder, as its design.json lists them
CHECKS_RTL_FILES = $(addprefix $(CHECKS_RTL_DIR)/,$(notdir $(CHECKS_RTL)))

# Four-state reset of the chip RTL
four-state:
	@$(call CHECKS_NEED,four-state,$(CHECKS_DESIGN) $(CHECKS_RTL_FILES))
	@$(call CHECKS_FILE_LIST,$(CHECKS_OUT)/four_state/files.f,$(CHECKS_RTL_DIR),$(CHECKS_RTL),$(PROJECT_ROOT)/tests/four_state_tb.sv)
	@echo "four-state: chip RTL in $(CHECKS_RTL_DIR) from reset with every input known, core_clk $(CHECKS_PERIOD_NS) ns"
	@$(call CHECKS_BENCH_RUN,$(CHECKS_OUT)/four_state/files.f,four_state_tb,$(CHECKS_OUT)/four_state/run.log,four_state: PASS,+period_ns=$(CHECKS_PERIOD_NS))

# Four-state reset of the synthesized netlist
four-state-netlist:
	@$(call CHECKS_NEED,four-state-netlist,$(CHECKS_NETLIST))
	@mkdir -p $(CHECKS_OUT)/four_state_netlist
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_NETLIST) $(PROJECT_ROOT)/tests/four_state_tb.sv > $(CHECKS_OUT)/four_state_netlist/files.f
	@echo "four-state-netlist: $(CHECKS_NETLIST) from reset with every input known, core_clk $(CHECKS_PERIOD_NS) ns"
	@$(call CHECKS_BENCH_RUN,$(CHECKS_OUT)/four_state_netlist/files.f,four_state_tb,$(CHECKS_OUT)/four_state_netlist/run.log,four_state: PASS,+period_ns=$(CHECKS_PERIOD_NS))

# Expect the RTL without the tx_en reset to show unknown outputs
four-state-bad:
	@$(call CHECKS_NEED,four-state-bad,$(CHECKS_DESIGN) $(CHECKS_RTL_FILES))
	@rm -rf $(CHECKS_OUT)/four_state_bad && mkdir -p $(CHECKS_OUT)/four_state_bad
	@cp -r $(CHECKS_RTL_DIR) $(CHECKS_OUT)/four_state_bad/rtl
	@echo "four-state-bad: the RTL in $(CHECKS_RTL_DIR) with tests/cases/four_state_no_tx_en_reset.patch, which must fail"
	@patch -s -d $(CHECKS_OUT)/four_state_bad -p1 < $(CHECKS_CASES)/four_state_no_tx_en_reset.patch || \
	  { echo "four-state-bad: FAIL, the patch no longer applies to the RTL"; exit 1; }
	@$(call CHECKS_FILE_LIST,$(CHECKS_OUT)/four_state_bad/files.f,$(CHECKS_OUT)/four_state_bad/rtl,$(CHECKS_RTL),$(PROJECT_ROOT)/tests/four_state_tb.sv)
	@if $(call CHECKS_BENCH_RUN,$(CHECKS_OUT)/four_state_bad/files.f,four_state_tb,$(CHECKS_OUT)/four_state_bad/run.log,four_state: PASS,+period_ns=$(CHECKS_PERIOD_NS)); then \
	  echo "four-state-bad: FAIL, the bench passed the RTL without the reset"; exit 1; fi
	@grep -q 'four_state: FAIL .*tx_en is x' $(CHECKS_OUT)/four_state_bad/run.log || \
	  { echo "four-state-bad: FAIL, the bench missed the unknown tx_en"; exit 1; }
	@echo "four-state-bad: PASS, the unknown tx_en was caught"

SWAP_RTL = clock_gate.sv sram_512x32.sv swap_ctrl.sv bank_port.sv

# The swap hold: where the level's swap_ctrl has a swap_hold input, the bench drives
# it and makes held requests, and only its pass line with held requests passes
CHECKS_SWAP_HOLD ?= $(if $(shell grep -s -l -w swap_hold $(CHECKS_RTL_DIR)/swap_ctrl.sv),1,0)
CHECKS_SWAP_ARGS = +period_ns=$(CHECKS_PERIOD_NS) $(if $(filter 1,$(CHECKS_SWAP_HOLD)),+swap_hold)
CHECKS_SWAP_PASS_0 = swap_visibility: PASS
CHECKS_SWAP_PASS_1 = swap_visibility: PASS, held requests never swapped
CHECKS_SWAP_PASS = $(if $(filter 1,$(CHECKS_SWAP_HOLD)),$(CHECKS_SWAP_PASS_1),$(CHECKS_SWAP_PASS_0))

# The bad input and the fault that the bench must name in it. The frozen swap
# control's is a swap that waits eight cycles; the grade gives one that takes
# requests while held.
CHECKS_SWAP_BAD_PATCH ?= $(CHECKS_CASES)/swap_visibility_slow_swap.patch
CHECKS_SWAP_BAD_FAULT ?= swap_visibility: FAIL with no frame in process the swap shows after
CHECKS_SWAP_BAD_NAME ?= the slow swap

# Swap visibility of swap_ctrl and bank_port under the trunk engine's access timing
swap-visibility:
	@$(call CHECKS_NEED,swap-visibility,$(addprefix $(CHECKS_RTL_DIR)/,$(SWAP_RTL)))
	@$(call CHECKS_FILE_LIST,$(CHECKS_OUT)/swap_visibility/files.f,$(CHECKS_RTL_DIR),$(SWAP_RTL),$(PROJECT_ROOT)/tests/swap_visibility_tb.sv)
	@echo "swap-visibility: swap_ctrl and two bank_port units in $(CHECKS_RTL_DIR), core_clk $(CHECKS_PERIOD_NS) ns"
	@echo "swap-visibility: swap hold $(if $(filter 1,$(CHECKS_SWAP_HOLD)),driven with held requests,not in this swap_ctrl)"
	@$(call CHECKS_BENCH_RUN,$(CHECKS_OUT)/swap_visibility/files.f,swap_visibility_tb,$(CHECKS_OUT)/swap_visibility/run.log,$(CHECKS_SWAP_PASS),$(CHECKS_SWAP_ARGS))

# Expect the level's bad swap control to be caught
swap-visibility-bad:
	@$(call CHECKS_NEED,swap-visibility-bad,$(addprefix $(CHECKS_RTL_DIR)/,$(SWAP_RTL)) $(CHECKS_SWAP_BAD_PATCH))
	@rm -rf $(CHECKS_OUT)/swap_visibility_bad && mkdir -p $(CHECKS_OUT)/swap_visibility_bad
	@cp -r $(CHECKS_RTL_DIR) $(CHECKS_OUT)/swap_visibility_bad/rtl
	@echo "swap-visibility-bad: the RTL in $(CHECKS_RTL_DIR) with tests/cases/$(notdir $(CHECKS_SWAP_BAD_PATCH)), which must fail"
	@patch -s -d $(CHECKS_OUT)/swap_visibility_bad -p1 < $(CHECKS_SWAP_BAD_PATCH) || \
	  { echo "swap-visibility-bad: FAIL, the patch no longer applies to the RTL"; exit 1; }
	@$(call CHECKS_FILE_LIST,$(CHECKS_OUT)/swap_visibility_bad/files.f,$(CHECKS_OUT)/swap_visibility_bad/rtl,$(SWAP_RTL),$(PROJECT_ROOT)/tests/swap_visibility_tb.sv)
	@if $(call CHECKS_BENCH_RUN,$(CHECKS_OUT)/swap_visibility_bad/files.f,swap_visibility_tb,$(CHECKS_OUT)/swap_visibility_bad/run.log,$(CHECKS_SWAP_PASS),$(CHECKS_SWAP_ARGS)); then \
	  echo "swap-visibility-bad: FAIL, the bench passed $(CHECKS_SWAP_BAD_NAME)"; exit 1; fi
	@grep -q '$(CHECKS_SWAP_BAD_FAULT)' $(CHECKS_OUT)/swap_visibility_bad/run.log || \
	  { echo "swap-visibility-bad: FAIL, the bench missed $(CHECKS_SWAP_BAD_NAME)"; exit 1; }
	@echo "swap-visibility-bad: PASS, $(CHECKS_SWAP_BAD_NAME) was caught"
