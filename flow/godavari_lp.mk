# Low-power revision (level godavari_lp): a new full-mask layout of release 1.1's
# function at the frozen chip's core period (8.5106 ns), with register groups
# clock-gated in the RTL, on the frozen chip's die, pads and SRAM sites

GLP_DIR := build/godavari_lp
GLP_SRC := $(GLP_DIR)/src
GLP_PATCHES := $(sort $(wildcard lowpower/*.patch))
GLP_SYNTH_DIR := $(GLP_DIR)/synth
GLP_SDC_DIR := $(LAYOUT_ROOT)/sdc/godavari_lp
GLP_FLOW := $(LAYOUT_ROOT)/$(GLP_DIR)/flow
GLP_RESULTS := $(GLP_FLOW)/results/ihp-sg13g2/godavari/base
GLP_FINAL := $(GLP_FLOW)/results/final
GLP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GLP_SRC)/design.json"))["files"]))' 2>/dev/null)
GLP_CONFIG := signoff/godavari_lp.toml

# The layout flow's variables for the revision: its own work folder, netlist,
# constraints and layout settings, so that no result of another level is touched
GLP_FLOW_VARS = FLOW_WORK=$(GLP_FLOW) NETLIST=$(LAYOUT_ROOT)/$(GLP_SYNTH_DIR)/godavari_chip.v \
  SDC=$(GLP_SDC_DIR)/func.sdc FLOW_SDC_DIR=$(GLP_SDC_DIR) FLOW_CONFIG=$(LAYOUT_ROOT)/flow/config_lp.mk \
  LAYOUT_PICTURE=$(LAYOUT_ROOT)/doc/layout_lp.png

.PHONY: lp-src lp-trunk-reset lp-synth lp-sdc-check lp-paths lp-place lp-cts lp-grt lp-route lp-finish lp-picture \
  lp-layout lp-early lp-bench lp-function lp-units lp-equivalence-placed lp-clock-power lp-gate-enables signoff-lp

# The frozen sources with the late change's, the swap hold's and the revision's
# patches, built again only when their content changed
lp-src:
	@mkdir -p $(GLP_DIR)
	@stamp=$$(cat $(ECO_PATCHES) $(ECO2_PATCHES) $(GLP_PATCHES) $(ECO_SOURCES) scripts/eco_tree.py | sha256sum | cut -c1-16); \
	if [ -f $(GLP_SRC)/.stamp ] && [ "$$(cat $(GLP_SRC)/.stamp)" = "$$stamp" ]; then \
	  echo "lp-src: $(GLP_SRC) is up to date"; exit 0; fi; \
	python3 scripts/eco_tree.py --out $(GLP_SRC) $(ECO_PATCHES) $(ECO2_PATCHES) $(GLP_PATCHES) && echo $$stamp > $(GLP_SRC)/.stamp

# Synthesis of the revision's RTL, and its constraints in each mode
lp-synth: lp-src
	$(MAKE) synth SYNTH_DIR=$(GLP_SYNTH_DIR) SYNTH_SDC=sdc/godavari_lp/func.sdc RTL_FILES="$(GLP_RTL_FILES)"

lp-sdc-check: lp-synth
	$(MAKE) sdc-check SYNTH_DIR=$(GLP_SYNTH_DIR) SDC_CHECK_DIR=sdc/godavari_lp RTL_FILES="$(GLP_RTL_FILES)"

# The layout in stages; each stage starts from the database of the one before
lp-place: lp-synth
	$(MAKE) place placed-def $(GLP_FLOW_VARS)

lp-cts: lp-place
	$(MAKE) cts $(GLP_FLOW_VARS)

lp-grt: lp-cts
	$(MAKE) grt $(GLP_FLOW_VARS)

lp-route: lp-cts
	$(MAKE) route $(GLP_FLOW_VARS)

lp-finish: lp-route
	$(MAKE) routed-repair finish $(GLP_FLOW_VARS)

# Worst path of each class on a stage's database: make lp-paths PATH_STAGE=4_cts
lp-paths:
	$(MAKE) --no-print-directory path-classes $(GLP_FLOW_VARS)

lp-picture:
	$(MAKE) layout-picture $(GLP_FLOW_VARS)

lp-layout: lp-finish
	$(MAKE) lp-picture

# Function checks of the sign-off on the revision's sources: lock, design, bench, coverage, mutants
lp-function: lp-src
	signoff run $(GLP_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_lp

# Lock, design and bench checks of the sign-off on the revision's sources, for CI
lp-bench: lp-src
	signoff run $(GLP_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_lp

# Trunk buffers across resets on the revision's sources
lp-trunk-reset: lp-src
	$(MAKE) --no-print-directory -f flow/project_checks.mk trunk-reset $(CHECKS_LP_VARS)

# Unit testbenches on the revision's sources
lp-units: lp-src
	cd $(GLP_SRC) && tests/unit/run_units.sh

# Early sign-off of the revision's placed layout
lp-early: lp-place
	signoff run $(GLP_CONFIG) --early $(GLP_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_lp

# Placed netlist of the revision with its scan chains against its RTL
lp-equivalence-placed: lp-place
	$(MAKE) scan-netlist CHECKS_PLACED_ODB=$(GLP_RESULTS)/3_place.odb \
	  CHECKS_PLACED_NETLIST=$(LAYOUT_ROOT)/$(GLP_DIR)/checks/scan/godavari_lp_placed.v
	$(MAKE) equivalence EQ_NETLIST=$(GLP_DIR)/checks/scan/godavari_lp_placed.v EQ_SCAN=1 \
	  EQ_DIR=$(GLP_DIR)/checks/eqcheck_placed EQ_STAGES=$(GLP_SYNTH_DIR)/stages RTL_FILES="$(GLP_RTL_FILES)"

# Sign-off of the revision alone, with --record, on the layout that make lp-layout built
signoff-lp:
	@$(call SIGNOFF_RUN,$(GLP_CONFIG),godavari_lp)

# Clock tree and power of a stage: make lp-clock-power CLOCK_STAGE=4_cts CLOCK_ACTIVITY=...
lp-clock-power:
	$(MAKE) --no-print-directory clock-power $(GLP_FLOW_VARS)

# Worst enable path into the clock gates in func and bist, at the slow corner of
# a sign-off folder's routed layout: make lp-gate-enables GATE_ENABLES_FOLDER=build/signoff/godavari_lp
GATE_ENABLES_FOLDER ?= $(SIGNOFF_OUT)/godavari_lp
lp-gate-enables:
	@mkdir -p $(GLP_DIR)/checks/gate_enables
	@for mode in func bist; do \
	  GODAVARI_SDC_DIR=$(GLP_SDC_DIR) GATE_ENABLES_MODE=$$mode GATE_ENABLES_DEF=$(GATE_ENABLES_FOLDER)/layout/final.def \
	    GATE_ENABLES_SPEF=$(GATE_ENABLES_FOLDER)/parasitics/slow_1p08V_125C.spef \
	    openroad -exit -threads 4 $(LAYOUT_ROOT)/flow/gate_enables.tcl > $(GLP_DIR)/checks/gate_enables/$$mode.log 2>&1 || \
	    { echo "lp-gate-enables: FAIL in $$mode, log in $(GLP_DIR)/checks/gate_enables/$$mode.log"; exit 1; }; \
	  grep '^gate_enables:' $(GLP_DIR)/checks/gate_enables/$$mode.log; \
	done
