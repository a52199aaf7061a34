# 125 MHz grade (level godavari_125): a new full-mask layout of release 1.1's
# function with the core at 8.0 ns, on the frozen chip's die, pads and SRAM sites

G125_DIR := build/godavari_125
G125_SRC := $(G125_DIR)/src
G125_PATCHES := $(sort $(wildcard grade_125/*.patch))
G125_SYNTH_DIR := $(G125_DIR)/synth
G125_SDC_DIR := $(LAYOUT_ROOT)/sdc/godavari_125
G125_FLOW := $(LAYOUT_ROOT)/$(G125_DIR)/flow
G125_RESULTS := $(G125_FLOW)/results/ihp-sg13g2/godavari/base
G125_FINAL := $(G125_FLOW)/results/final
G125_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G125_SRC)/design.json"))["files"]))' 2>/dev/null)
G125_CONFIG := signoff/godavari_125.toml

# The layout flow's variables for the grade: its own work folder, netlist,
# constraints and layout settings, so that no result of the frozen chip is touched
G125_FLOW_VARS = FLOW_WORK=$(G125_FLOW) NETLIST=$(LAYOUT_ROOT)/$(G125_SYNTH_DIR)/godavari_chip.v \
  SDC=$(G125_SDC_DIR)/func.sdc FLOW_SDC_DIR=$(G125_SDC_DIR) FLOW_CONFIG=$(LAYOUT_ROOT)/flow/config_125.mk \
  LAYOUT_PICTURE=$(LAYOUT_ROOT)/doc/layout_125.png

.PHONY: g125-src g125-trunk-reset g125-synth g125-sdc-check g125-paths g125-place g125-cts g125-grt g125-route g125-finish g125-picture \
  g125-layout g125-early g125-bench g125-mdio-assertion-bad g125-function g125-units g125-equivalence-placed signoff-125

# The frozen sources with the late change's, the swap hold's and the grade's
# patches, built again only when their content changed
g125-src:
	@mkdir -p $(G125_DIR)
	@stamp=$$(cat $(ECO_PATCHES) $(ECO2_PATCHES) $(G125_PATCHES) $(ECO_SOURCES) scripts/eco_tree.py | sha256sum | cut -c1-16); \
	if [ -f $(G125_SRC)/.stamp ] && [ "$$(cat $(G125_SRC)/.stamp)" = "$$stamp" ]; then \
	  echo "g125-src: $(G125_SRC) is up to date"; exit 0; fi; \
	python3 scripts/eco_tree.py --out $(G125_SRC) $(ECO_PATCHES) $(ECO2_PATCHES) $(G125_PATCHES) && echo $$stamp > $(G125_SRC)/.stamp

# Synthesis of the grade's RTL at 8.0 ns, and its constraints in each mode
g125-synth: g125-src
	$(MAKE) synth SYNTH_DIR=$(G125_SYNTH_DIR) SYNTH_SDC=sdc/godavari_125/func.sdc RTL_FILES="$(G125_RTL_FILES)"

g125-sdc-check: g125-synth
	$(MAKE) sdc-check SYNTH_DIR=$(G125_SYNTH_DIR) SDC_CHECK_DIR=sdc/godavari_125 RTL_FILES="$(G125_RTL_FILES)"

# The layout in stages; each stage starts from the database of the one before
g125-place: g125-synth
	$(MAKE) place placed-def $(G125_FLOW_VARS)

g125-cts: g125-place
	$(MAKE) cts $(G125_FLOW_VARS)

g125-grt: g125-cts
	$(MAKE) grt $(G125_FLOW_VARS)

g125-route: g125-cts
	$(MAKE) route $(G125_FLOW_VARS)

g125-finish: g125-route
	$(MAKE) finish $(G125_FLOW_VARS)

# Worst path of each class on a stage's database: make g125-paths PATH_STAGE=4_cts
g125-paths:
	$(MAKE) --no-print-directory path-classes $(G125_FLOW_VARS)

g125-picture:
	$(MAKE) layout-picture $(G125_FLOW_VARS)

g125-layout: g125-finish
	$(MAKE) g125-picture

# Function checks of the sign-off on the grade's sources: lock, design, bench at 8.0 ns, coverage, mutants
g125-function: g125-src
	signoff run $(G125_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_125

# Lock, design and bench checks of the sign-off on the grade's sources, for CI
g125-bench: g125-src
	signoff run $(G125_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_125

# Trunk buffers across resets on the grade's sources
g125-trunk-reset: g125-src
	$(MAKE) --no-print-directory -f flow/project_checks.mk trunk-reset $(CHECKS_125_VARS)

# Unit testbenches on the grade's sources
g125-units: g125-src
	cd $(G125_SRC) && tests/unit/run_units.sh

# Expect the divider assertion of mdio_master, which the multicycle paths between
# core_clk and mdc rest on, to fail on a master whose mdc falls one count late
G125_MDIO_BAD := $(G125_DIR)/checks/mdio_assertion_bad
g125-mdio-assertion-bad: g125-src
	@rm -rf $(G125_MDIO_BAD) && mkdir -p $(G125_MDIO_BAD)
	@cp -r $(G125_SRC)/rtl $(G125_SRC)/tests $(G125_MDIO_BAD)/
	@echo "g125-mdio-assertion-bad: the grade's mdio_master with tests/cases/mdio_fall_late.patch, which must fail"
	@patch -s -d $(G125_MDIO_BAD) -p1 < tests/cases/mdio_fall_late.patch || \
	  { echo "g125-mdio-assertion-bad: FAIL, the patch no longer applies"; exit 1; }
	@if (cd $(G125_MDIO_BAD) && tests/unit/run_units.sh mdio_master_tb) > $(G125_MDIO_BAD)/run.log 2>&1; then \
	  echo "g125-mdio-assertion-bad: FAIL, the unit bench passed the late fall"; exit 1; fi
	@line=$$(grep -n 'busy |-> (phase <= MDC_LAST)' $(G125_MDIO_BAD)/rtl/mdio_master.sv | cut -d: -f1); \
	grep -E "mdio_master.sv:$$((line - 1)): Assertion failed" $(G125_MDIO_BAD)/build/unit/mdio_master_tb.log || \
	  { echo "g125-mdio-assertion-bad: FAIL, the divider assertion did not fire"; exit 1; }
	@echo "g125-mdio-assertion-bad: PASS, the divider assertion caught the late fall"

# Early sign-off of the grade's placed layout
g125-early: g125-place
	signoff run $(G125_CONFIG) --early $(G125_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_125

# Placed netlist of the grade with its scan chains against the grade's RTL
g125-equivalence-placed: g125-place
	$(MAKE) scan-netlist CHECKS_PLACED_ODB=$(G125_RESULTS)/3_place.odb \
	  CHECKS_PLACED_NETLIST=$(LAYOUT_ROOT)/$(G125_DIR)/checks/scan/godavari_125_placed.v
	$(MAKE) equivalence EQ_NETLIST=$(G125_DIR)/checks/scan/godavari_125_placed.v EQ_SCAN=1 \
	  EQ_DIR=$(G125_DIR)/checks/eqcheck_placed EQ_STAGES=$(G125_SYNTH_DIR)/stages RTL_FILES="$(G125_RTL_FILES)"

# Sign-off of the grade alone, with --record, on the layout that make g125-layout built
signoff-125:
	@$(call SIGNOFF_RUN,$(G125_CONFIG),godavari_125)
